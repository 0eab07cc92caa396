// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv: two-port 128x64 register file model
// ----------------------------------------------------------------------------

// Pin names follow the macro's LEF. A write replaces the masked bits, and a
// read returns the stored word one edge later.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Both port clocks come from one source, so a write enable seen at a read
  // edge is a write at that same edge. Unknown enables before reset are not
  // judged.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1) begin
      assert (waddr_in !== raddr_in)
        else $error("fakeregfile_128x64: entry %0d read and written at the same edge", raddr_in);
    end
  end

endmodule
