// ----------------------------------------------------------------------------
// niort_collision_tb.sv: testbench of alignment collisions and resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module niort_collision_tb;

  import niort_collision_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk     = 0;
  logic reg_clk = 0;
  real  period_ns;
  int   high_ps;
  int   low_ps;

  // reg_clk changes in the same time step as each clk rising edge, so every
  // other clk edge is a reg_clk edge as well
  task automatic run_clocks();
    forever begin
      #(low_ps * 1ps);
      clk     = 1;
      reg_clk = !reg_clk;
      #(high_ps * 1ps);
      clk = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rst_n;
  logic         reg_rst_n;
  logic [15:0]  scan_out;

  logic         phy_a_rd_valid;
  logic         phy_a_rd_first;
  logic [5:0]   phy_a_rd_tag;
  logic [319:0] phy_a_rd_data;
  logic         phy_b_rd_valid;
  logic         phy_b_rd_first;
  logic [5:0]   phy_b_rd_tag;
  logic [319:0] phy_b_rd_data;

  logic         phy_a_wr_valid;
  logic         phy_a_wr_first;
  logic [319:0] phy_a_wr_data;
  logic         phy_b_wr_valid;
  logic         phy_b_wr_first;
  logic [319:0] phy_b_wr_data;

  logic         host_rd_valid;
  logic         host_rd_ready;
  logic [511:0] host_rd_data;
  logic [5:0]   host_rd_tag;
  logic         host_rd_last;
  logic         host_rd_poison;
  logic         host_rd_replay;

  logic         host_wr_ready;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         reg_irq;

  niort_ecc dut (
    .*,
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .host_wr_valid (1'b0),
    .host_wr_data  (512'd0),
    .host_wr_last  (1'b0)
  );

  // --------------------------------------------------------------------------
  // Bench
  // --------------------------------------------------------------------------

  niort_collision_bench bench;

  initial begin
    rst_n          = 0;
    reg_rst_n      = 0;
    phy_a_rd_valid = 0;
    phy_a_rd_first = 0;
    phy_a_rd_tag   = 0;
    phy_a_rd_data  = '0;
    phy_b_rd_valid = 0;
    phy_b_rd_first = 0;
    phy_b_rd_tag   = 0;
    phy_b_rd_data  = '0;
    host_rd_ready  = 1;
    axi_awvalid    = 0;
    axi_awaddr     = '0;
    axi_wvalid     = 0;
    axi_wdata      = '0;
    axi_bready     = 1;
    axi_arvalid    = 0;
    axi_araddr     = '0;
    axi_rready     = 1;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    bench = new();
    fork
      run_clocks();
    join_none
    bench.run();
  end

  // The test thread sets AXI inputs and reg_rst_n after this block has run,
  // so they reach the design at the next falling edge. That is still the
  // same register cycle, whose outputs do not change in between.
  always @(negedge clk) begin
    if (bench != null && bench.running) begin
      bench.reg_clk        = reg_clk;
      bench.host_rd_valid  = host_rd_valid;
      bench.host_rd_data   = host_rd_data;
      bench.host_rd_tag    = host_rd_tag;
      bench.host_rd_last   = host_rd_last;
      bench.host_rd_poison = host_rd_poison;
      bench.host_rd_replay = host_rd_replay;
      bench.axi_awready    = axi_awready;
      bench.axi_wready     = axi_wready;
      bench.axi_bvalid     = axi_bvalid;
      bench.axi_bresp      = axi_bresp;
      bench.axi_arready    = axi_arready;
      bench.axi_rvalid     = axi_rvalid;
      bench.axi_rdata      = axi_rdata;
      bench.axi_rresp      = axi_rresp;

      reg_rst_n      = bench.reg_rst_n;
      axi_awvalid    = bench.axi_awvalid;
      axi_awaddr     = bench.axi_awaddr;
      axi_wvalid     = bench.axi_wvalid;
      axi_wdata      = bench.axi_wdata;
      axi_arvalid    = bench.axi_arvalid;
      axi_araddr     = bench.axi_araddr;
      bench.step();

      rst_n          = bench.rst_n;
      phy_a_rd_valid = bench.phy_a_rd_valid;
      phy_a_rd_first = bench.phy_a_rd_first;
      phy_a_rd_tag   = bench.phy_a_rd_tag;
      phy_a_rd_data  = bench.phy_a_rd_data;
      phy_b_rd_valid = bench.phy_b_rd_valid;
      phy_b_rd_first = bench.phy_b_rd_first;
      phy_b_rd_tag   = bench.phy_b_rd_tag;
      phy_b_rd_data  = bench.phy_b_rd_data;
      host_rd_ready  = bench.host_rd_ready;
    end
  end

endmodule
