// ----------------------------------------------------------------------------
// niort_ecc.sv: lockstep chipkill ECC codec top level
// ----------------------------------------------------------------------------

module niort_ecc #(
  parameter int CODEWORDS_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         phy_a_rd_valid,
  input  logic         phy_a_rd_first,
  input  logic [5:0]   phy_a_rd_tag,
  input  logic [319:0] phy_a_rd_data,

  input  logic         phy_b_rd_valid,
  input  logic         phy_b_rd_first,
  input  logic [5:0]   phy_b_rd_tag,
  input  logic [319:0] phy_b_rd_data,

  output logic         phy_a_wr_valid,
  output logic         phy_a_wr_first,
  output logic [319:0] phy_a_wr_data,

  output logic         phy_b_wr_valid,
  output logic         phy_b_wr_first,
  output logic [319:0] phy_b_wr_data,

  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [511:0] host_rd_data,
  output logic [5:0]   host_rd_tag,
  output logic         host_rd_last,
  output logic         host_rd_poison,
  output logic         host_rd_replay,

  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [511:0] host_wr_data,
  input  logic         host_wr_last,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         reg_irq
);

  if (CODEWORDS_PER_CYCLE != 4) begin : g_unsupported
    $error("niort_ecc: CODEWORDS_PER_CYCLE = %0d is not built, only 4", CODEWORDS_PER_CYCLE);
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic reg_reset;
  logic port_reset;
  logic port_reg_reset;

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_reset <= !reg_rst_n;
  end

  // A second copy of each registered reset masks the output ports only, so the
  // large fan-out tree of the first copy stays off the port paths.
  always_ff @(posedge clk) begin
    port_reset <= !rst_n;
  end

  always_ff @(posedge reg_clk) begin
    port_reg_reset <= !reg_rst_n;
  end

  // Chains are stitched in layout.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Read ingress and alignment
  // --------------------------------------------------------------------------

  logic [1:0]        ingress_start;
  logic [1:0]        ingress_orphan;
  logic [1:0]        ingress_good_end;
  logic [1:0]        ingress_broken_end;
  logic [1:0][5:0]   ingress_tag;
  logic [1:0][319:0] ingress_data;
  logic [1:0][5:0]   holding_tag;
  logic [1:0][319:0] holding_data;
  logic [1:0]        event_framing;

  niort_ingress u_ingress (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .phy_a_rd_valid     (phy_a_rd_valid),
    .phy_a_rd_first     (phy_a_rd_first),
    .phy_a_rd_tag       (phy_a_rd_tag),
    .phy_a_rd_data      (phy_a_rd_data),
    .phy_b_rd_valid     (phy_b_rd_valid),
    .phy_b_rd_first     (phy_b_rd_first),
    .phy_b_rd_tag       (phy_b_rd_tag),
    .phy_b_rd_data      (phy_b_rd_data),
    .ingress_start      (ingress_start),
    .ingress_orphan     (ingress_orphan),
    .ingress_good_end   (ingress_good_end),
    .ingress_broken_end (ingress_broken_end),
    .ingress_tag        (ingress_tag),
    .ingress_data       (ingress_data),
    .holding_tag        (holding_tag),
    .holding_data       (holding_data),
    .event_framing      (event_framing)
  );

  logic         align_valid;
  logic         align_group;
  logic [5:0]   align_tag;
  logic [319:0] align_data_a;
  logic [319:0] align_data_b;
  logic [1:0]   replay_set_valid;
  logic [5:0]   replay_set_tag_0;
  logic [5:0]   replay_set_tag_1;
  logic [1:0]   event_duplicate;
  logic [1:0]   event_order;

  niort_align u_align (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .ingress_start      (ingress_start),
    .ingress_orphan     (ingress_orphan),
    .ingress_good_end   (ingress_good_end),
    .ingress_broken_end (ingress_broken_end),
    .ingress_tag        (ingress_tag),
    .ingress_data       (ingress_data),
    .holding_tag        (holding_tag),
    .holding_data       (holding_data),
    .align_valid        (align_valid),
    .align_group        (align_group),
    .align_tag          (align_tag),
    .align_data_a       (align_data_a),
    .align_data_b       (align_data_b),
    .replay_set_valid   (replay_set_valid),
    .replay_set_tag_0   (replay_set_tag_0),
    .replay_set_tag_1   (replay_set_tag_1),
    .event_duplicate    (event_duplicate),
    .event_order        (event_order)
  );

  // --------------------------------------------------------------------------
  // Codec
  // --------------------------------------------------------------------------

  logic         syndrome_valid;
  logic         syndrome_group;
  logic [5:0]   syndrome_tag;
  logic [127:0] syndrome_value;

  niort_syndrome #(
    .CODEWORDS_PER_CYCLE (CODEWORDS_PER_CYCLE)
  ) u_syndrome (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .align_valid    (align_valid),
    .align_group    (align_group),
    .align_tag      (align_tag),
    .align_data_a   (align_data_a),
    .align_data_b   (align_data_b),
    .syndrome_valid (syndrome_valid),
    .syndrome_group (syndrome_group),
    .syndrome_tag   (syndrome_tag),
    .syndrome_value (syndrome_value)
  );

  logic       verdict_valid;
  logic [5:0] verdict_tag;
  logic       verdict_corrected;
  logic       verdict_poisoned;
  logic [4:0] verdict_position;
  logic [4:0] verdict_device;

  niort_locate #(
    .CODEWORDS_PER_CYCLE (CODEWORDS_PER_CYCLE)
  ) u_locate (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .syndrome_valid    (syndrome_valid),
    .syndrome_group    (syndrome_group),
    .syndrome_tag      (syndrome_tag),
    .syndrome_value    (syndrome_value),
    .verdict_valid     (verdict_valid),
    .verdict_tag       (verdict_tag),
    .verdict_corrected (verdict_corrected),
    .verdict_poisoned  (verdict_poisoned),
    .verdict_position  (verdict_position),
    .verdict_device    (verdict_device)
  );

  logic         beat_valid;
  logic         beat_last;
  logic [5:0]   beat_tag;
  logic         beat_poison;
  logic [511:0] beat_data;

  niort_correct u_correct (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .align_valid       (align_valid),
    .align_data_a      (align_data_a),
    .align_data_b      (align_data_b),
    .syndrome_value    (syndrome_value),
    .verdict_valid     (verdict_valid),
    .verdict_tag       (verdict_tag),
    .verdict_corrected (verdict_corrected),
    .verdict_poisoned  (verdict_poisoned),
    .verdict_position  (verdict_position),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_tag          (beat_tag),
    .beat_poison       (beat_poison),
    .beat_data         (beat_data)
  );

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic event_overflow;

  niort_return u_return (
    .clk              (clk),
    .core_reset       (core_reset),
    .port_reset       (port_reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_tag         (beat_tag),
    .beat_poison      (beat_poison),
    .beat_data        (beat_data),
    .replay_set_valid (replay_set_valid),
    .replay_set_tag_0 (replay_set_tag_0),
    .replay_set_tag_1 (replay_set_tag_1),
    .host_rd_valid    (host_rd_valid),
    .host_rd_ready    (host_rd_ready),
    .host_rd_data     (host_rd_data),
    .host_rd_tag      (host_rd_tag),
    .host_rd_last     (host_rd_last),
    .host_rd_poison   (host_rd_poison),
    .host_rd_replay   (host_rd_replay),
    .event_overflow   (event_overflow)
  );

  // --------------------------------------------------------------------------
  // Write path
  // --------------------------------------------------------------------------

  logic event_write_framing;

  niort_encode u_encode (
    .clk                 (clk),
    .core_reset          (core_reset),
    .port_reset          (port_reset),
    .scan_en             (scan_en),
    .host_wr_valid       (host_wr_valid),
    .host_wr_ready       (host_wr_ready),
    .host_wr_data        (host_wr_data),
    .host_wr_last        (host_wr_last),
    .phy_a_wr_valid      (phy_a_wr_valid),
    .phy_a_wr_first      (phy_a_wr_first),
    .phy_a_wr_data       (phy_a_wr_data),
    .phy_b_wr_valid      (phy_b_wr_valid),
    .phy_b_wr_first      (phy_b_wr_first),
    .phy_b_wr_data       (phy_b_wr_data),
    .event_write_framing (event_write_framing)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  niort_regs u_regs (
    .clk                 (clk),
    .reg_clk             (reg_clk),
    .core_reset          (core_reset),
    .reg_reset           (reg_reset),
    .port_reg_reset      (port_reg_reset),
    .scan_en             (scan_en),
    .verdict_valid       (verdict_valid),
    .verdict_tag         (verdict_tag),
    .verdict_corrected   (verdict_corrected),
    .verdict_poisoned    (verdict_poisoned),
    .verdict_device      (verdict_device),
    .event_framing       (event_framing),
    .event_duplicate     (event_duplicate),
    .event_order         (event_order),
    .event_overflow      (event_overflow),
    .event_write_framing (event_write_framing),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .reg_irq             (reg_irq)
  );

endmodule
