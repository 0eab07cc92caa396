// ----------------------------------------------------------------------------
// niort_compare_tb.sv: release 1.7 against the grade's current RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module niort_compare_tb;

  import niort_compare_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk     = 0;
  logic reg_clk = 0;
  real  period_ns;
  int   high_ps;
  int   low_ps;

  // reg_clk toggles in the same step as each clk rising edge. The outputs
  // are compared 1 ps before every rising edge, after the inputs of the cycle
  // have settled, so that a path from an input to an output is seen in the
  // cycle it acts.
  task automatic run_clocks();
    forever begin
      #((low_ps - 1) * 1ps);
      compare_outputs();
      #1ps;
      clk     = 1;
      reg_clk = !reg_clk;
      #(high_ps * 1ps);
      clk = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Designs
  // --------------------------------------------------------------------------

  inputs_t  drive;
  outputs_t release_out;
  outputs_t grade_out;

  niort_ecc release_dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (drive.rst_n),
    .reg_rst_n      (drive.reg_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (release_out.scan_out),
    .phy_a_rd_valid (drive.phy_a_rd_valid),
    .phy_a_rd_first (drive.phy_a_rd_first),
    .phy_a_rd_tag   (drive.phy_a_rd_tag),
    .phy_a_rd_data  (drive.phy_a_rd_data),
    .phy_b_rd_valid (drive.phy_b_rd_valid),
    .phy_b_rd_first (drive.phy_b_rd_first),
    .phy_b_rd_tag   (drive.phy_b_rd_tag),
    .phy_b_rd_data  (drive.phy_b_rd_data),
    .phy_a_wr_valid (release_out.phy_a_wr_valid),
    .phy_a_wr_first (release_out.phy_a_wr_first),
    .phy_a_wr_data  (release_out.phy_a_wr_data),
    .phy_b_wr_valid (release_out.phy_b_wr_valid),
    .phy_b_wr_first (release_out.phy_b_wr_first),
    .phy_b_wr_data  (release_out.phy_b_wr_data),
    .host_rd_valid  (release_out.host_rd_valid),
    .host_rd_ready  (drive.host_rd_ready),
    .host_rd_data   (release_out.host_rd_data),
    .host_rd_tag    (release_out.host_rd_tag),
    .host_rd_last   (release_out.host_rd_last),
    .host_rd_poison (release_out.host_rd_poison),
    .host_rd_replay (release_out.host_rd_replay),
    .host_wr_valid  (drive.host_wr_valid),
    .host_wr_ready  (release_out.host_wr_ready),
    .host_wr_data   (drive.host_wr_data),
    .host_wr_last   (drive.host_wr_last),
    .axi_awvalid    (drive.axi_awvalid),
    .axi_awready    (release_out.axi_awready),
    .axi_awaddr     (drive.axi_awaddr),
    .axi_wvalid     (drive.axi_wvalid),
    .axi_wready     (release_out.axi_wready),
    .axi_wdata      (drive.axi_wdata),
    .axi_bvalid     (release_out.axi_bvalid),
    .axi_bready     (drive.axi_bready),
    .axi_bresp      (release_out.axi_bresp),
    .axi_arvalid    (drive.axi_arvalid),
    .axi_arready    (release_out.axi_arready),
    .axi_araddr     (drive.axi_araddr),
    .axi_rvalid     (release_out.axi_rvalid),
    .axi_rready     (drive.axi_rready),
    .axi_rdata      (release_out.axi_rdata),
    .axi_rresp      (release_out.axi_rresp),
    .reg_irq        (release_out.reg_irq)
  );

  grade_niort_ecc grade_dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (drive.rst_n),
    .reg_rst_n      (drive.reg_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (grade_out.scan_out),
    .phy_a_rd_valid (drive.phy_a_rd_valid),
    .phy_a_rd_first (drive.phy_a_rd_first),
    .phy_a_rd_tag   (drive.phy_a_rd_tag),
    .phy_a_rd_data  (drive.phy_a_rd_data),
    .phy_b_rd_valid (drive.phy_b_rd_valid),
    .phy_b_rd_first (drive.phy_b_rd_first),
    .phy_b_rd_tag   (drive.phy_b_rd_tag),
    .phy_b_rd_data  (drive.phy_b_rd_data),
    .phy_a_wr_valid (grade_out.phy_a_wr_valid),
    .phy_a_wr_first (grade_out.phy_a_wr_first),
    .phy_a_wr_data  (grade_out.phy_a_wr_data),
    .phy_b_wr_valid (grade_out.phy_b_wr_valid),
    .phy_b_wr_first (grade_out.phy_b_wr_first),
    .phy_b_wr_data  (grade_out.phy_b_wr_data),
    .host_rd_valid  (grade_out.host_rd_valid),
    .host_rd_ready  (drive.host_rd_ready),
    .host_rd_data   (grade_out.host_rd_data),
    .host_rd_tag    (grade_out.host_rd_tag),
    .host_rd_last   (grade_out.host_rd_last),
    .host_rd_poison (grade_out.host_rd_poison),
    .host_rd_replay (grade_out.host_rd_replay),
    .host_wr_valid  (drive.host_wr_valid),
    .host_wr_ready  (grade_out.host_wr_ready),
    .host_wr_data   (drive.host_wr_data),
    .host_wr_last   (drive.host_wr_last),
    .axi_awvalid    (drive.axi_awvalid),
    .axi_awready    (grade_out.axi_awready),
    .axi_awaddr     (drive.axi_awaddr),
    .axi_wvalid     (drive.axi_wvalid),
    .axi_wready     (grade_out.axi_wready),
    .axi_wdata      (drive.axi_wdata),
    .axi_bvalid     (grade_out.axi_bvalid),
    .axi_bready     (drive.axi_bready),
    .axi_bresp      (grade_out.axi_bresp),
    .axi_arvalid    (drive.axi_arvalid),
    .axi_arready    (grade_out.axi_arready),
    .axi_araddr     (drive.axi_araddr),
    .axi_rvalid     (grade_out.axi_rvalid),
    .axi_rready     (drive.axi_rready),
    .axi_rdata      (grade_out.axi_rdata),
    .axi_rresp      (grade_out.axi_rresp),
    .reg_irq        (grade_out.reg_irq)
  );

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  localparam int PRINT_LIMIT = 20;

  niort_compare_stimulus stimulus;
  longint cycles_compared;
  longint cycles_differing;
  longint first_difference = -1;
  string  first_port;
  int     port_differences [string];

  // A port whose value the interface document leaves free, while its valid
  // is low or before the first reset has acted, is still compared, and
  // marked in the report.
  function automatic void port_differs(string port, logic [511:0] release_value, logic [511:0] grade_value,
                                       bit free);
    if (!port_differences.exists(port)) port_differences[port] = 0;
    port_differences[port]++;
    if (first_difference < 0) begin
      first_difference = stimulus.cycle;
      first_port       = port;
    end
    if (cycles_differing < PRINT_LIMIT) begin
      $display("MISMATCH cycle %0d (%0.3f ns) %s%s: release 1.7 %0h, grade %0h", stimulus.cycle, $realtime, port,
               stimulus.cycle < 4 ? " (power-up)" : free ? " (valid low)" : "", release_value, grade_value);
    end
  endfunction

  function automatic void compare_outputs();
    outputs_t r;
    outputs_t g;
    bit       phy_a_idle;
    bit       phy_b_idle;

    if (stimulus == null) return;
    cycles_compared++;
    if (release_out === grade_out) return;

    r = release_out;
    g = grade_out;
    phy_a_idle = r.phy_a_wr_valid !== 1'b1;
    phy_b_idle = r.phy_b_wr_valid !== 1'b1;
    if (r.scan_out !== g.scan_out) port_differs("scan_out", r.scan_out, g.scan_out, 0);
    if (r.phy_a_wr_valid !== g.phy_a_wr_valid) port_differs("phy_a_wr_valid", r.phy_a_wr_valid, g.phy_a_wr_valid, 0);
    if (r.phy_a_wr_first !== g.phy_a_wr_first) port_differs("phy_a_wr_first", r.phy_a_wr_first, g.phy_a_wr_first, phy_a_idle);
    if (r.phy_a_wr_data !== g.phy_a_wr_data) port_differs("phy_a_wr_data", r.phy_a_wr_data, g.phy_a_wr_data, phy_a_idle);
    if (r.phy_b_wr_valid !== g.phy_b_wr_valid) port_differs("phy_b_wr_valid", r.phy_b_wr_valid, g.phy_b_wr_valid, 0);
    if (r.phy_b_wr_first !== g.phy_b_wr_first) port_differs("phy_b_wr_first", r.phy_b_wr_first, g.phy_b_wr_first, phy_b_idle);
    if (r.phy_b_wr_data !== g.phy_b_wr_data) port_differs("phy_b_wr_data", r.phy_b_wr_data, g.phy_b_wr_data, phy_b_idle);
    if (r.host_rd_valid !== g.host_rd_valid) port_differs("host_rd_valid", r.host_rd_valid, g.host_rd_valid, 0);
    if (r.host_rd_data !== g.host_rd_data) port_differs("host_rd_data", r.host_rd_data, g.host_rd_data, r.host_rd_valid !== 1'b1);
    if (r.host_rd_tag !== g.host_rd_tag) port_differs("host_rd_tag", r.host_rd_tag, g.host_rd_tag, 0);
    if (r.host_rd_last !== g.host_rd_last) port_differs("host_rd_last", r.host_rd_last, g.host_rd_last, 0);
    if (r.host_rd_poison !== g.host_rd_poison) port_differs("host_rd_poison", r.host_rd_poison, g.host_rd_poison, 0);
    if (r.host_rd_replay !== g.host_rd_replay) port_differs("host_rd_replay", r.host_rd_replay, g.host_rd_replay, 0);
    if (r.host_wr_ready !== g.host_wr_ready) port_differs("host_wr_ready", r.host_wr_ready, g.host_wr_ready, 0);
    if (r.axi_awready !== g.axi_awready) port_differs("axi_awready", r.axi_awready, g.axi_awready, 0);
    if (r.axi_wready !== g.axi_wready) port_differs("axi_wready", r.axi_wready, g.axi_wready, 0);
    if (r.axi_bvalid !== g.axi_bvalid) port_differs("axi_bvalid", r.axi_bvalid, g.axi_bvalid, 0);
    if (r.axi_bresp !== g.axi_bresp) port_differs("axi_bresp", r.axi_bresp, g.axi_bresp, r.axi_bvalid !== 1'b1);
    if (r.axi_arready !== g.axi_arready) port_differs("axi_arready", r.axi_arready, g.axi_arready, 0);
    if (r.axi_rvalid !== g.axi_rvalid) port_differs("axi_rvalid", r.axi_rvalid, g.axi_rvalid, 0);
    if (r.axi_rdata !== g.axi_rdata) port_differs("axi_rdata", r.axi_rdata, g.axi_rdata, 0);
    if (r.axi_rresp !== g.axi_rresp) port_differs("axi_rresp", r.axi_rresp, g.axi_rresp, r.axi_rvalid !== 1'b1);
    if (r.reg_irq !== g.reg_irq) port_differs("reg_irq", r.reg_irq, g.reg_irq, 0);
    cycles_differing++;
  endfunction

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  string    test_name;
  int       seed;
  int       cycles;
  profile_t profile;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.769;
    if (!profile_of(test_name, profile)) begin
      $display("COMPARE FAIL: no test named %s", test_name);
      $fatal(1, "unknown test");
    end
    if ($value$plusargs("cycles=%d", cycles)) profile.cycles = cycles;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;

    stimulus = new(test_name, seed, profile);
    drive    = stimulus.drive;
    fork
      run_clocks();
    join_none
  end

  always @(negedge clk) begin
    if (stimulus != null) begin
      stimulus.step(release_out, reg_clk);
      drive = stimulus.drive;
      if (stimulus.done) finish_test();
    end
  end

  task automatic finish_test();
    string ports;

    ports = "";
    foreach (port_differences[port]) ports = {ports, " ", port, "=", $sformatf("%0d", port_differences[port])};
    stimulus.report();
    $display("COMPARE SUMMARY test=%s seed=%0d cycles=%0d register_cycles=%0d transactions=%0d differing_cycles=%0d",
             test_name, seed, cycles_compared, stimulus.reg_cycle, stimulus.transactions(), cycles_differing);
    if (cycles_differing == 0) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE PORTS%s", ports);
      $display("COMPARE FAIL: %0d cycles differ, the first at cycle %0d on %s", cycles_differing, first_difference,
               first_port);
    end
    $finish;
  endtask

endmodule
