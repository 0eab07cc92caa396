// ----------------------------------------------------------------------------
// niort_bench_tb_pkg.sv: stimulus, monitors and tests of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package niort_bench_tb_pkg;

  import niort_codec_tb_pkg::*;
  import niort_predict_tb_pkg::*;

  localparam int READ_VECTORS  = 512;
  localparam int WRITE_VECTORS = 64;

  // Broken second cycles, pair cases
  localparam int BREAK_A             = 1;
  localparam int BREAK_B             = 2;
  localparam int BREAK_STORED_A      = 4;
  localparam int BREAK_STORED_B      = 8;
  localparam int BREAK_STORED_A_LATE = 16;
  localparam int BREAK_STORED_B_LATE = 32;

  class niort_bench;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    niort_predictor model;
    string          test_name;
    int             seed;
    longint         cycle;
    longint         watchdog_cycles;
    event           cycle_done;
    int             bench_errors;

    logic [2319:0]  read_vectors  [READ_VECTORS];
    logic [2303:0]  write_vectors [WRITE_VECTORS];

    function void bench_fail(string message);
      bench_errors++;
      if (bench_errors <= 30) begin
        $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers, own generator so every simulator sees the same traffic
    // ------------------------------------------------------------------------

    longint unsigned random_state;

    function longint unsigned random64();
      random_state = random_state ^ (random_state >> 12);
      random_state = random_state ^ (random_state << 25);
      random_state = random_state ^ (random_state >> 27);
      return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int random_range(int low, int high);
      return low + int'((random64() >> 16) % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [511:0] random_beat();
      logic [511:0] value;

      for (int i = 0; i < 8; i++) begin
        value[64 * i +: 64] = random64();
      end
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus schedules, keyed by clk cycle (register cycle for reg_rst_n)
    // ------------------------------------------------------------------------

    typedef struct packed {
      logic         valid;
      logic         last;
      logic [511:0] data;
    } write_beat_t;

    phy_read_t   schedule_a [longint];
    phy_read_t   schedule_b [longint];
    write_beat_t schedule_write [longint];
    bit          ready_low [longint];
    bit          core_reset_low [longint];
    bit          reg_reset_low [longint];
    int          stall_percent;
    int          violation_percent;
    bit          idle_noise;

    longint      busy_until_a;
    longint      busy_until_b;
    longint      busy_until_write;

    function void schedule_half(int channel, longint start, int tag,
                                          logic [319:0] group0, logic [319:0] group1);
      phy_read_t first;
      phy_read_t second;

      first  = '{valid: 1, first: 1, tag: tag[5:0], data: group0};
      second = '{valid: 1, first: 0, tag: tag[5:0], data: group1};
      schedule_cycle(channel, start, first);
      schedule_cycle(channel, start + 1, second);
    endfunction

    function void schedule_cycle(int channel, longint at, phy_read_t item);
      if (at <= cycle) begin
        bench_fail($sformatf("bench: PHY cycle scheduled in the past (%0d)", at));
      end
      if (channel == 0) begin
        if (schedule_a.exists(at)) bench_fail($sformatf("bench: channel A cycle %0d scheduled twice", at));
        schedule_a[at] = item;
        if (at > busy_until_a) busy_until_a = at;
      end else begin
        if (schedule_b.exists(at)) bench_fail($sformatf("bench: channel B cycle %0d scheduled twice", at));
        schedule_b[at] = item;
        if (at > busy_until_b) busy_until_b = at;
      end
    endfunction

    // Line of tag on both channels, halves starting at start_a and start_b
    function void schedule_line(int tag, phy_line_t words, longint start_a, longint start_b);
      schedule_half(0, start_a, tag, words[319:0], words[959:640]);
      schedule_half(1, start_b, tag, words[639:320], words[1279:960]);
      note_line(tag, (start_a > start_b ? start_a : start_b) + 1);
    endfunction

    function void schedule_beat(longint at, bit last, logic [511:0] data);
      if (at <= cycle) bench_fail($sformatf("bench: write beat scheduled in the past (%0d)", at));
      if (schedule_write.exists(at)) bench_fail($sformatf("bench: write cycle %0d scheduled twice", at));
      schedule_write[at] = '{valid: 1, last: last, data: data};
      if (at > busy_until_write) busy_until_write = at;
    endfunction

    function void schedule_write_line(longint start, host_line_t data, int gap);
      schedule_beat(start, 0, data[511:0]);
      schedule_beat(start + 1 + gap, 1, data[1023:512]);
    endfunction

    // Core reset input low for length cycles from start: the internal reset
    // is active in cycles start+1 to start+length.
    function void schedule_core_reset(longint start, int length);
      for (int i = 0; i < length; i++) core_reset_low[start + i] = 1;
    endfunction

    function void schedule_reg_reset(longint start_reg_cycle, int length);
      for (int i = 0; i < length; i++) reg_reset_low[start_reg_cycle + i] = 1;
    endfunction

    function longint reg_cycle_of(longint clk_cycle);
      return (clk_cycle + 1) / 2;
    endfunction

    // First clk cycle of a register cycle
    function longint clk_cycle_of(longint register_cycle);
      return 2 * register_cycle - 1;
    endfunction

    // Next clk cycle at least ahead cycles away that starts a register cycle
    function longint aligned(int ahead);
      longint at;

      at = cycle + ahead;
      if (at[0] == 0) at++;
      return at;
    endfunction

    // ------------------------------------------------------------------------
    // Lines sent and responses seen
    // ------------------------------------------------------------------------

    typedef struct {
      bit         replay;
      bit         poison;
      host_line_t data;
    } response_t;

    longint     line_complete [64][$];
    response_t  expected [64][$];
    int         response_count [64];
    int         replay_count;
    int         decoded_count;
    bit         tag_busy [64];
    longint     latency_max;
    longint     latency_min;
    longint     beat0_cycles [$];
    longint     partial_cycle [64];
    bit         partial_valid [64];
    logic [511:0] partial_data [64];

    function void note_line(int tag, longint complete);
      line_complete[tag].push_back(complete);
      tag_busy[tag] = 1;
    endfunction

    function void expect_decoded(int tag, phy_line_t words);
      response_t  item;
      bit         corrected;
      int         device;

      niort_codec::decode_line(words, item.data, corrected, item.poison, device);
      item.replay = 0;
      expected[tag].push_back(item);
    endfunction

    function void expect_replay(int tag);
      response_t item;

      item.replay = 1;
      item.poison = 0;
      item.data   = '0;
      expected[tag].push_back(item);
    endfunction

    function void expect_vector(int tag, int index);
      response_t item;

      item.replay = 0;
      item.poison = read_vectors[index][2305];
      item.data   = read_vectors[index][2303:1280];
      expected[tag].push_back(item);
    endfunction

    function void response_done(int tag, response_t item, longint beat0_cycle);
      response_t want;

      response_count[tag]++;
      tag_busy[tag] = 0;
      if (item.replay) replay_count++;
      else decoded_count++;
      if (line_complete[tag].size() > 0) begin
        longint complete;

        complete = line_complete[tag].pop_front();
        if (!item.replay) begin
          if (beat0_cycle - complete > latency_max) latency_max = beat0_cycle - complete;
          if (beat0_cycle - complete < latency_min) latency_min = beat0_cycle - complete;
          beat0_cycles.push_back(beat0_cycle);
        end
      end
      if (expected[tag].size() > 0) begin
        want = expected[tag].pop_front();
        if (item.replay !== want.replay) begin
          bench_fail($sformatf("tag %0d: %s response, expected %s", tag, item.replay ? "replay" : "decoded",
                               want.replay ? "replay" : "decoded"));
        end else if (!item.replay && (item.poison !== want.poison || item.data !== want.data)) begin
          bench_fail($sformatf("tag %0d: response poison %b, expected %b, data bits %h differ", tag,
                               item.poison, want.poison, item.data ^ want.data));
        end
      end
    endfunction

    function void clear_responses();
      for (int t = 0; t < 64; t++) begin
        if (expected[t].size() > 0) begin
          bench_fail($sformatf("tag %0d: %0d expected responses never came", t, expected[t].size()));
        end
        line_complete[t].delete();
        expected[t].delete();
        tag_busy[t]      = 0;
        partial_valid[t] = 0;
      end
    endfunction

    // Host read-return monitor
    function void watch_read(core_outputs_t seen, bit ready);
      response_t item;
      int        tag;

      if (!(seen.rd.valid === 1'b1 && ready)) return;
      tag = seen.rd.tag;
      if (seen.rd.replay === 1'b1) begin
        item.replay = 1;
        item.poison = 0;
        item.data   = '0;
        response_done(tag, item, cycle);
      end else if (seen.rd.last === 1'b0) begin
        partial_valid[tag]  = 1;
        partial_data[tag]   = seen.rd.data;
        partial_cycle[tag]  = cycle;
      end else if (partial_valid[tag]) begin
        item.replay = 0;
        item.poison = seen.rd.poison;
        item.data   = {seen.rd.data, partial_data[tag]};
        partial_valid[tag] = 0;
        response_done(tag, item, partial_cycle[tag]);
      end
    endfunction

    // PHY write monitor
    typedef struct {
      longint    at;
      phy_line_t words;
    } burst_t;

    burst_t     bursts [$];
    bit         burst_open;
    burst_t     burst_now;
    int         burst_count;

    function void watch_write(core_outputs_t seen);
      if (cycle < 4) return;
      if (seen.phy_a.valid !== seen.phy_b.valid || (seen.phy_a.valid && seen.phy_a.first !== seen.phy_b.first)) begin
        bench_fail("phy_a_wr and phy_b_wr differ in valid or first");
      end
      if (burst_open) begin
        if (!(seen.phy_a.valid === 1'b1 && seen.phy_a.first === 1'b0)) begin
          bench_fail("PHY write burst without group 1 in the cycle after group 0");
        end else begin
          burst_now.words[959:640]  = seen.phy_a.data;
          burst_now.words[1279:960] = seen.phy_b.data;
          bursts.push_back(burst_now);
          burst_count++;
        end
        burst_open = 0;
      end else if (seen.phy_a.valid === 1'b1) begin
        if (seen.phy_a.first === 1'b1) begin
          burst_open = 1;
          burst_now.at = cycle;
          burst_now.words[319:0]   = seen.phy_a.data;
          burst_now.words[639:320] = seen.phy_b.data;
        end else begin
          bench_fail("PHY write group 1 without group 0 before it");
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // AXI4-Lite master, one write and one read in flight
    // ------------------------------------------------------------------------

    typedef struct {
      int          id;
      bit          write;
      logic [11:0] address;
      logic [31:0] data;
      int          address_wait;
      int          data_wait;
      int          response_wait;
      longint      start;
    } axi_request_t;

    typedef struct {
      logic [31:0] data;
      logic [1:0]  resp;
      longint      done_reg_cycle;
    } axi_result_t;

    axi_request_t write_queue [$];
    axi_request_t read_queue [$];
    axi_result_t  results [int];
    int           next_id;
    longint       reg_cycle;

    bit           write_busy;
    axi_request_t write_now;
    bit           aw_done;
    bit           w_done;
    int           aw_count;
    int           w_count;
    int           b_count;

    bit           read_busy;
    axi_request_t read_now;
    bit           ar_done;
    int           ar_count;
    int           r_count;

    function int axi_post(bit write, logic [11:0] address, logic [31:0] data,
                                    int address_wait = 0, int data_wait = 0, int response_wait = 0,
                                    longint start = 0);
      axi_request_t item;

      item.id            = ++next_id;
      item.write         = write;
      item.address       = address;
      item.data          = data;
      item.address_wait  = address_wait;
      item.data_wait     = data_wait;
      item.response_wait = response_wait;
      item.start         = start;
      if (write) write_queue.push_back(item);
      else read_queue.push_back(item);
      return item.id;
    endfunction

    task axi_wait(int id, output axi_result_t result);
      while (!results.exists(id)) @(cycle_done);
      result = results[id];
      results.delete(id);
    endtask

    task axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] resp,
                             input int address_wait = 0, int data_wait = 0, int response_wait = 0);
      axi_result_t result;

      axi_wait(axi_post(1, address, data, address_wait, data_wait, response_wait), result);
      resp = result.resp;
    endtask

    task axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                            input int address_wait = 0, int response_wait = 0);
      axi_result_t result;

      axi_wait(axi_post(0, address, '0, address_wait, 0, response_wait), result);
      data = result.data;
      resp = result.resp;
    endtask

    task write_register(logic [11:0] address, logic [31:0] data);
      logic [1:0] resp;

      axi_write(address, data, resp);
      if (resp !== 2'b00) bench_fail($sformatf("write of 0x%03h gave resp %b", address, resp));
    endtask

    task read_register(logic [11:0] address, output logic [31:0] data);
      logic [1:0] resp;

      axi_read(address, data, resp);
      if (resp !== 2'b00) bench_fail($sformatf("read of 0x%03h gave resp %b", address, resp));
    endtask

    task expect_register(logic [11:0] address, logic [31:0] value, string what);
      logic [31:0] data;

      read_register(address, data);
      if (data !== value) bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what,
                                               address, data, value));
    endtask

    // Register cycle drive, after the design's outputs of the cycle are seen
    function reg_inputs_t axi_drive(reg_outputs_t seen);
      reg_inputs_t drive;
      axi_result_t result;

      drive = '0;
      drive.rst_n = !reg_reset_low.exists(reg_cycle);
      if (reg_reset_low.exists(reg_cycle)) reg_reset_low.delete(reg_cycle);
      if (idle_noise) begin
        drive.awaddr = random64();
        drive.wdata  = random64();
        drive.araddr = random64();
      end

      // Write channel
      if (!write_busy && write_queue.size() > 0 && write_queue[0].start <= reg_cycle) begin
        write_now  = write_queue.pop_front();
        write_busy = 1;
        aw_done    = 0;
        w_done     = 0;
        aw_count   = write_now.address_wait;
        w_count    = write_now.data_wait;
        b_count    = write_now.response_wait;
      end
      if (write_busy) begin
        if (!aw_done) begin
          if (aw_count > 0) aw_count--;
          else begin
            drive.awvalid = 1;
            drive.awaddr  = write_now.address;
            if (seen.awready === 1'b1) aw_done = 1;
          end
        end
        if (!w_done) begin
          if (w_count > 0) w_count--;
          else begin
            drive.wvalid = 1;
            drive.wdata  = write_now.data;
            if (seen.wready === 1'b1) w_done = 1;
          end
        end
        if (seen.bvalid === 1'b1) begin
          if (b_count > 0) b_count--;
          else begin
            drive.bready = 1;
            result.data  = '0;
            result.resp  = seen.bresp;
            result.done_reg_cycle = reg_cycle;
            results[write_now.id] = result;
            write_busy = 0;
          end
        end
      end else begin
        drive.bready = random64() >> 63;
      end

      // Read channel
      if (!read_busy && read_queue.size() > 0 && read_queue[0].start <= reg_cycle) begin
        read_now  = read_queue.pop_front();
        read_busy = 1;
        ar_done   = 0;
        ar_count  = read_now.address_wait;
        r_count   = read_now.response_wait;
      end
      if (read_busy) begin
        if (!ar_done) begin
          if (ar_count > 0) ar_count--;
          else begin
            drive.arvalid = 1;
            drive.araddr  = read_now.address;
            if (seen.arready === 1'b1) ar_done = 1;
          end
        end
        if (seen.rvalid === 1'b1) begin
          if (r_count > 0) r_count--;
          else begin
            drive.rready = 1;
            result.data  = seen.rdata;
            result.resp  = seen.rresp;
            result.done_reg_cycle = reg_cycle;
            results[read_now.id] = result;
            read_busy = 0;
          end
        end
      end else begin
        drive.rready = random64() >> 63;
      end
      return drive;
    endfunction

    // Abandon transfers cut by a register reset
    function void axi_abandon();
      axi_result_t result;

      result.data = 'x;
      result.resp = 'x;
      result.done_reg_cycle = reg_cycle;
      if (write_busy) results[write_now.id] = result;
      if (read_busy) results[read_now.id] = result;
      write_busy = 0;
      read_busy  = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Cycle loop: check the cycle's outputs, drive its inputs, step the model
    // ------------------------------------------------------------------------

    real           period_ns;
    core_inputs_t  core_in;
    reg_inputs_t   reg_in;
    core_outputs_t core_seen;
    reg_outputs_t  reg_seen;
    logic [319:0]  hold_a;
    logic [319:0]  hold_b;
    logic [511:0]  hold_write;

    function phy_read_t phy_drive(int channel);
      phy_read_t item;

      item = '0;
      if (channel == 0 && schedule_a.exists(cycle)) begin
        item = schedule_a[cycle];
        schedule_a.delete(cycle);
        hold_a = item.data;
      end else if (channel == 1 && schedule_b.exists(cycle)) begin
        item = schedule_b[cycle];
        schedule_b.delete(cycle);
        hold_b = item.data;
      end else begin
        item.data = (channel == 0) ? hold_a : hold_b;
        if (idle_noise) begin
          item.first = random64() >> 63;
          item.tag   = random64() >> 58;
        end
      end
      return item;
    endfunction

    // Called at every falling clk edge with the outputs of the cycle in
    // core_seen and reg_seen; leaves the inputs of the cycle in core_in and,
    // in the first clk cycle of a register cycle, reg_in.
    function void cycle_step(bit register_first_half);
      cycle++;
      model.core_check(core_seen);

      core_in = '0;
      core_in.rst_n = !core_reset_low.exists(cycle);
      if (core_reset_low.exists(cycle)) core_reset_low.delete(cycle);
      core_in.phy_a    = phy_drive(0);
      core_in.phy_b    = phy_drive(1);
      core_in.rd_ready = !ready_low.exists(cycle) && !(stall_percent > 0 && chance(stall_percent));
      if (ready_low.exists(cycle)) ready_low.delete(cycle);
      if (schedule_write.exists(cycle)) begin
        core_in.wr_valid = 1;
        core_in.wr_last  = schedule_write[cycle].last;
        core_in.wr_data  = schedule_write[cycle].data;
        hold_write       = core_in.wr_data;
        schedule_write.delete(cycle);
      end else begin
        core_in.wr_data = hold_write;
        core_in.wr_last = idle_noise ? random64() >> 63 : 0;
      end

      watch_read(core_seen, core_in.rd_ready);
      watch_write(core_seen);
      model.core_step(core_in);

      // Register inputs are driven in the first clk cycle of each register
      // cycle, and the model steps before the closing edge.
      if (register_first_half) begin
        reg_cycle = reg_cycle_of(cycle);
        model.reg_check(reg_seen);
        reg_in = axi_drive(reg_seen);
        if (!reg_in.rst_n) axi_abandon();
      end else begin
        model.reg_step(reg_in, cycle + 1);
      end

      if (model.errors + bench_errors > 60) begin
        $display("BENCH FAIL: too many failures, run stopped");
        $finish;
      end
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
        $finish;
      end
      -> cycle_done;
    endfunction

    // ------------------------------------------------------------------------
    // Test helpers
    // ------------------------------------------------------------------------

    task wait_cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    task wait_until(longint at);
      while (cycle < at) @(cycle_done);
    endtask

    // Everything sent has been answered and has reached the registers
    task wait_quiet(int limit = 4000);
      longint start;

      start = cycle;
      while (cycle < busy_until_a || cycle < busy_until_b || cycle < busy_until_write
             || !model.idle() || !model.registers_quiet() || write_busy || read_busy
             || write_queue.size() > 0 || read_queue.size() > 0) begin
        @(cycle_done);
        if (cycle - start > limit) begin
          bench_fail("design did not go idle: a response is missing");
          break;
        end
      end
      wait_cycles(4);
    endtask

    // Data of a random line with the errors of one kind
    function phy_line_t inject(phy_line_t words, int kind);
      logic [63:0] pattern;
      int          device;
      int          other;
      int          lane;
      int          index;
      bit          level;
      logic [7:0]  mask;

      case (kind)
        1: begin
          device  = random_range(0, 19);
          pattern = random64();
          if (pattern == 0) pattern = 1;
          if (chance(50)) pattern = pattern & {8{8'hFF & random64()}};
          if (pattern == 0) pattern[7:0] = 8'h5A;
          words = niort_codec::flip_device(words, device, pattern);
        end
        2: begin
          index = random_range(0, 1279);
          words[index] = !words[index];
        end
        3: begin
          // One DQ of one device stuck at a level over the whole burst
          device = random_range(0, 19);
          lane   = random_range(0, 3);
          level  = random64() >> 63;
          mask   = 8'h11 << lane;
          niort_codec::load_symbols(words);
          for (int k = 0; k < 8; k++) begin
            for (int p = 0; p < 20; p++) begin
              if (niort_codec::position_device(p) == device) begin
                if (level) niort_codec::symbols[20 * k + p] |= mask;
                else niort_codec::symbols[20 * k + p] &= ~mask;
              end
            end
          end
          words = niort_codec::store_symbols();
        end
        4: begin
          device  = random_range(0, 19);
          pattern = '0;
          for (int i = 0; i < 3; i++) pattern[random_range(0, 63)] = 1;
          words = niort_codec::flip_device(words, device, pattern);
        end
        5: begin
          device = random_range(0, 19);
          other  = (device + random_range(1, 19)) % 20;
          words  = niort_codec::flip_device(words, device, random64() | 64'h1);
          words  = niort_codec::flip_device(words, other, random64() | 64'h100);
        end
        6: begin
          for (int i = 0; i < 3; i++) begin
            index = random_range(0, 1279);
            words[index] = !words[index];
          end
        end
        default: ;
      endcase
      return words;
    endfunction

    function int random_error_kind(int error_percent);
      if (!chance(error_percent)) return 0;
      return random_range(1, 6);
    endfunction

    // Final register check against the model, then the verdict
    task finish_test();
      logic [31:0] data;
      logic [1:0]  resp;

      wait_quiet();

      // Writes that must leave every counter and bit as it is
      write_register(12'h008, {25'd0, model.enable});
      write_register(12'h004, 32'h0);
      write_register(12'h000, 32'hFFFF_FFFF);
      write_register(12'h014, 32'hFFFF_FFFF);
      write_register(12'h018, 32'hFFFF_FFFF);
      for (int a = 1; a < 'h90; a += 4) begin
        axi_write(a + (a / 4) % 3, 32'hFFFF_FFFF, resp);
        if (resp !== 2'b10) bench_fail($sformatf("unaligned write of 0x%03h: resp %b", a + (a / 4) % 3, resp));
      end
      axi_write(12'h020, 32'hFFFF_FFFF, resp);

      for (int a = 0; a <= 'h18; a += 4) read_register(a, data);
      for (int d = 0; d < 20; d++) read_register(12'h040 + 4 * d, data);
      wait_cycles(8);
      for (int t = 0; t < 64; t++) begin
        if (expected[t].size() > 0) begin
          bench_fail($sformatf("tag %0d: %0d expected responses never came", t, expected[t].size()));
        end
      end
      $display("BENCH SUMMARY test %s: %0d cycles, %0d decoded, %0d replays, %0d PHY write bursts",
               test_name, cycle, decoded_count, replay_count, burst_count);
      if (model.errors + bench_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures", model.errors + bench_errors);
      end
      $finish;
    endtask

    // ------------------------------------------------------------------------
    // Traffic generator: a controller that issues reads on free tags, with
    // each channel returning in order after its own latency
    // ------------------------------------------------------------------------

    host_line_t tag_data [64];
    bit         tag_used [64];
    int         next_tag;
    int         latency_a;
    int         latency_b;

    function int allocate_tag();
      for (int i = 0; i < 64; i++) begin
        int tag;

        tag = (next_tag + i) % 64;
        if (!tag_busy[tag]) begin
          next_tag = (tag + 1) % 64;
          return tag;
        end
      end
      return -1;
    endfunction

    // Issue one read; the line data of a reused tag is the complement of its
    // previous data
    function int issue_read(int error_percent, int gap_a = 0, int gap_b = 0);
      int         tag;
      longint     start_a;
      longint     start_b;
      phy_line_t  words;

      tag = allocate_tag();
      if (tag < 0) return -1;
      if (tag_used[tag]) tag_data[tag] = ~tag_data[tag];
      else tag_data[tag] = {random_beat(), random_beat()};
      tag_used[tag] = 1;
      words   = inject(niort_codec::encode_line(tag_data[tag]), random_error_kind(error_percent));
      start_a = cycle + 2 + latency_a;
      start_b = cycle + 2 + latency_b;
      if (start_a <= busy_until_a + gap_a) start_a = busy_until_a + gap_a + 1;
      if (start_b <= busy_until_b + gap_b) start_b = busy_until_b + gap_b + 1;
      schedule_line(tag, words, start_a, start_b);
      if (chance(violation_percent)) break_line(tag, start_a, start_b);
      return tag;
    endfunction

    // Spoil one half of a scheduled line: lose its first or second cycle,
    // change the tag of its second cycle, or send it twice before its
    // partner comes
    function void break_line(int tag, longint start_a, longint start_b);
      int        channel;
      longint    start;
      longint    other;
      phy_read_t item;

      channel = random_range(0, 1);
      start   = channel ? start_b : start_a;
      other   = channel ? start_a : start_b;
      case (random_range(0, 3))
        0: begin
          if (channel) schedule_b.delete(start + 1);
          else schedule_a.delete(start + 1);
        end
        1: begin
          if (channel) schedule_b.delete(start);
          else schedule_a.delete(start);
        end
        2: begin
          if (channel) begin
            item = schedule_b[start + 1];
            item.tag = item.tag ^ (6'd1 << random_range(0, 5));
            schedule_b[start + 1] = item;
          end else begin
            item = schedule_a[start + 1];
            item.tag = item.tag ^ (6'd1 << random_range(0, 5));
            schedule_a[start + 1] = item;
          end
        end
        default: begin
          if (start + 4 <= other) begin
            if (channel) begin
              schedule_half(1, start + 2, tag, schedule_b[start].data, schedule_b[start + 1].data);
            end else begin
              schedule_half(0, start + 2, tag, schedule_a[start].data, schedule_a[start + 1].data);
            end
          end
        end
      endcase
    endfunction

    function int issue_crafted(phy_line_t words);
      int     tag;
      longint start_a;
      longint start_b;

      tag = allocate_tag();
      if (tag < 0) return -1;
      start_a = cycle + 2 + latency_a;
      start_b = cycle + 2 + latency_b;
      if (start_a <= busy_until_a) start_a = busy_until_a + 1;
      if (start_b <= busy_until_b) start_b = busy_until_b + 1;
      schedule_line(tag, words, start_a, start_b);
      return tag;
    endfunction

    function void issue_write(int gap, int line_gap);
      longint start;

      start = (busy_until_write >= cycle + 1 ? busy_until_write : cycle + 1) + 1 + line_gap;
      schedule_write_line(start, {random_beat(), random_beat()}, gap);
    endfunction

    // ------------------------------------------------------------------------
    // test=workload
    // ------------------------------------------------------------------------

    task workload_phase(int lines, int spacing, output longint last_input);
      longint start;

      start = cycle + 8;
      for (int i = 0; i < lines; i++) begin
        int        tag;
        phy_line_t words;

        tag = i % 64;
        tag_data[tag] = {random_beat(), random_beat()};
        words = niort_codec::encode_line(tag_data[tag]);
        if (i % 32 == 7) words = inject(words, 1);
        schedule_line(tag, words, start + spacing * i, start + spacing * i + 2);
        schedule_write_line(start + spacing * i, {random_beat(), random_beat()}, 0);
        if (i % 64 == 63) begin
          wait_until(start + spacing * (i - 32));
        end
      end
      last_input = start + spacing * (lines - 1) + 3;
    endtask

    task test_workload();
      longint full_last;
      longint quarter_last;
      int     full_beats;
      int     full_bursts;
      longint first_beat;
      longint last_beat;
      longint first_burst;
      longint last_burst;
      real    full_from;
      real    full_to;
      real    quarter_from;
      real    quarter_to;
      real    idle_from;
      real    idle_to;
      real    read_rate;
      real    write_rate;
      int     full_lines;
      int     quarter_lines;

      full_lines    = 1700;
      quarter_lines = 425;

      // Full load
      beat0_cycles.delete();
      bursts.delete();
      latency_max = 0;
      latency_min = 1000;
      workload_phase(full_lines, 2, full_last);
      wait_until(full_last + 12);
      first_beat  = beat0_cycles[0];
      last_beat   = beat0_cycles[beat0_cycles.size() - 1];
      first_burst = bursts[0].at;
      last_burst  = bursts[bursts.size() - 1].at;
      full_beats  = beat0_cycles.size();
      full_bursts = bursts.size();
      if (full_beats != full_lines) bench_fail($sformatf("full load: %0d of %0d lines returned", full_beats, full_lines));
      if (full_bursts != full_lines) bench_fail($sformatf("full load: %0d of %0d lines written", full_bursts, full_lines));
      read_rate  = real'(last_beat - first_beat) / real'(full_beats - 1);
      write_rate = real'(last_burst - first_burst) / real'(full_bursts - 1);
      full_from  = (first_beat > first_burst ? first_beat : first_burst) * period_ns;
      full_to    = full_last * period_ns;

      // Quarter load
      beat0_cycles.delete();
      workload_phase(quarter_lines, 8, quarter_last);
      wait_until(quarter_last + 12);
      quarter_from = beat0_cycles[0] * period_ns;
      quarter_to   = quarter_last * period_ns;

      // Idle with clocks running
      wait_quiet();
      idle_from = cycle * period_ns;
      wait_cycles(3400);
      idle_to = cycle * period_ns;

      $display("FIGURE read_cycles_per_line %0.3f", read_rate);
      $display("FIGURE write_cycles_per_line %0.3f", write_rate);
      $display("FIGURE read_latency_cycles %0d", latency_max);
      $display("FIGURE codewords_per_cycle 4");
      $display("FIGURE full_from_ns %0.1f", full_from);
      $display("FIGURE full_to_ns %0.1f", full_to);
      $display("FIGURE quarter_from_ns %0.1f", quarter_from);
      $display("FIGURE quarter_to_ns %0.1f", quarter_to);
      $display("FIGURE idle_from_ns %0.1f", idle_from);
      $display("FIGURE idle_to_ns %0.1f", idle_to);
      if (latency_min != latency_max) begin
        bench_fail($sformatf("read latency varies from %0d to %0d cycles with host_rd_ready high",
                             latency_min, latency_max));
      end
    endtask

    // ------------------------------------------------------------------------
    // test=random
    // ------------------------------------------------------------------------

    task random_segment(int lines, int skew, bit walk, int issue_percent, int error_percent,
                                  int stall, bit writes);
      int issued;

      latency_a     = 4 + (skew < 0 ? -skew : 0);
      latency_b     = 4 + (skew > 0 ? skew : 0);
      stall_percent = stall;
      issued        = 0;
      while (issued < lines) begin
        @(cycle_done);
        if (walk) begin
          latency_a += random_range(-1, 1);
          latency_b += random_range(-1, 1);
          if (latency_a < 0) latency_a = 0;
          if (latency_b < 0) latency_b = 0;
          if (latency_a > 63) latency_a = 63;
          if (latency_b > 63) latency_b = 63;
        end
        if (busy_until_a < cycle + 70 && busy_until_b < cycle + 70 && chance(issue_percent)) begin
          if (issue_read(error_percent, chance(20) ? random_range(0, 3) : 0,
                         chance(20) ? random_range(0, 3) : 0) >= 0) begin
            issued++;
          end
        end
        if (writes && busy_until_write < cycle + 4 && chance(issue_percent)) begin
          issue_write(chance(30) ? random_range(0, 4) : 0, chance(30) ? random_range(0, 3) : 0);
        end
        if (cycle % 37 == 0 && !read_busy && read_queue.size() == 0) begin
          void'(axi_post(0, random_register(), '0, random_range(0, 2), 0, random_range(0, 2)));
        end
      end
      stall_percent = 0;
    endtask

    function logic [11:0] random_register();
      case (random_range(0, 4))
        0:       return 12'h004;
        1:       return 12'h010;
        2:       return 12'h014;
        3:       return 12'h018;
        default: return 12'h040 + 4 * random_range(0, 19);
      endcase
    endfunction

    task test_random();
      int skews [] = '{0, 1, 2, 5, 63, -1, -2, -5, -63, 17, -30};

      write_register(12'h008, random_range(0, 127));
      foreach (skews[i]) begin
        random_segment(60, skews[i], 0, 60, 25, 0, 1);
      end
      random_segment(400, 0, 1, 55, 25, 0, 1);
      wait_quiet();
      write_register(12'h004, 32'h7F);
      write_register(12'h008, 32'h7F);

      // Full rate, lead changing
      random_segment(300, 3, 1, 100, 20, 0, 1);
      // Host stalls below full load
      random_segment(300, -4, 1, 35, 20, 20, 1);
      // Dense traffic with stalls: overflow and replay
      random_segment(200, 2, 1, 100, 10, 15, 0);
      wait_quiet();
      write_register(12'h010, 0);
      random_segment(300, 0, 1, 70, 30, 5, 1);

      // Broken frames and duplicates among good traffic
      wait_quiet();
      violation_percent = 10;
      random_segment(300, 0, 1, 60, 20, 0, 1);
      random_segment(200, 0, 1, 90, 20, 10, 0);
      violation_percent = 0;
    endtask

    // ------------------------------------------------------------------------
    // test=errors
    // ------------------------------------------------------------------------

    task test_errors();
      int          device_count [20];
      int          poisoned_count;
      int          last_corrected;
      int          last_poisoned;
      host_line_t  data;
      bit          corrected;
      bit          poisoned;
      int          device;
      longint      start;
      int          skew_pattern [] = '{0, 3, -3, 1, -1, 7, -20, 40};

      // Own decoder and encoder against the reference vectors
      for (int i = 0; i < READ_VECTORS; i++) begin
        niort_codec::decode_line(read_vectors[i][1279:0], data, corrected, poisoned, device);
        if (data !== read_vectors[i][2303:1280] || corrected !== read_vectors[i][2304]
            || poisoned !== read_vectors[i][2305] || device != int'(read_vectors[i][2316:2312])) begin
          bench_fail($sformatf("bench decoder disagrees with read vector %0d", i));
        end
      end
      for (int i = 0; i < WRITE_VECTORS; i++) begin
        if (niort_codec::encode_line(write_vectors[i][1023:0]) !== write_vectors[i][2303:1024]) begin
          bench_fail($sformatf("bench encoder disagrees with write vector %0d", i));
        end
      end

      write_register(12'h008, 32'h7F);

      // Read vectors through the block, checked against the vector file
      foreach (device_count[d]) device_count[d] = 0;
      poisoned_count = 0;
      last_corrected = -1;
      last_poisoned  = -1;
      // Blocks of 64 vectors, each at its own skew; a block starts once the
      // one before has drained, so completions never come closer than two
      // cycles.
      for (int i = 0; i < READ_VECTORS; i++) begin
        int     tag;
        int     skew;
        longint at;

        tag  = i % 64;
        skew = skew_pattern[(i / 64) % 8];
        if (tag == 0) begin
          wait_quiet();
          start = cycle + 8;
        end
        at = start + 2 * tag;
        expect_vector(tag, i);
        schedule_line(tag, read_vectors[i][1279:0], skew < 0 ? at - skew : at, skew > 0 ? at + skew : at);
        if (read_vectors[i][2304]) begin
          device_count[read_vectors[i][2316:2312]]++;
          last_corrected = i;
        end
        if (read_vectors[i][2305]) begin
          poisoned_count++;
          last_poisoned = i;
        end
      end
      wait_quiet();
      for (int d = 0; d < 20; d++) begin
        expect_register(12'h040 + 4 * d, device_count[d], "read vectors, device count");
      end
      expect_register(12'h00C, poisoned_count, "read vectors, uncorrectable count");
      expect_register(12'h014, {1'b1, 18'd0, read_vectors[last_corrected][2316:2312], 2'd0, 6'(last_corrected % 64)},
                      "read vectors, last corrected");
      expect_register(12'h018, {1'b1, 25'd0, 6'(last_poisoned % 64)}, "read vectors, last poisoned");
      expect_register(12'h004, 32'h03, "read vectors, status");
      if (reg_seen.irq !== 1'b1) bench_fail("reg_irq low with CORRECTED and POISONED enabled and set");
      expect_register(12'h010, 0, "read vectors, protocol count");

      // Write vectors, checked against the vector file
      bursts.delete();
      start = cycle + 4;
      for (int i = 0; i < WRITE_VECTORS; i++) begin
        schedule_write_line(start + 2 * i + (i / 8) * 3, write_vectors[i][1023:0], (i % 8 == 7) ? 2 : 0);
      end
      wait_quiet();
      if (bursts.size() != WRITE_VECTORS) begin
        bench_fail($sformatf("write vectors: %0d bursts, expected %0d", bursts.size(), WRITE_VECTORS));
      end else begin
        foreach (bursts[i]) begin
          if (bursts[i].words !== write_vectors[i][2303:1024]) begin
            bench_fail($sformatf("write vector %0d: PHY words differ in bits %h", i,
                                 bursts[i].words ^ write_vectors[i][2303:1024]));
          end
        end
      end

      // Codewords with chosen syndromes: log steps that agree, steps that
      // differ in one bit, positions past 19 and zero syndromes
      latency_a = 0;
      latency_b = 1;
      for (int k = 0; k < 8; k++) begin
        for (int item = 0; item < 40; item++) begin
          int step [3];
          int first_log;
          int target [4];
          int positions [4];
          int p;

          p = random_range(0, 19);
          first_log = random_range(0, 254);
          step = '{p, p, p};
          if (item < 24) begin
            step[item % 3] = p ^ (1 << (item / 3));
          end else if (item < 32) begin
            step = '{0, 0, 0};
            foreach (step[j]) step[j] = (item < 28) ? 20 + 2 ** (item - 24) : random_range(20, 254);
          end
          target[0] = niort_codec::exp_table[first_log];
          target[1] = niort_codec::exp_table[(first_log + step[0]) % 255];
          target[2] = niort_codec::exp_table[(first_log + step[0] + step[1]) % 255];
          target[3] = niort_codec::exp_table[(first_log + step[0] + step[1] + step[2]) % 255];
          if (item >= 32 && item < 36) target[item - 32] = 0;
          niort_codec::load_symbols(fresh_words());
          positions[0] = random_range(0, 4);
          positions[1] = random_range(5, 9);
          positions[2] = random_range(10, 14);
          positions[3] = random_range(15, 19);
          niort_codec::set_syndromes(k, positions, target);
          // A second codeword with a single error at p or elsewhere
          if (item >= 36) begin
            int other_k;

            other_k = (k + 1 + item % 7) % 8;
            niort_codec::symbols[20 * other_k + ((item % 2) ? p : (p + 3) % 20)] ^= random_range(1, 255);
          end
          while (issue_crafted(niort_codec::store_symbols()) < 0) @(cycle_done);
          wait_cycles(random_range(1, 2));
        end
      end
      wait_quiet();

      // Random errors of every kind, checked by the model
      write_register(12'h004, 32'h7F);
      for (int d = 0; d < 20; d++) write_register(12'h040 + 4 * d, 0);
      write_register(12'h00C, 0);
      latency_a = 3;
      latency_b = 0;
      for (int i = 0; i < 400; i++) begin
        while (issue_read(80) < 0) @(cycle_done);
        if (i % 40 == 39) begin
          latency_a = random_range(0, 20);
          latency_b = random_range(0, 20);
        end
        wait_cycles(random_range(1, 3));
      end
    endtask

    // ------------------------------------------------------------------------
    // test=protocol
    // ------------------------------------------------------------------------

    phy_line_t protocol_words;

    function phy_line_t fresh_words();
      return niort_codec::encode_line({random_beat(), random_beat()});
    endfunction

    function void send_first_only(int channel, longint at, int tag, logic [319:0] data);
      schedule_cycle(channel, at, '{valid: 1, first: 1, tag: tag[5:0], data: data});
    endfunction

    function void send_second_only(int channel, longint at, int tag, logic [319:0] data);
      schedule_cycle(channel, at, '{valid: 1, first: 0, tag: tag[5:0], data: data});
    endfunction

    // Settle, compare counts, status and interrupt, then clear them
    task protocol_close(string name, int errors, logic [6:0] status, int tags []);

      wait_quiet();
      wait_cycles(6);
      expect_register(12'h010, errors, {name, ", protocol count"});
      expect_register(12'h004, status, {name, ", status"});
      if (reg_seen.irq !== (status != 0)) bench_fail($sformatf("%s: reg_irq %b, status 0x%02h", name, reg_seen.irq, status));
      foreach (tags[i]) begin
        if (response_count[tags[i]] != 1) begin
          bench_fail($sformatf("%s: tag %0d got %0d responses, expected 1", name, tags[i], response_count[tags[i]]));
        end
        response_count[tags[i]] = 0;
      end
      write_register(12'h004, 32'h7F);
      write_register(12'h010, 0);
      wait_cycles(6);
      if (reg_seen.irq !== 1'b0) bench_fail($sformatf("%s: reg_irq still high after status clear", name));
      expect_register(12'h004, 0, {name, ", status after clear"});
    endtask

    // Tags t on A and u on B start first-arriving halves in one cycle.
    // A broken second cycle is lost on A and carries a wrong tag on B.
    // decoded is the tag whose line is decoded, or -1 for none.
    task first_arriving_pair(string name, int t, int u, int breaks, int decoded, int errors, logic [6:0] status);
      longint    at;
      phy_line_t words;
      phy_line_t other;

      at = aligned(10);
      words = fresh_words();
      other = fresh_words();
      send_first_only(0, at, t, words[319:0]);
      if (!(breaks & BREAK_A)) send_second_only(0, at + 1, t, words[959:640]);
      send_first_only(1, at, u, other[639:320]);
      send_second_only(1, at + 1, (breaks & BREAK_B) ? u ^ 32 : u, other[1279:960]);
      schedule_half(1, at + 4, t, words[639:320], words[1279:960]);
      schedule_half(0, at + 8, u, other[319:0], other[959:640]);
      if (decoded == t) expect_decoded(t, words);
      else expect_replay(t);
      if (decoded == u) expect_decoded(u, other);
      else expect_replay(u);
      protocol_close(name, errors, status, '{t, u});
    endtask

    // Lines t and u whose later halves start in one cycle, u's on A and t's
    // on B, with t's half stored from A and u's from B. A broken later half
    // carries a wrong tag on A and is lost on B. A broken stored half is
    // lost, or for the _LATE kinds starts one cycle before the later halves,
    // whose first cycle breaks it. decoded as above.
    task completion_pair(string name, int t, int u, int breaks, int decoded, int errors, logic [6:0] status);
      longint    at;
      phy_line_t words;
      phy_line_t other;

      at = aligned(10);
      words = fresh_words();
      other = fresh_words();
      if (breaks & BREAK_STORED_A_LATE) begin
        send_first_only(0, at + 4, t, words[319:0]);
      end else begin
        send_first_only(0, at, t, words[319:0]);
        if (!(breaks & BREAK_STORED_A)) send_second_only(0, at + 1, t, words[959:640]);
      end
      if (breaks & BREAK_STORED_B_LATE) begin
        send_first_only(1, at + 4, u, other[639:320]);
      end else begin
        send_first_only(1, at + 2, u, other[639:320]);
        if (!(breaks & BREAK_STORED_B)) send_second_only(1, at + 3, u, other[1279:960]);
      end
      send_first_only(0, at + 5, u, other[319:0]);
      send_second_only(0, at + 6, (breaks & BREAK_A) ? u ^ 32 : u, other[959:640]);
      send_first_only(1, at + 5, t, words[639:320]);
      if (!(breaks & BREAK_B)) send_second_only(1, at + 6, t, words[1279:960]);
      if (decoded == t) expect_decoded(t, words);
      else expect_replay(t);
      if (decoded == u) expect_decoded(u, other);
      else expect_replay(u);
      protocol_close(name, errors, status, '{t, u});
    endtask

    task test_protocol();
      longint    at;
      phy_line_t other;

      write_register(12'h008, 32'h7F);
      foreach (response_count[t]) response_count[t] = 0;

      // Duplicate half on A: the first copy is decoded
      at = aligned(10);
      protocol_words = fresh_words();
      other = fresh_words();
      schedule_half(0, at, 5, protocol_words[319:0], protocol_words[959:640]);
      schedule_half(0, at + 4, 5, other[319:0], other[959:640]);
      schedule_half(1, at + 8, 5, protocol_words[639:320], protocol_words[1279:960]);
      expect_decoded(5, protocol_words);
      protocol_close("duplicate on A", 1, 7'h08, '{5});

      // Duplicate half on B
      at = aligned(10);
      protocol_words = fresh_words();
      other = fresh_words();
      schedule_half(1, at, 21, protocol_words[639:320], protocol_words[1279:960]);
      schedule_half(1, at + 3, 21, other[639:320], other[1279:960]);
      schedule_half(0, at + 9, 21, protocol_words[319:0], protocol_words[959:640]);
      expect_decoded(21, protocol_words);
      protocol_close("duplicate on B", 1, 7'h08, '{21});

      // First cycle lost
      at = aligned(10);
      protocol_words = fresh_words();
      send_second_only(0, at, 6, protocol_words[959:640]);
      schedule_half(1, at + 4, 6, protocol_words[639:320], protocol_words[1279:960]);
      expect_replay(6);
      protocol_close("first cycle lost", 1, 7'h04, '{6});

      // Second cycle lost, valid low
      at = aligned(10);
      protocol_words = fresh_words();
      send_first_only(0, at, 7, protocol_words[319:0]);
      schedule_half(1, at + 4, 7, protocol_words[639:320], protocol_words[1279:960]);
      expect_replay(7);
      protocol_close("second cycle lost", 1, 7'h04, '{7});

      // Second cycle lost, a new half starts in its place
      at = aligned(10);
      protocol_words = fresh_words();
      other = fresh_words();
      send_first_only(0, at, 8, protocol_words[319:0]);
      schedule_half(0, at + 1, 9, other[319:0], other[959:640]);
      schedule_half(1, at + 6, 8, protocol_words[639:320], protocol_words[1279:960]);
      schedule_half(1, at + 8, 9, other[639:320], other[1279:960]);
      expect_replay(8);
      expect_decoded(9, other);
      protocol_close("second cycle replaced by a new half", 1, 7'h04, '{8, 9});

      // Tag changes between the two cycles
      at = aligned(10);
      protocol_words = fresh_words();
      send_first_only(0, at, 10, protocol_words[319:0]);
      send_second_only(0, at + 1, 11, protocol_words[959:640]);
      schedule_half(1, at + 5, 10, protocol_words[639:320], protocol_words[1279:960]);
      expect_replay(10);
      protocol_close("tag mismatch", 1, 7'h04, '{10});

      // Broken half on B, lost first cycle
      at = aligned(10);
      protocol_words = fresh_words();
      schedule_half(0, at, 22, protocol_words[319:0], protocol_words[959:640]);
      send_second_only(1, at + 5, 22, protocol_words[1279:960]);
      expect_replay(22);
      protocol_close("first cycle lost on B", 1, 7'h04, '{22});

      // Two lines complete in one cycle: channel A's line takes the read
      // port unless its stored half failed before, and the other line is
      // replayed, with ORDER only if both its halves are good
      completion_pair("completions in one cycle", 12, 13, 0, 13, 1, 7'h10);
      completion_pair("completions in one cycle, A broken", 40, 41, BREAK_A, -1, 2, 7'h14);
      completion_pair("completions in one cycle, B broken", 42, 43, BREAK_B, 43, 1, 7'h04);
      completion_pair("completions in one cycle, both broken", 44, 45, BREAK_A | BREAK_B, -1, 2, 7'h04);
      completion_pair("completions in one cycle, stored B failed", 46, 47, BREAK_STORED_B, 46, 1, 7'h04);
      completion_pair("completions in one cycle, stored B failed, A broken", 48, 49, BREAK_STORED_B | BREAK_A,
                      48, 2, 7'h04);
      completion_pair("completions in one cycle, stored B failed, B broken", 50, 51, BREAK_STORED_B | BREAK_B,
                      -1, 2, 7'h04);
      completion_pair("completions in one cycle, stored A failed", 52, 53, BREAK_STORED_A, 53, 1, 7'h04);
      completion_pair("completions in one cycle, stored B breaks then", 54, 55, BREAK_STORED_B_LATE, -1, 2, 7'h14);
      completion_pair("completions in one cycle, stored A breaks then", 56, 57, BREAK_STORED_A_LATE, 57, 1, 7'h04);

      // Completions one cycle apart: the later one is replayed
      at = aligned(10);
      protocol_words = fresh_words();
      other = fresh_words();
      schedule_half(0, at, 14, protocol_words[319:0], protocol_words[959:640]);
      schedule_half(1, at + 2, 15, other[639:320], other[1279:960]);
      schedule_half(1, at + 5, 14, protocol_words[639:320], protocol_words[1279:960]);
      schedule_half(0, at + 6, 15, other[319:0], other[959:640]);
      expect_decoded(14, protocol_words);
      expect_replay(15);
      protocol_close("completions one cycle apart", 1, 7'h10, '{14, 15});

      // Completions two cycles apart are both decoded
      at = aligned(10);
      protocol_words = fresh_words();
      other = fresh_words();
      schedule_half(0, at, 23, protocol_words[319:0], protocol_words[959:640]);
      schedule_half(1, at + 2, 24, other[639:320], other[1279:960]);
      schedule_half(1, at + 5, 23, protocol_words[639:320], protocol_words[1279:960]);
      schedule_half(0, at + 7, 24, other[319:0], other[959:640]);
      expect_decoded(23, protocol_words);
      expect_decoded(24, other);
      protocol_close("completions two cycles apart", 0, 7'h00, '{23, 24});

      // Two first-arriving halves of different tags in one cycle: B's tag is
      // replayed, with ORDER only if both halves are good
      first_arriving_pair("first-arriving halves of two tags in one cycle", 16, 17, 0, 16, 1, 7'h10);
      first_arriving_pair("first-arriving halves in one cycle, A broken", 34, 35, BREAK_A, -1, 1, 7'h04);
      first_arriving_pair("first-arriving halves in one cycle, B broken", 36, 37, BREAK_B, 36, 1, 7'h04);
      first_arriving_pair("first-arriving halves in one cycle, both broken", 38, 39, BREAK_A | BREAK_B, -1, 2, 7'h04);

      // Both halves in one cycle: bypass, decoded
      at = aligned(10);
      protocol_words = inject(fresh_words(), 1);
      schedule_line(18, protocol_words, at, at);
      expect_decoded(18, protocol_words);
      protocol_close("halves in one cycle", 0, 7'h01, '{18});

      // Both halves in one cycle, one of them broken
      at = aligned(10);
      protocol_words = fresh_words();
      schedule_half(0, at, 19, protocol_words[319:0], protocol_words[959:640]);
      send_first_only(1, at, 19, protocol_words[639:320]);
      expect_replay(19);
      protocol_close("halves in one cycle, B broken", 1, 7'h04, '{19});

      // Two replays requested in one cycle, from broken later halves on
      // both channels
      at = aligned(10);
      protocol_words = fresh_words();
      other = fresh_words();
      schedule_half(0, at, 25, protocol_words[319:0], protocol_words[959:640]);
      schedule_half(1, at + 2, 26, other[639:320], other[1279:960]);
      send_first_only(1, at + 6, 25, protocol_words[639:320]);
      send_second_only(0, at + 7, 26, other[959:640]);
      expect_replay(25);
      expect_replay(26);
      protocol_close("two broken later halves in one cycle", 2, 7'h04, '{25, 26});

      // Broken copy of a pending half: a framing error and a duplicate
      at = aligned(10);
      protocol_words = fresh_words();
      schedule_half(0, at, 20, protocol_words[319:0], protocol_words[959:640]);
      send_second_only(0, at + 4, 20, protocol_words[959:640]);
      schedule_half(1, at + 8, 20, protocol_words[639:320], protocol_words[1279:960]);
      expect_decoded(20, protocol_words);
      protocol_close("broken duplicate", 2, 7'h0C, '{20});

      // Every tag through each broken frame on both channels, first-arriving
      // halves of two tags in one cycle and duplicates. Cases are twelve
      // cycles apart, so each replay has left before the tag is used again.
      for (int t = 0; t < 64; t++) begin
        int        u;
        int        wrong;
        phy_line_t words;

        u     = (t + 1) % 64;
        wrong = t ^ (1 << (t % 6));
        at    = aligned(4);
        words = fresh_words();
        other = fresh_words();

        // Lost second cycle, lost first cycle, on A and on B
        send_first_only(0, at, t, words[319:0]);
        schedule_half(1, at + 3, t, words[639:320], words[1279:960]);
        send_second_only(1, at + 12, t, words[1279:960]);
        schedule_half(0, at + 14, t, words[319:0], words[959:640]);
        send_first_only(1, at + 24, t, words[639:320]);
        schedule_half(0, at + 27, t, words[319:0], words[959:640]);
        send_second_only(0, at + 36, t, words[959:640]);
        schedule_half(1, at + 38, t, words[639:320], words[1279:960]);

        // Tag changes between the two cycles
        send_first_only(0, at + 48, t, words[319:0]);
        send_second_only(0, at + 49, wrong, words[959:640]);
        schedule_half(1, at + 52, t, words[639:320], words[1279:960]);

        // Stored half breaks in the cycle its partner starts
        send_first_only(0, at + 60, t, words[319:0]);
        schedule_half(1, at + 61, t, words[639:320], words[1279:960]);
        send_first_only(1, at + 72, t, words[639:320]);
        schedule_half(0, at + 73, t, words[319:0], words[959:640]);

        // Halves start in one cycle and one breaks
        send_first_only(0, at + 84, t, words[319:0]);
        schedule_half(1, at + 84, t, words[639:320], words[1279:960]);
        send_first_only(1, at + 96, t, words[639:320]);
        schedule_half(0, at + 96, t, words[319:0], words[959:640]);
        repeat (9) expect_replay(t);

        // A stored half broken by a new half that completes a line, the two
        // tags differing in one bit
        schedule_half(1, at + 108, wrong, other[639:320], other[1279:960]);
        send_first_only(0, at + 112, t, words[319:0]);
        schedule_half(0, at + 113, wrong, other[319:0], other[959:640]);
        schedule_half(1, at + 118, t, words[639:320], words[1279:960]);
        expect_decoded(wrong, other);
        expect_replay(t);

        // First-arriving halves of t and u in one cycle
        schedule_half(0, at + 126, t, words[319:0], words[959:640]);
        schedule_half(1, at + 126, u, other[639:320], other[1279:960]);
        schedule_half(1, at + 130, t, words[639:320], words[1279:960]);
        schedule_half(0, at + 132, u, other[319:0], other[959:640]);
        expect_decoded(t, words);
        expect_replay(u);

        // Duplicates on B and on A
        schedule_half(1, at + 142, t, words[639:320], words[1279:960]);
        schedule_half(1, at + 145, t, other[639:320], other[1279:960]);
        schedule_half(0, at + 148, t, words[319:0], words[959:640]);
        expect_decoded(t, words);
        schedule_half(0, at + 154, t, words[319:0], words[959:640]);
        schedule_half(0, at + 157, t, other[319:0], other[959:640]);
        schedule_half(1, at + 160, t, words[639:320], words[1279:960]);
        expect_decoded(t, words);
        wait_until(at + 168);
      end
      wait_quiet();
      expect_register(12'h010, 13 * 64, "every tag, protocol count");
      expect_register(12'h004, 32'h1C, "every tag, status");
      write_register(12'h004, 32'h7F);
      write_register(12'h010, 0);

      // A tag used again at once, with no other line read in between
      begin
        host_line_t data;

        at = aligned(4);
        data = {random_beat(), random_beat()};
        protocol_words = niort_codec::encode_line(data);
        other = niort_codec::encode_line(~data);
        schedule_line(33, protocol_words, at, at + 3);
        schedule_line(33, other, at + 6, at + 9);
        expect_decoded(33, protocol_words);
        expect_decoded(33, other);
        wait_quiet();
      end

      // Good traffic after the violations
      at = aligned(10);
      for (int i = 0; i < 24; i++) begin
        phy_line_t words;

        words = fresh_words();
        schedule_line(30 + i, words, at + 2 * i, at + 2 * i + 3);
        expect_decoded(30 + i, words);
      end
      wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // test=stalls
    // ------------------------------------------------------------------------

    // Full load of lines with stall cycles at the given offsets from the start
    task stall_burst(string name, int lines, int stalls [], int replays_wanted, int skew = 1);
      longint start;
      int     replays_before;
      int     overflows_before;
      int     tags [$];

      replays_before   = replay_count;
      overflows_before = model.overflows;
      start = aligned(10);
      for (int i = 0; i < lines; i++) begin
        phy_line_t words;

        words = inject(fresh_words(), (i % 5 == 2) ? 1 : 0);
        schedule_line(i % 64, words, start + 2 * i, start + 2 * i + skew);
        schedule_write_line(start + 2 * i, {random_beat(), random_beat()}, 0);
      end
      foreach (stalls[i]) ready_low[start + stalls[i]] = 1;
      wait_quiet();
      wait_cycles(6);
      if (replays_wanted >= 0 && replay_count - replays_before != replays_wanted) begin
        bench_fail($sformatf("%s: %0d replay responses, expected %0d", name, replay_count - replays_before,
                             replays_wanted));
      end
      if (replay_count - replays_before != model.overflows - overflows_before) begin
        bench_fail($sformatf("%s: %0d replay responses for %0d overflows", name, replay_count - replays_before,
                             model.overflows - overflows_before));
      end
      expect_register(12'h010, replay_count - replays_before, {name, ", protocol count"});
      expect_register(12'h004, (replay_count != replays_before) ? 32'h21 : 32'h01, {name, ", status"});
      if (reg_seen.irq !== (replay_count != replays_before)) begin
        bench_fail($sformatf("%s: reg_irq %b with OVERFLOW enabled", name, reg_seen.irq));
      end
      write_register(12'h004, 32'h7F);
      write_register(12'h010, 0);
    endtask

    task test_stalls();
      write_register(12'h008, 32'h20);
      stall_burst("no stall", 40, '{}, 0);
      stall_burst("3 stall cycles", 60, '{40, 41, 42}, 0);
      stall_burst("3 stall cycles, other phase", 60, '{41, 42, 43}, 0);
      stall_burst("1 + 2 stall cycles", 60, '{30, 37, 38}, 0);
      stall_burst("3 stall cycles at skew 0", 60, '{36, 37, 38}, 0, 0);
      stall_burst("4 stall cycles", 60, '{40, 41, 42, 43}, 1);
      stall_burst("4 stall cycles, other phase", 60, '{41, 42, 43, 44}, 1);
      stall_burst("2 + 2 stall cycles", 60, '{30, 31, 50, 51}, 1);
      stall_burst("1 + 1 + 1 + 1 stall cycles", 60, '{30, 40, 50, 60}, 1);
      stall_burst("4 stall cycles at skew 63", 60, '{80, 81, 82, 83}, 1, 63);
      stall_burst("8 stall cycles", 60, '{40, 41, 42, 43, 44, 45, 46, 47}, -1);
      stall_burst("ready low for 30 cycles", 60, '{30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44,
                                                    45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 59}, -1);

      // The allowance counts from the last time the queue was empty
      begin
        longint start;

        start = aligned(10);
        for (int i = 0; i < 30; i++) begin
          schedule_line(i, fresh_words(), start + 2 * i, start + 2 * i + 1);
        end
        for (int i = 30; i < 60; i++) begin
          schedule_line(i, fresh_words(), start + 2 * i + 12, start + 2 * i + 13);
        end
        ready_low[start + 20] = 1;
        ready_low[start + 21] = 1;
        ready_low[start + 22] = 1;
        ready_low[start + 90] = 1;
        ready_low[start + 91] = 1;
        ready_low[start + 92] = 1;
        wait_quiet();
        if (model.overflows != 0 && replay_count == 0) bench_fail("stalls after an empty queue: overflow");
      end
    endtask

    // ------------------------------------------------------------------------
    // test=write
    // ------------------------------------------------------------------------

    task test_write();
      longint start;
      int     framing;

      write_register(12'h008, 32'h40);

      // Back-to-back lines
      start = cycle + 4;
      for (int i = 0; i < 24; i++) schedule_write_line(start + 2 * i, {random_beat(), random_beat()}, 0);
      wait_quiet();

      // Gaps between beats and between lines
      start = cycle + 4;
      for (int gap = 0; gap <= 7; gap++) begin
        for (int line_gap = 0; line_gap <= 3; line_gap++) begin
          schedule_write_line(start, {random_beat(), random_beat()}, gap);
          start += 2 + gap + line_gap;
        end
      end
      wait_quiet();
      expect_register(12'h010, 0, "write gaps, protocol count");

      // Framing errors of host_wr_last
      framing = 0;
      start = cycle + 4;
      schedule_beat(start, 0, random_beat());
      schedule_beat(start + 1, 0, random_beat());
      schedule_beat(start + 2, 1, random_beat());
      framing++;
      schedule_beat(start + 5, 1, random_beat());
      framing++;
      schedule_beat(start + 8, 0, random_beat());
      schedule_beat(start + 10, 0, random_beat());
      schedule_beat(start + 13, 1, random_beat());
      framing++;
      schedule_beat(start + 14, 1, random_beat());
      framing++;
      schedule_beat(start + 15, 1, random_beat());
      framing++;
      schedule_beat(start + 16, 0, random_beat());
      schedule_beat(start + 17, 1, random_beat());
      wait_quiet();
      expect_register(12'h010, framing, "write framing, protocol count");
      expect_register(12'h004, 32'h40, "write framing, status");
      if (reg_seen.irq !== 1'b1) bench_fail("write framing: reg_irq low with WRITE_FRAMING enabled");
      write_register(12'h004, 32'h7F);
      write_register(12'h010, 0);

      // Core reset at every cycle position around a line, with and without
      // a gap between the beats
      for (int gap = 0; gap <= 2; gap += 2) begin
        for (int offset = -3; offset <= 4 + gap; offset++) begin
          for (int length = 1; length <= 3; length += 2) begin
            start = cycle + 6;
            schedule_write_line(start, {random_beat(), random_beat()}, gap);
            schedule_write_line(start + 2 + gap, {random_beat(), random_beat()}, 0);
            schedule_core_reset(start + offset, length);
            wait_cycles(16);
          end
        end
      end
      wait_quiet();

      // Reads alongside
      start = cycle + 8;
      for (int i = 0; i < 40; i++) begin
        schedule_line(i, inject(fresh_words(), i % 3), start + 2 * i, start + 2 * i + 4);
        schedule_write_line(start + 2 * i, {random_beat(), random_beat()}, 0);
      end
      wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // test=resets
    // ------------------------------------------------------------------------

    task full_traffic(longint start, int lines, int first_tag, int skew);
      for (int i = 0; i < lines; i++) begin
        schedule_line((first_tag + i) % 64, inject(fresh_words(), (i % 4 == 1) ? 1 : 0),
                      start + 2 * i, start + 2 * i + skew);
        schedule_write_line(start + 2 * i, {random_beat(), random_beat()}, 0);
      end
    endtask

    task read_counts(output logic [31:0] values [27]);
      int index;

      index = 0;
      for (int a = 0; a <= 'h18; a += 4) read_register(a, values[index++]);
      for (int d = 0; d < 20; d++) read_register(12'h040 + 4 * d, values[index++]);
    endtask

    task test_resets();
      logic [31:0] saved [27];
      logic [31:0] after [27];
      longint      start;
      longint      reset_at;
      phy_line_t   words;
      phy_line_t   other;
      int          id_read;
      int          id_write;
      axi_result_t result;

      write_register(12'h008, 32'h7F);
      write_register(12'h008, 32'hFF);

      // Core reset alone with nothing in flight: registers kept
      full_traffic(cycle + 6, 40, 0, 2);
      wait_quiet();
      read_counts(saved);
      schedule_core_reset(cycle + 2, 5);
      wait_cycles(12);
      read_counts(after);
      foreach (saved[i]) begin
        if (after[i] !== saved[i]) begin
          bench_fail($sformatf("core reset alone changed register %0d: 0x%08h to 0x%08h", i, saved[i], after[i]));
        end
      end
      if (after[2] !== 32'hFF) bench_fail($sformatf("IRQ_ENABLE 0x%02h after a core reset alone, expected 0xFF", after[2]));

      // Core reset in mid-traffic with continuous PHY valid. The PHY keeps
      // returning halves through the reset, and channel B's half that starts
      // in the last reset cycle arrives as a lone second cycle after it.
      clear_responses();
      start = aligned(6);
      full_traffic(start, 40, 0, 1);
      reset_at = start + 41;
      schedule_core_reset(reset_at, 20);
      wait_until(reset_at + 22);
      clear_responses();
      wait_quiet();
      write_register(12'h010, 0);
      read_counts(after);
      for (int d = 0; d < 20; d++) begin
        if (after[7 + d] < saved[7 + d]) bench_fail($sformatf("core reset lost device count %0d", d));
      end

      // A half cut by the release: only its second cycle is seen, in the
      // first cycle after the release, where a new half starts on B and a
      // line on the write port
      start = aligned(8);
      schedule_core_reset(start, 4);
      words = fresh_words();
      other = fresh_words();
      send_first_only(0, start + 4, 40, words[319:0]);
      send_second_only(0, start + 5, 40, words[959:640]);
      schedule_half(1, start + 5, 41, other[639:320], other[1279:960]);
      schedule_half(0, start + 6, 41, other[319:0], other[959:640]);
      schedule_write_line(start + 5, {random_beat(), random_beat()}, 0);
      schedule_half(1, start + 9, 40, words[639:320], words[1279:960]);
      expect_decoded(41, other);
      expect_replay(40);
      wait_quiet();
      expect_register(12'h010, 1, "half cut by the core reset release, protocol count");

      // Transfers in the cycle the core reset is first sampled
      start = aligned(8);
      words = fresh_words();
      schedule_half(0, start - 4, 42, words[319:0], words[959:640]);
      schedule_half(1, start - 1, 42, words[639:320], words[1279:960]);
      schedule_beat(start - 1, 0, random_beat());
      schedule_beat(start, 1, random_beat());
      schedule_core_reset(start, 3);
      wait_cycles(20);
      if (response_count[42] != 0) bench_fail("line cut by the core reset was answered");
      wait_quiet();

      // Register reset alone in mid-traffic: reads and writes carry on
      clear_responses();
      write_register(12'h008, 32'h7F);
      write_register(12'h008, 32'hFF);
      start = aligned(6);
      full_traffic(start, 60, 0, 3);
      wait_until(start + 40);
      // AR, AW and W offered in the register cycle the reset is first sampled
      id_read  = axi_post(0, 12'h008, '0, 0, 0, 0, reg_cycle + 2);
      id_write = axi_post(1, 12'h008, 32'h15, 0, 0, 0, reg_cycle + 2);
      schedule_reg_reset(reg_cycle + 2, 4);
      axi_wait(id_read, result);
      axi_wait(id_write, result);
      // Transfers in the first cycle after the release
      id_write = axi_post(1, 12'h008, 32'h7F, 0, 0, 0, reg_cycle + 5);
      id_read  = axi_post(0, 12'h008, '0, 0, 0, 0, reg_cycle + 5);
      axi_wait(id_write, result);
      if (result.resp !== 2'b00) bench_fail("write in the first cycle after the register reset failed");
      axi_wait(id_read, result);
      if (result.resp !== 2'b00 || result.data !== 32'h00) begin
        bench_fail($sformatf("read in the first cycle after the register reset: 0x%08h resp %b", result.data,
                             result.resp));
      end
      wait_quiet();
      expect_register(12'h008, 32'h7F, "enable written after the register reset");

      // A verdict in each clk cycle around the release of a register reset:
      // only verdicts after the release are counted
      for (int offset = -5; offset <= 3; offset++) begin
        longint reset_at;
        longint verdict_at;

        wait_quiet();
        reset_at   = reg_cycle + 12;
        verdict_at = clk_cycle_of(reset_at + 3) + offset;
        schedule_reg_reset(reset_at, 2);
        corrected_line(verdict_at - 7, 44);
        wait_quiet();
        expect_register(12'h04C, offset >= 0, $sformatf("verdict %0d cycles from the register reset release", offset));
      end

      // Register reset with nothing in flight clears everything
      write_register(12'h008, 32'hFF);
      expect_register(12'h008, 32'hFF, "IRQ_ENABLE before the register reset");
      schedule_reg_reset(reg_cycle + 2, 3);
      wait_cycles(12);
      expect_register(12'h008, 0, "enable after register reset");
      expect_register(12'h004, 0, "status after register reset");
      expect_register(12'h010, 0, "protocol count after register reset");
      expect_register(12'h014, 0, "last corrected after register reset");
      expect_register(12'h018, 0, "last poisoned after register reset");
      for (int d = 0; d < 20; d++) expect_register(12'h040 + 4 * d, 0, "device count after register reset");

      // Short core resets in mid-traffic at several phases of the halves
      for (int length = 1; length <= 3; length++) begin
        for (int phase = 0; phase < 4; phase++) begin
          clear_responses();
          start = aligned(6);
          full_traffic(start, 24, 8 * phase, phase % 3);
          schedule_core_reset(start + 16 + phase, length);
          wait_until(start + 60);
          clear_responses();
          wait_quiet();
        end
      end

      // Core reset while the output register holds a beat: poisoned beat 0,
      // then poisoned beat 1, then a replay
      for (int held = 0; held < 3; held++) begin
        longint line_at;

        clear_responses();
        write_register(12'h010, 0);
        line_at = aligned(8);
        words = niort_codec::flip_device(niort_codec::flip_device(fresh_words(), 2, 64'h11), 15, 64'h22);
        if (held < 2) begin
          schedule_line(47, words, line_at, line_at);
          for (int i = 0; i < 4; i++) ready_low[line_at + 8 + held + i] = 1;
          schedule_core_reset(line_at + 9 + held, 3);
        end else begin
          send_second_only(0, line_at, 47, words[959:640]);
          schedule_half(1, line_at + 2, 47, words[639:320], words[1279:960]);
          // The replay leaves at the first free slot; hold it there
          for (int i = 0; i < 12; i++) ready_low[line_at + 4 + i] = 1;
          schedule_core_reset(line_at + 12, 3);
        end
        wait_cycles(30);
        clear_responses();
        wait_quiet();
      end

      // Both resets together in mid-traffic
      write_register(12'h008, 32'h7F);
      clear_responses();
      start = aligned(6);
      full_traffic(start, 30, 10, 2);
      schedule_core_reset(start + 20, 6);
      schedule_reg_reset(reg_cycle_of(start + 20), 3);
      wait_until(start + 100);
      clear_responses();
      wait_quiet();
      full_traffic(aligned(4), 30, 20, 0);
    endtask

    // ------------------------------------------------------------------------
    // test=axi
    // ------------------------------------------------------------------------

    // One corrected line of device 3 (kind 0) or one poisoned line (kind 1)
    // as a same-cycle pair starting at a register-aligned cycle
    function void corrected_line(longint at, int tag, int kind = 0);
      phy_line_t words;

      words = niort_codec::flip_device(fresh_words(), 3, 64'h0102_0408_1020_4080);
      if (kind == 1) words = niort_codec::flip_device(words, 16, 64'h0000_0000_0000_0001);
      schedule_line(tag, words, at, at);
    endfunction

    function logic [11:0] counter_address(int kind);
      return (kind == 0) ? 12'h04C : 12'h00C;
    endfunction

    // Clk edge, counted from the first PHY cycle of a line, at which its
    // verdict changes DEVICE_COUNT[3] or UNCORRECTABLE_COUNT. Reads are
    // issued so that, over three runs of the same line, one takes its data
    // at every register edge.
    task measure_landing(int kind, output longint landing);
      axi_result_t result;
      logic [31:0] data;
      longint      first_new;
      int          id_read;

      first_new = -1;
      for (int phase = 0; phase < 3; phase++) begin
        longint line_at;
        int     count_before;

        wait_quiet();
        read_register(counter_address(kind), data);
        count_before = data;
        line_at = aligned(10);
        corrected_line(line_at, phase, kind);
        for (int i = 0; i < 10; i++) begin
          id_read = axi_post(0, counter_address(kind), '0, 0, 0, 0, reg_cycle_of(line_at) + phase + 3 * i);
          axi_wait(id_read, result);
          // rvalid rose at the edge that opened the register cycle of the
          // handshake, and that edge took the data
          if (result.data != count_before && (first_new < 0 || 2 * result.done_reg_cycle - 1 - line_at < first_new)) begin
            first_new = 2 * result.done_reg_cycle - 1 - line_at;
          end
        end
      end
      landing = first_new - 2;
    endtask

    task test_axi();
      string       corrected_outcome;
      logic [31:0] data;
      logic [1:0]  resp;
      int          id_read;
      int          id_write;
      axi_result_t result;
      axi_result_t result_write;
      longint      at;
      longint      landing;

      logic [11:0] unmapped [] = '{12'h01C, 12'h020, 12'h03C, 12'h090, 12'h094, 12'h100, 12'h800, 12'hFFC,
                                   12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h041, 12'h08D, 12'h08F};

      // Every register after reset
      expect_register(12'h000, ID_VALUE, "ID");
      for (int a = 4; a <= 'h18; a += 4) expect_register(a, 0, "register after reset");
      for (int d = 0; d < 20; d++) expect_register(12'h040 + 4 * d, 0, "device count after reset");

      // Writable bits, read-only registers
      write_register(12'h008, 32'hFFFF_FFFF);
      expect_register(12'h008, 32'hFF, "IRQ_ENABLE width");
      write_register(12'h008, 32'h2A);
      expect_register(12'h008, 32'h2A, "IRQ_ENABLE");
      write_register(12'h000, 32'h1234_5678);
      write_register(12'h014, 32'hFFFF_FFFF);
      write_register(12'h018, 32'hFFFF_FFFF);
      expect_register(12'h000, ID_VALUE, "ID after write");
      expect_register(12'h014, 0, "LAST_CORRECTED after write");
      expect_register(12'h018, 0, "LAST_POISONED after write");

      // Unmapped and unaligned addresses
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], data, resp);
        if (resp !== 2'b10 || data !== 0) begin
          bench_fail($sformatf("read of 0x%03h: 0x%08h resp %b, expected SLVERR and 0", unmapped[i], data, resp));
        end
        axi_write(unmapped[i], 32'hFFFF_FFFF, resp);
        if (resp !== 2'b10) bench_fail($sformatf("write of 0x%03h: resp %b, expected SLVERR", unmapped[i], resp));
      end
      axi_write(12'h009, 32'h0, resp);
      axi_write(12'h00A, 32'h0, resp);
      expect_register(12'h008, 32'h2A, "IRQ_ENABLE after unaligned writes");

      // AW and W in either order, and late bready and rready
      for (int aw_wait = 0; aw_wait <= 3; aw_wait++) begin
        for (int w_wait = 0; w_wait <= 3; w_wait++) begin
          axi_write(12'h008, aw_wait * 4 + w_wait, resp, aw_wait, w_wait, (aw_wait + w_wait) % 3);
          axi_read(12'h008, data, resp, w_wait, aw_wait);
          if (data !== aw_wait * 4 + w_wait) bench_fail($sformatf("AW after %0d, W after %0d: read 0x%02h",
                                                                  aw_wait, w_wait, data));
        end
      end

      // Back-to-back writes and reads, both channels busy together
      for (int i = 0; i < 12; i++) begin
        void'(axi_post(1, 12'h008, i, 0, 0, i % 2));
        void'(axi_post(0, (i % 2) ? 12'h008 : 12'h000, '0, 0, 0, i % 3));
      end
      wait_quiet();

      // Read and write of one register at one edge: the read returns the old
      // value
      write_register(12'h008, 32'h11);
      wait_cycles(4);
      at = reg_cycle + 3;
      id_write = axi_post(1, 12'h008, 32'h22, 0, 0, 0, at);
      id_read  = axi_post(0, 12'h008, '0, 0, 0, 0, at);
      axi_wait(id_read, result);
      axi_wait(id_write, result_write);
      if (result.data !== 32'h11) bench_fail($sformatf("read at the write's edge returned 0x%02h, expected 0x11", result.data));
      expect_register(12'h008, 32'h22, "IRQ_ENABLE after the same-edge write");
      // The same with the read one cycle later sees the new value
      at = reg_cycle + 3;
      id_write = axi_post(1, 12'h008, 32'h33, 0, 0, 0, at);
      id_read  = axi_post(0, 12'h008, '0, 0, 0, 0, at + 1);
      axi_wait(id_read, result);
      axi_wait(id_write, result_write);
      if (result.data !== 32'h33) bench_fail($sformatf("read after the write's edge returned 0x%02h, expected 0x33", result.data));

      write_register(12'h008, 32'h01);
      measure_landing(0, landing);

      // Clear against increment at one edge, one edge before and one after
      for (int shift = -2; shift <= 2; shift += 2) begin
        longint line_at;

        wait_quiet();
        line_at = aligned(10);
        corrected_line(line_at, 10);
        // AW and W accepted at the register edge before the effect edge
        void'(axi_post(1, 12'h04C, 0, 0, 0, 0, reg_cycle_of(line_at + landing + shift - 4)));
        wait_quiet();
        expect_register(12'h04C, (shift <= 0) ? 1 : 0, $sformatf("clear %0d cycles from the increment", shift));
      end

      // STATUS write-one-to-clear against a set at one edge
      for (int shift = -2; shift <= 2; shift += 2) begin
        longint line_at;

        wait_quiet();
        write_register(12'h004, 32'h7F);
        line_at = aligned(10);
        corrected_line(line_at, 11);
        void'(axi_post(1, 12'h004, 32'h01, 0, 0, 0, reg_cycle_of(line_at + landing + shift - 4)));
        wait_quiet();
        expect_register(12'h004, (shift <= 0) ? 1 : 0, $sformatf("W1C %0d cycles from the set", shift));
        wait_cycles(4);
        if (reg_seen.irq !== (shift <= 0)) bench_fail($sformatf("W1C %0d cycles from the set: reg_irq %b", shift, reg_seen.irq));
      end

      corrected_outcome = "";

      // Core reset against a verdict in flight: a reset that acts at or
      // after the landing edge keeps the count, one that acts before the
      // verdict is collected loses it, and the outcome moves once at most
      // as the reset moves later.
      for (int kind = 0; kind < 2; kind++) begin
        int    previous;
        string outcome;

        previous = 0;
        outcome  = "";
        for (int shift = -7; shift <= 1; shift++) begin
          longint line_at;
          int     count_before;
          int     delta;

          measure_landing(kind, landing);
          wait_quiet();
          read_register(counter_address(kind), data);
          count_before = data;
          line_at = aligned(10);
          corrected_line(line_at, 12, kind);
          schedule_core_reset(line_at + landing + shift - 2, 4);
          wait_cycles(40);
          clear_responses();
          wait_quiet();
          read_register(counter_address(kind), data);
          delta = data - count_before;
          if ((shift >= 0 && delta != 1) || (landing + shift <= 8 && delta != 0) || delta < previous
              || delta > 1) begin
            bench_fail($sformatf("core reset %0d cycles from the landing edge: count moved by %0d", shift, delta));
          end
          previous = delta;
          outcome  = {outcome, $sformatf(" %0d", delta)};
        end
        $display("BENCH NOTE core reset from 7 edges before to 1 after the landing edge, %s counts:%s",
                 kind ? "poisoned" : "corrected", outcome);
        // Both kinds of verdict travel through the same transfer window
        if (kind == 1 && outcome != corrected_outcome) begin
          bench_fail($sformatf("core reset loses poisoned verdicts (%s) unlike corrected ones (%s)", outcome,
                               corrected_outcome));
        end
        corrected_outcome = outcome;
      end

      // PROTOCOL_COUNT to saturation: channel A and B repeat the second cycle
      // of a pending half every cycle (a framing error and a duplicate each)
      // and the host write port repeats a lone beat 1.
      write_register(12'h004, 32'h7F);
      write_register(12'h010, 0);
      write_register(12'h008, 32'h7F);
      at = cycle + 4;
      for (int i = 0; i < 13200; i++) begin
        send_second_only(0, at + i, 50, '0);
        if (i > 0) send_second_only(1, at + i, 51, '1);
        schedule_beat(at + i, 1, '0);
        if (i % 500 == 499) wait_until(at + i - 200);
      end
      wait_until(at + 13150);
      read_register(12'h010, data);
      if (data !== 32'hFFFF) bench_fail($sformatf("protocol count 0x%04h after 65,999 errors, expected 0xFFFF", data));
      wait_until(at + 13210);
      read_register(12'h010, data);
      if (data !== 32'hFFFF) bench_fail($sformatf("protocol count 0x%04h past saturation, expected 0xFFFF", data));
      expect_register(12'h004, 32'hCC, "status after the error storm");
      // Give tags 50 and 51 their partners
      schedule_half(1, cycle + 4, 50, '0, '0);
      schedule_half(0, cycle + 4, 51, '0, '0);
      expect_replay(50);
      expect_replay(51);
      wait_quiet();

      // Driver of release 1.1: ones in the upper bits of IRQ_ENABLE and a
      // status clear of bits 6:0 leave reg_irq high on SATURATED
      write_register(12'h008, 32'hFFFF_FFFF);
      write_register(12'h004, 32'h7F);
      expect_register(12'h004, 32'h80, "SATURATED after a status clear with 0x7F");
      expect_register(12'h008, 32'hFF, "IRQ_ENABLE written as all ones");
      wait_cycles(4);
      if (reg_seen.irq !== 1'b1) bench_fail($sformatf("SATURATED with IRQ_ENABLE all ones: reg_irq %b", reg_seen.irq));

      // reg_irq without and with IRQ_ENABLE bit 7
      write_register(12'h008, 32'h7F);
      wait_cycles(4);
      if (reg_seen.irq !== 1'b0) bench_fail($sformatf("SATURATED with IRQ_ENABLE 0x7F: reg_irq %b", reg_seen.irq));
      write_register(12'h008, 32'h80);
      expect_register(12'h008, 32'h80, "IRQ_ENABLE bit 7 alone");
      wait_cycles(4);
      if (reg_seen.irq !== 1'b1) bench_fail($sformatf("SATURATED with IRQ_ENABLE 0x80: reg_irq %b", reg_seen.irq));

      // SATURATED held by writes of 0, cleared by a write of 1
      write_register(12'h004, 32'h0);
      write_register(12'h004, 32'hFFFF_FF7F);
      expect_register(12'h004, 32'h80, "SATURATED after writes with bit 7 at 0");
      write_register(12'h004, 32'h80);
      expect_register(12'h004, 32'h00, "SATURATED after a write of 1");
      wait_cycles(4);
      if (reg_seen.irq !== 1'b0) bench_fail($sformatf("SATURATED cleared: reg_irq %b", reg_seen.irq));

      // One more error into the saturated count sets it again
      schedule_beat(cycle + 4, 1, '0);
      wait_quiet();
      expect_register(12'h010, 32'hFFFF, "one error past saturation, protocol count");
      expect_register(12'h004, 32'hC0, "one error past saturation, status");
      wait_cycles(4);
      if (reg_seen.irq !== 1'b1) bench_fail($sformatf("SATURATED set again: reg_irq %b", reg_seen.irq));
      write_register(12'h004, 32'hFF);
      write_register(12'h008, 32'h7F);

      write_register(12'h010, 0);
      expect_register(12'h010, 0, "protocol count after clear");
    endtask

    // ------------------------------------------------------------------------
    // test=counters
    // ------------------------------------------------------------------------

    // Every device counter past 512 and the uncorrectable counter past 1024,
    // at full load, then each counter cleared alone
    task test_counters();
      longint      start;
      phy_line_t   device_words [20];
      phy_line_t   poisoned_words;
      int          lines;
      logic [31:0] data;

      write_register(12'h008, 32'h03);
      for (int d = 0; d < 20; d++) begin
        device_words[d] = niort_codec::flip_device(fresh_words(), d, random64() | 64'h0101_0101_0101_0101);
      end
      poisoned_words = niort_codec::flip_device(niort_codec::flip_device(fresh_words(), 5, 64'hFF), 6, 64'hFF00);

      lines = 20 * 520 + 1030;
      start = cycle + 8;
      for (int i = 0; i < lines; i++) begin
        phy_line_t words;

        words = (i < 20 * 520) ? device_words[i % 20] : poisoned_words;
        schedule_line(i % 64, words, start + 2 * i, start + 2 * i + 1);
        if (i % 64 == 63) wait_until(start + 2 * (i - 32));
      end
      wait_quiet();
      for (int d = 0; d < 20; d++) expect_register(12'h040 + 4 * d, 520, "device count");
      expect_register(12'h00C, 1030, "uncorrectable count");

      for (int d = 0; d < 20; d++) begin
        write_register(12'h040 + 4 * d, 0);
        read_register(12'h040 + 4 * ((d + 1) % 20), data);
        read_register(12'h00C, data);
      end
      write_register(12'h00C, 0);
      for (int d = 0; d < 20; d++) expect_register(12'h040 + 4 * d, 0, "device count after clear");
    endtask

    // ------------------------------------------------------------------------
    // test=saturate
    // ------------------------------------------------------------------------

    int        saturate_device;
    int        saturate_lines;
    phy_line_t corrected_pool [32];
    phy_line_t poisoned_pool [32];

    // Lines of the two pools in turn, corrected first, one every two cycles
    // with channel B skew cycles behind channel A. The counters are read
    // over AXI4-Lite during the stream and the model bounds each value.
    task saturate_pairs(int pairs, int skew);
      longint start;

      start = (busy_until_a > busy_until_b) ? busy_until_a : busy_until_b;
      if (start < cycle) start = cycle;
      start += 4;
      for (int i = 0; i < 2 * pairs; i++) begin
        phy_line_t words;
        longint    at;

        words = (i % 2 == 0) ? corrected_pool[(i / 2) % 32] : poisoned_pool[(i / 2) % 32];
        at    = start + 2 * i;
        schedule_line(saturate_lines % 64, words, (skew < 0) ? at - skew : at, (skew > 0) ? at + skew : at);
        saturate_lines++;
        if (i % 2048 == 100) begin
          void'(axi_post(0, 12'h040 + 4 * saturate_device, '0));
          void'(axi_post(0, 12'h00C, '0));
        end
        if (i % 64 == 63) wait_until(start + 2 * (i - 32));
      end
    endtask

    // Counters, status and interrupt once the lines have landed
    task saturate_close(string name, int device_count, int uncorrectable_count, logic [6:0] status);
      wait_quiet();
      expect_register(12'h040 + 4 * saturate_device, device_count, {name, ", device count"});
      expect_register(12'h00C, uncorrectable_count, {name, ", uncorrectable count"});
      expect_register(12'h004, status, {name, ", status"});
      if (reg_seen.irq !== (status != 0)) bench_fail($sformatf("%s: reg_irq %b, status 0x%02h", name, reg_seen.irq, status));
    endtask

    // The same with SATURATED in status and reg_irq from both registers
    task saturated_close(string name, int device_count, int uncorrectable_count, logic [7:0] status,
                         logic [7:0] enable);
      wait_quiet();
      expect_register(12'h040 + 4 * saturate_device, device_count, {name, ", device count"});
      expect_register(12'h00C, uncorrectable_count, {name, ", uncorrectable count"});
      expect_register(12'h004, status, {name, ", status"});
      if (reg_seen.irq !== |(status & enable)) begin
        bench_fail($sformatf("%s: reg_irq %b, status 0x%02h, enable 0x%02h", name, reg_seen.irq, status, enable));
      end
    endtask

    // One line after the stream, both halves in one cycle
    function void saturate_line(phy_line_t words);
      longint start;

      start = (busy_until_a > busy_until_b) ? busy_until_a : busy_until_b;
      if (start < cycle) start = cycle;
      schedule_line(saturate_lines % 64, words, start + 4, start + 4);
      saturate_lines++;
    endfunction

    // One device counter and the uncorrectable counter to 0xFFFF and past
    // it at full load, then each cleared alone and counting again
    task test_saturate();
      host_line_t  data;
      bit          corrected;
      bit          poisoned;
      int          device;
      int          done;
      int          skews [] = '{1, 0, -1, 2, -3, 5, -17, 40};
      logic [31:0] count;
      longint      at;
      longint      start;
      longint      line_at;
      longint      landing;

      saturate_device = 11;
      saturate_lines  = 0;

      // Corrected lines hit some or all codewords, poisoned lines two devices
      for (int i = 0; i < 32; i++) begin
        logic [63:0] pattern;
        int          first_device;
        int          second_device;

        pattern = random64();
        if (i % 2 == 1) begin
          for (int k = 0; k < 8; k++) if (chance(60)) pattern[8 * k +: 8] = 8'h00;
        end
        if (pattern == 0) pattern[15:8] = 8'hA5;
        corrected_pool[i] = niort_codec::flip_device(fresh_words(), saturate_device, pattern);
        first_device  = (i % 4 == 0) ? saturate_device : random_range(0, 19);
        second_device = (first_device + random_range(1, 19)) % 20;
        poisoned_pool[i] = niort_codec::flip_device(niort_codec::flip_device(fresh_words(), first_device,
                                                    random64() | 64'h1), second_device, random64() | 64'h1);

        niort_codec::decode_line(corrected_pool[i], data, corrected, poisoned, device);
        if (!corrected || device != saturate_device) bench_fail($sformatf("bench: pool line %0d is not corrected", i));
        niort_codec::decode_line(poisoned_pool[i], data, corrected, poisoned, device);
        if (!poisoned) bench_fail($sformatf("bench: pool line %0d is not poisoned", i));
      end

      write_register(12'h008, 32'h03);

      // One event short of the maximum, a skew per block
      done = 0;
      foreach (skews[i]) begin
        int pairs;

        pairs = (i < skews.size() - 1) ? 8192 : 'hFFFE - done;
        saturate_pairs(pairs, skews[i]);
        done += pairs;
        saturate_close($sformatf("%0d lines of each kind", done), done, done, 7'h03);
      end
      expect_register(12'h010, 0, "below the maximum, protocol count");

      // The last event to the maximum, with status cleared before it
      write_register(12'h004, 32'h03);
      saturate_close("status cleared", 'hFFFE, 'hFFFE, 7'h00);
      saturate_pairs(1, 1);
      saturate_close("at the maximum", 'hFFFF, 'hFFFF, 7'h03);

      // One line into each count at 0xFFFF sets SATURATED
      write_register(12'h004, 32'h03);
      write_register(12'h008, 32'h80);
      saturate_line(corrected_pool[5]);
      saturated_close("one corrected line past the maximum", 'hFFFF, 'hFFFF, 8'h81, 8'h80);
      write_register(12'h004, 32'h01);
      saturated_close("bit 0 cleared after saturation", 'hFFFF, 'hFFFF, 8'h80, 8'h80);
      write_register(12'h008, 32'h03);
      saturated_close("IRQ_ENABLE bit 7 clear", 'hFFFF, 'hFFFF, 8'h80, 8'h03);
      write_register(12'h008, 32'h83);
      write_register(12'h004, 32'h80);
      saturated_close("SATURATED cleared", 'hFFFF, 'hFFFF, 8'h00, 8'h83);
      saturate_line(poisoned_pool[6]);
      saturated_close("one poisoned line past the maximum", 'hFFFF, 'hFFFF, 8'h82, 8'h83);

      // Further events: the counters hold, status and log still follow
      write_register(12'h004, 32'h03);
      saturate_pairs(64, 3);
      saturated_close("64 lines of each kind past the maximum", 'hFFFF, 'hFFFF, 8'h83, 8'h83);
      expect_register(12'h014, {1'b1, 18'd0, 5'(saturate_device), 2'd0, 6'((saturate_lines - 2) % 64)},
                      "past the maximum, last corrected");
      expect_register(12'h018, {1'b1, 25'd0, 6'((saturate_lines - 1) % 64)}, "past the maximum, last poisoned");
      expect_register(12'h010, 0, "past the maximum, protocol count");
      for (int d = 0; d < 20; d++) begin
        if (d != saturate_device) expect_register(12'h040 + 4 * d, 0, "past the maximum, other device count");
      end

      // Landing edge of a same-cycle line, for the collisions below
      measure_landing(0, landing);
      write_register(12'h04C, 0);

      // Write of 1 to SATURATED one edge before, at and one edge after a
      // poisoned line steps UNCORRECTABLE_COUNT past 0xFFFF
      for (int shift = -2; shift <= 2; shift += 2) begin
        wait_quiet();
        line_at = aligned(10);
        corrected_line(line_at, 20, 1);
        void'(axi_post(1, 12'h004, 32'h80, 0, 0, 0, reg_cycle_of(line_at + landing + shift - 4)));
        wait_quiet();
        expect_register(12'h00C, 'hFFFF, $sformatf("W1C of SATURATED %0d cycles from its set, uncorrectable count",
                                                    shift));
        expect_register(12'h004, (shift <= 0) ? 32'h83 : 32'h03, $sformatf("W1C of SATURATED %0d cycles from its set",
                                                                         shift));
      end

      // DEVICE_COUNT at 0xFFFF cleared at the edge of its step ends at 1
      // and leaves SATURATED clear
      wait_quiet();
      line_at = aligned(10);
      schedule_line(21, corrected_pool[7], line_at, line_at);
      void'(axi_post(1, 12'h040 + 4 * saturate_device, 0, 0, 0, 0, reg_cycle_of(line_at + landing - 4)));
      wait_quiet();
      expect_register(12'h040 + 4 * saturate_device, 1, "count at 0xFFFF cleared at the edge of its step");
      expect_register(12'h004, 32'h03, "count at 0xFFFF cleared at the edge of its step, status");

      // Each counter cleared alone by a write of any data, then counting
      write_register(12'h040 + 4 * saturate_device, 32'hFFFF_FFFF);
      write_register(12'h004, 32'h03);
      saturate_close("device count cleared", 0, 'hFFFF, 7'h00);
      saturate_pairs(3, 1);
      wait_quiet();
      expect_register(12'h004, 32'h83, "3 lines into the saturated uncorrectable count, status");
      write_register(12'h004, 32'h80);
      saturate_close("device count cleared, 3 lines of each kind", 3, 'hFFFF, 7'h03);
      write_register(12'h00C, 32'h0000_FFFF);
      saturate_close("uncorrectable count cleared", 3, 0, 7'h03);
      saturate_pairs(5, 0);
      saturate_close("both cleared, 5 more lines of each kind", 8, 5, 7'h03);

      // PROTOCOL_COUNT to 0xFFFD with the error storm of test=axi and lone
      // write beats
      write_register(12'h004, 32'hFF);
      at = cycle + 4;
      for (int i = 0; i < 13100; i++) begin
        send_second_only(0, at + i, 50, '0);
        if (i > 0) send_second_only(1, at + i, 51, '1);
        schedule_beat(at + i, 1, '0);
        if (i % 500 == 499) wait_until(at + i - 200);
      end
      schedule_half(1, at + 13104, 50, '0, '0);
      schedule_half(0, at + 13104, 51, '0, '0);
      expect_replay(50);
      expect_replay(51);
      wait_quiet();
      read_register(12'h010, count);
      if (count > 'hFFFD) bench_fail($sformatf("bench: storm took the protocol count to 0x%04h", count));
      at = cycle + 4;
      for (int i = count; i < 'hFFFD; i++) schedule_beat(at + 4 * (i - count), 1, '0);
      wait_quiet();
      expect_register(12'h010, 'hFFFD, "protocol count below the maximum");
      expect_register(12'h004, 32'h4C, "protocol count below the maximum, status");

      // Three errors in one cycle: a single step from 0xFFFD past 0xFFFF
      at = cycle + 4;
      send_second_only(0, at, 52, '0);
      send_second_only(1, at, 53, '1);
      schedule_beat(at, 1, '0);
      schedule_half(1, at + 4, 52, '0, '0);
      schedule_half(0, at + 4, 53, '0, '0);
      expect_replay(52);
      expect_replay(53);
      wait_quiet();
      expect_register(12'h010, 'hFFFF, "three errors from 0xFFFD, protocol count");
      expect_register(12'h004, 32'hCC, "three errors from 0xFFFD, status");

      // Core reset alone in mid-traffic keeps SATURATED and IRQ_ENABLE bit 7.
      // PROTOCOL_COUNT is cleared first, so the errors of the cut halves
      // cannot set SATURATED again.
      write_register(12'h010, 0);
      clear_responses();
      start = aligned(6);
      full_traffic(start, 24, 0, 1);
      schedule_core_reset(start + 17, 4);
      wait_until(start + 60);
      clear_responses();
      wait_quiet();
      write_register(12'h004, 32'h7F);
      expect_register(12'h004, 32'h80, "SATURATED after a core reset alone");
      expect_register(12'h008, 32'h83, "IRQ_ENABLE after a core reset alone");
      wait_cycles(4);
      if (reg_seen.irq !== 1'b1) bench_fail($sformatf("SATURATED after a core reset alone: reg_irq %b", reg_seen.irq));

      // Register reset alone in mid-traffic clears both
      clear_responses();
      start = aligned(6);
      full_traffic(start, 24, 24, 2);
      wait_until(start + 16);
      schedule_reg_reset(reg_cycle + 2, 3);
      wait_until(start + 60);
      wait_quiet();
      read_register(12'h004, count);
      if (count[7] !== 1'b0) bench_fail($sformatf("SATURATED after a register reset: status 0x%02h", count));
      expect_register(12'h008, 0, "IRQ_ENABLE after a register reset");
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    function new(real period);
      niort_codec::codec_init();
      model            = new();
      period_ns        = period;
      cycle            = 0;
      reg_cycle        = 0;
      bench_errors     = 0;
      next_id          = 0;
      write_busy       = 0;
      read_busy        = 0;
      stall_percent    = 0;
      violation_percent = 0;
      idle_noise       = 0;
      busy_until_a     = 0;
      busy_until_b     = 0;
      busy_until_write = 0;
      burst_open       = 0;
      burst_count      = 0;
      replay_count     = 0;
      decoded_count    = 0;
      next_tag         = 0;
      latency_a        = 2;
      latency_b        = 2;
      latency_max      = 0;
      latency_min      = 1000;
      hold_a           = '0;
      hold_b           = '0;
      hold_write       = '0;
      core_in          = '0;
      reg_in           = '0;
      foreach (response_count[t]) response_count[t] = 0;
      foreach (tag_used[t]) tag_used[t] = 0;
      clear_responses();

      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      void'(random64());

      watchdog_cycles = 40000;
      case (test_name)
        "workload": watchdog_cycles = 16000;
        "axi":      watchdog_cycles = 30000;
        "saturate": watchdog_cycles = 300000;
        "random":   watchdog_cycles = 30000;
        default: ;
      endcase

      schedule_core_reset(1, 8);
      schedule_reg_reset(1, 4);
    endfunction

    task run();
      wait_until(12);
      idle_noise = (test_name != "workload");

      case (test_name)
        "workload": test_workload();
        "random":   test_random();
        "errors":   test_errors();
        "protocol": test_protocol();
        "stalls":   test_stalls();
        "write":    test_write();
        "resets":   test_resets();
        "axi":      test_axi();
        "counters": test_counters();
        "saturate": test_saturate();
        default: begin
          bench_fail($sformatf("unknown test %s", test_name));
        end
      endcase
      finish_test();
    endtask

  endclass

endpackage
