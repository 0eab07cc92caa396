// ----------------------------------------------------------------------------
// niort_counter.sv: 16-bit saturating counter with clear
// ----------------------------------------------------------------------------

module niort_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [15:0]          count,
  output logic                 carry
);

  logic        enable;
  logic        gated_clk;
  logic [15:0] base;
  logic [16:0] sum;

  assign enable = reset || clear || (step != '0);

  niort_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // A clear and a step at one edge leave the step
  assign base = clear ? 16'h0000 : count;
  assign sum = {1'b0, base} + 17'(step);
  assign carry = sum[16];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count <= 16'h0000;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
