// ----------------------------------------------------------------------------
// niort_sram_reads_tb.sv: alignment SRAM reads and writes against traffic
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module niort_sram_reads_tb;

  import niort_codec_tb_pkg::*;
  import niort_sram_count_tb_pkg::*;

  localparam int  SRAMS           = 10;
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int  DRAIN_CYCLES    = 24;
  localparam int  SHIFT_CYCLES    = 64;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         phy_a_rd_valid = 1'b0;
  logic         phy_a_rd_first = 1'b0;
  logic [5:0]   phy_a_rd_tag = '0;
  logic [319:0] phy_a_rd_data = '0;
  logic         phy_b_rd_valid = 1'b0;
  logic         phy_b_rd_first = 1'b0;
  logic [5:0]   phy_b_rd_tag = '0;
  logic [319:0] phy_b_rd_data = '0;

  logic         phy_a_wr_valid;
  logic         phy_a_wr_first;
  logic [319:0] phy_a_wr_data;
  logic         phy_b_wr_valid;
  logic         phy_b_wr_first;
  logic [319:0] phy_b_wr_data;

  logic         host_rd_valid;
  logic         host_rd_ready = 1'b1;
  logic [511:0] host_rd_data;
  logic [5:0]   host_rd_tag;
  logic         host_rd_last;
  logic         host_rd_poison;
  logic         host_rd_replay;
  logic         host_wr_valid = 1'b0;
  logic         host_wr_ready;
  logic [511:0] host_wr_data = '0;
  logic         host_wr_last = 1'b0;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         reg_irq;

  niort_ecc dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Functional mode: reg_clk rises on every other clk rising edge. Shift
  // mode: both clocks at 5 ns, rising together.
  real period_ns = 0.833;
  bit  shift_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #((shift_mode ? SHIFT_PERIOD_NS : period_ns) / 2.0);
      clk = 1'b1;
      reg_clk = shift_mode ? 1'b1 : !reg_clk;
      #((shift_mode ? SHIFT_PERIOD_NS : period_ns) / 2.0);
      clk = 1'b0;
      if (shift_mode) begin
        reg_clk = 1'b0;
      end
    end
  end

  initial begin
    #20us;
    $display("FAIL sram reads: watchdog expired");
    $fatal(1, "watchdog");
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Read traffic
  // --------------------------------------------------------------------------

  typedef struct {
    logic         valid;
    logic         first;
    logic [5:0]   tag;
    logic [319:0] data;
  } port_cycle_t;

  typedef struct {
    int         tag;
    host_line_t data;
  } line_t;

  // Port cycles of the running phase, by cycle from the phase start
  port_cycle_t schedule_a [int];
  port_cycle_t schedule_b [int];
  line_t       returns [$];
  int          phase_reads;
  int          phase_writes;
  int          phase_cycles;

  function automatic host_line_t random_line();
    host_line_t data;

    for (int i = 0; i < 32; i++) begin
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  // One line, each half in two cycles from its start. Halves that start in
  // one cycle take the bypass. Otherwise the first-arriving half is written
  // and the later one read, each group once, in all ten SRAMs.
  function automatic void add_line(int tag, int start_a, int start_b);
    host_line_t data;
    phy_line_t  words;

    if (schedule_a.exists(start_a) || schedule_a.exists(start_a + 1) || schedule_b.exists(start_b)
        || schedule_b.exists(start_b + 1)) begin
      fail($sformatf("bench: a port cycle of tag %0d is taken", tag));
    end
    data = random_line();
    words = niort_codec::encode_line(data);
    schedule_a[start_a]     = '{1'b1, 1'b1, 6'(tag), words[319:0]};
    schedule_a[start_a + 1] = '{1'b1, 1'b0, 6'(tag), words[959:640]};
    schedule_b[start_b]     = '{1'b1, 1'b1, 6'(tag), words[639:320]};
    schedule_b[start_b + 1] = '{1'b1, 1'b0, 6'(tag), words[1279:960]};
    returns.push_back('{tag, data});
    if (start_a != start_b) begin
      phase_reads++;
      phase_writes++;
    end
    if (start_a + 2 > phase_cycles) begin
      phase_cycles = start_a + 2;
    end
    if (start_b + 2 > phase_cycles) begin
      phase_cycles = start_b + 2;
    end
  endfunction

  // Inputs change at the falling edge. The phase starts at a falling edge
  // and ends at the falling edge after its last rising edge.
  task automatic drive(int cycles);
    port_cycle_t idle;
    port_cycle_t a;
    port_cycle_t b;

    idle = '{1'b0, 1'b0, 6'd0, 320'd0};
    for (int cycle = 0; cycle < cycles; cycle++) begin
      a = idle;
      b = idle;
      if (schedule_a.exists(cycle)) begin
        a = schedule_a[cycle];
      end
      if (schedule_b.exists(cycle)) begin
        b = schedule_b[cycle];
      end
      phy_a_rd_valid = a.valid;
      phy_a_rd_first = a.first;
      phy_a_rd_tag = a.tag;
      phy_a_rd_data = a.data;
      phy_b_rd_valid = b.valid;
      phy_b_rd_first = b.first;
      phy_b_rd_tag = b.tag;
      phy_b_rd_data = b.data;
      @(negedge clk);
    end
    phy_a_rd_valid = 1'b0;
    phy_b_rd_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Read returns
  // --------------------------------------------------------------------------

  int returned = 0;
  bit second_beat = 1'b0;

  always @(negedge clk) begin
    if (rst_n && host_rd_valid === 1'b1) begin
      if (returns.size() == 0) begin
        fail($sformatf("unexpected beat of tag %0d at %0.3f ns", host_rd_tag, $realtime));
      end else if (host_rd_tag !== 6'(returns[0].tag) || host_rd_last !== second_beat || host_rd_poison !== 1'b0
                   || host_rd_replay !== 1'b0 || host_rd_data !== returns[0].data[512*second_beat +: 512]) begin
        fail($sformatf("beat %0d of tag %0d: tag %0d, last %b, poison %b, replay %b, data %s", second_beat,
                       returns[0].tag, host_rd_tag, host_rd_last, host_rd_poison, host_rd_replay,
                       host_rd_data === returns[0].data[512*second_beat +: 512] ? "equal" : "differs"));
      end
      if (second_beat && returns.size() != 0) begin
        void'(returns.pop_front());
        returned++;
      end
      second_beat = !second_beat;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM activity
  // --------------------------------------------------------------------------

  typedef struct {
    int unsigned read_edges;
    int unsigned reads;
    int unsigned unknown_reads;
    int unsigned write_edges;
    int unsigned writes;
    int unsigned unknown_writes;
  } activity_t;

  string     macro_path [SRAMS];
  activity_t at_start [SRAMS];

  function automatic activity_t activity(int index);
    string path;

    path = macro_path[index];
    return '{read_edges[path], reads[path], unknown_reads[path], write_edges[path], writes[path],
             unknown_writes[path]};
  endfunction

  task automatic start_phase();
    schedule_a.delete();
    schedule_b.delete();
    phase_reads = 0;
    phase_writes = 0;
    phase_cycles = 0;
    for (int i = 0; i < SRAMS; i++) begin
      at_start[i] = activity(i);
    end
  endtask

  // Every SRAM must see the reads and writes that the phase calls for, a
  // port clock edge only where its enable is high in functional mode, and
  // one at every edge while shifting.
  task automatic end_phase(string name, int cycles, bit shift);
    activity_t now;
    activity_t count [SRAMS];
    string     label;
    string     row_reads;
    string     row_writes;
    string     row_read_edges;
    string     row_write_edges;
    int        expected_read_edges;
    int        expected_write_edges;

    expected_read_edges = shift ? cycles : phase_reads;
    expected_write_edges = shift ? cycles : phase_writes;
    row_reads = "";
    row_writes = "";
    row_read_edges = "";
    row_write_edges = "";
    for (int i = 0; i < SRAMS; i++) begin
      now = activity(i);
      count[i].read_edges = now.read_edges - at_start[i].read_edges;
      count[i].reads = now.reads - at_start[i].reads;
      count[i].unknown_reads = now.unknown_reads - at_start[i].unknown_reads;
      count[i].write_edges = now.write_edges - at_start[i].write_edges;
      count[i].writes = now.writes - at_start[i].writes;
      count[i].unknown_writes = now.unknown_writes - at_start[i].unknown_writes;
      row_reads = {row_reads, $sformatf(" %4d", count[i].reads)};
      row_writes = {row_writes, $sformatf(" %4d", count[i].writes)};
      row_read_edges = {row_read_edges, $sformatf(" %4d", count[i].read_edges)};
      row_write_edges = {row_write_edges, $sformatf(" %4d", count[i].write_edges)};
    end
    label = name;
    while (label.len() < 12) begin
      label = {label, " "};
    end
    $display("%s %6d  reads       %s %8d", label, cycles, row_reads, phase_reads);
    $display("                     read edges  %s %8d", row_read_edges, expected_read_edges);
    $display("                     writes      %s %8d", row_writes, phase_writes);
    $display("                     write edges %s %8d", row_write_edges, expected_write_edges);

    for (int i = 0; i < SRAMS; i++) begin
      if (count[i].reads != phase_reads) begin
        fail($sformatf("u_sram_%0d %s: %0d reads, expected %0d", i, name, count[i].reads, phase_reads));
      end
      if (count[i].writes != phase_writes) begin
        fail($sformatf("u_sram_%0d %s: %0d writes, expected %0d", i, name, count[i].writes, phase_writes));
      end
      if (count[i].read_edges != expected_read_edges) begin
        fail($sformatf("u_sram_%0d %s: %0d read clock edges, expected %0d", i, name, count[i].read_edges,
                       expected_read_edges));
      end
      if (count[i].write_edges != expected_write_edges) begin
        fail($sformatf("u_sram_%0d %s: %0d write clock edges, expected %0d", i, name, count[i].write_edges,
                       expected_write_edges));
      end
      if (count[i].unknown_reads != 0 || count[i].unknown_writes != 0) begin
        fail($sformatf("u_sram_%0d %s: %0d read and %0d write clock edges with an unknown enable", i, name,
                       count[i].unknown_reads, count[i].unknown_writes));
      end
    end
    if (returns.size() != 0) begin
      fail($sformatf("%s: %0d lines not returned", name, returns.size()));
      returns.delete();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    niort_codec::codec_init();
    void'($urandom(7));
    for (int i = 0; i < SRAMS; i++) begin
      macro_path[i] = $sformatf("%m.dut.u_align.u_sram_%0d.u_macro", i);
    end

    // Reset
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if (reads.num() != SRAMS) begin
      fail($sformatf("%0d macro instances counted, expected %0d", reads.num(), SRAMS));
    end
    for (int i = 0; i < SRAMS; i++) begin
      if (!reads.exists(macro_path[i])) begin
        fail($sformatf("no counters for %s", macro_path[i]));
        macro_path[i] = "";
      end
    end
    if (errors != 0) begin
      $display("FAIL sram reads: the counting model is not in the design");
      $fatal(1, "no counting model");
    end

    $display("phase        cycles  count          u_sram_0 to u_sram_9                          expected");

    // Channel A leads by three cycles, so channel B's halves are read
    start_phase();
    for (int line = 0; line < 12; line++) begin
      add_line(line, 2 * line, 2 * line + 3);
    end
    drive(phase_cycles + DRAIN_CYCLES);
    end_phase("a_leads", phase_cycles + DRAIN_CYCLES, 1'b0);

    // Channel B leads by five cycles, three lines pending at a time
    start_phase();
    for (int line = 0; line < 12; line++) begin
      add_line(16 + line, 2 * line + 5, 2 * line);
    end
    drive(phase_cycles + DRAIN_CYCLES);
    end_phase("b_leads", phase_cycles + DRAIN_CYCLES, 1'b0);

    // Both halves in one cycle
    start_phase();
    for (int line = 0; line < 6; line++) begin
      add_line(32 + line, 2 * line, 2 * line);
    end
    drive(phase_cycles + DRAIN_CYCLES);
    end_phase("bypass", phase_cycles + DRAIN_CYCLES, 1'b0);

    // Lines with either channel leading, then both together
    start_phase();
    for (int line = 0; line < 4; line++) begin
      add_line(40 + 3 * line, 12 * line, 12 * line + 1);
      add_line(41 + 3 * line, 12 * line + 6, 12 * line + 3);
      add_line(42 + 3 * line, 12 * line + 8, 12 * line + 8);
    end
    drive(phase_cycles + DRAIN_CYCLES);
    end_phase("mixed", phase_cycles + DRAIN_CYCLES, 1'b0);

    start_phase();
    drive(200);
    end_phase("idle", 200, 1'b0);

    // Shift mode with the ports idle: every port clock runs, and the enables
    // alone decide whether the macro reads or writes.
    start_phase();
    scan_en = 1'b1;
    shift_mode = 1'b1;
    drive(SHIFT_CYCLES);
    scan_en = 1'b0;
    shift_mode = 1'b0;
    end_phase("shift", SHIFT_CYCLES, 1'b1);

    start_phase();
    drive(32);
    end_phase("after_shift", 32, 1'b0);

    // Verdict
    if (errors != 0) begin
      $error("%0d SRAM activity errors", errors);
      $display("FAIL sram reads: %0d mismatches, %0d lines returned", errors, returned);
    end else begin
      $display("PASS sram reads: every SRAM reads and writes as the traffic calls for, %0d lines returned",
               returned);
    end
    $finish;
  end

endmodule
