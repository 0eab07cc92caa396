// ----------------------------------------------------------------------------
// niort_ingress.sv: PHY read ingress, holding registers and framing
// ----------------------------------------------------------------------------

module niort_ingress (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  phy_a_rd_valid,
  input  logic                  phy_a_rd_first,
  input  logic [5:0]            phy_a_rd_tag,
  input  logic [319:0]          phy_a_rd_data,
  input  logic                  phy_b_rd_valid,
  input  logic                  phy_b_rd_first,
  input  logic [5:0]            phy_b_rd_tag,
  input  logic [319:0]          phy_b_rd_data,

  output logic [1:0]            ingress_start,
  output logic [1:0]            ingress_orphan,
  output logic [1:0]            ingress_good_end,
  output logic [1:0]            ingress_broken_end,
  output logic [1:0][5:0]       ingress_tag,
  output logic [1:0][63:0]      ingress_tag_hot,
  output logic [1:0][319:0]     ingress_data,
  output logic [1:0][5:0]       holding_tag,
  output logic [1:0][319:0]     holding_data,

  output logic [1:0]            event_framing
);

  localparam int SLICES = 5;

  // Channel 0 is channel A, channel 1 is channel B.
  logic [1:0]        port_valid;
  logic [1:0]        port_first;
  logic [1:0][5:0]   port_tag;
  logic [1:0][319:0] port_data;

  assign port_valid = {phy_b_rd_valid, phy_a_rd_valid};
  assign port_first = {phy_b_rd_first, phy_a_rd_first};
  assign port_tag = {phy_b_rd_tag, phy_a_rd_tag};
  assign port_data = {phy_b_rd_data, phy_a_rd_data};

  for (genvar c = 0; c < 2; c++) begin : g_channel

    // ------------------------------------------------------------------------
    // Ingress register
    // ------------------------------------------------------------------------

    logic        ingress_valid;
    logic        ingress_first;
    logic [5:0]  ingress_tag_q;
    logic [63:0] ingress_tag_hot_q;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        ingress_valid <= 1'b0;
      end else begin
        ingress_valid <= port_valid[c];
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_ingress_slice
      logic        slice_clk;
      logic [63:0] data_q;

      niort_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (port_valid[c]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        data_q <= port_data[c][64*s +: 64];
      end

      assign ingress_data[c][64*s +: 64] = data_q;

      if (s == 0) begin : g_side_band
        always_ff @(posedge slice_clk) begin
          ingress_first <= port_first[c];
          ingress_tag_q <= port_tag[c];
          ingress_tag_hot_q <= 64'(1) << port_tag[c];
        end
      end
    end

    assign ingress_tag[c] = ingress_tag_q;
    assign ingress_tag_hot[c] = ingress_tag_hot_q;

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------

    // The holding register keeps the previous ingress cycle, which is group 0
    // while group 1 is in the ingress register.
    logic       previous_start;
    logic [5:0] holding_tag_q;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        previous_start <= 1'b0;
      end else begin
        previous_start <= ingress_valid && ingress_first;
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_holding_slice
      logic        slice_clk;
      logic [63:0] data_q;

      niort_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ingress_valid),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        data_q <= ingress_data[c][64*s +: 64];
      end

      assign holding_data[c][64*s +: 64] = data_q;

      if (s == 0) begin : g_side_band
        always_ff @(posedge slice_clk) begin
          holding_tag_q <= ingress_tag_q;
        end
      end
    end

    assign holding_tag[c] = holding_tag_q;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    logic second_cycle;

    assign second_cycle = ingress_valid && !ingress_first && (ingress_tag_q == holding_tag_q);

    assign ingress_start[c] = ingress_valid && ingress_first;
    assign ingress_good_end[c] = previous_start && second_cycle;
    assign ingress_broken_end[c] = previous_start && !second_cycle;
    assign ingress_orphan[c] = !previous_start && ingress_valid && !ingress_first;

    // A cycle taken at the reset edge is still in the ingress register in
    // the first reset cycle. The reset clears the tag table at the end of
    // that cycle, so its accesses have no effect, and its event is dropped
    // here.
    logic framing_error;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        framing_error <= 1'b0;
      end else begin
        framing_error <= ingress_broken_end[c] || ingress_orphan[c];
      end
    end

    assign event_framing[c] = framing_error;

  end

endmodule
