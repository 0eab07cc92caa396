// ----------------------------------------------------------------------------
// niort_predict_tb_pkg.sv: cycle model and checker of the ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package niort_predict_tb_pkg;

  import niort_codec_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Port records
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic         valid;
    logic         first;
    logic [5:0]   tag;
    logic [319:0] data;
  } phy_read_t;

  typedef struct packed {
    logic         valid;
    logic         first;
    logic [319:0] data;
  } phy_write_t;

  typedef struct packed {
    logic         valid;
    logic [511:0] data;
    logic [5:0]   tag;
    logic         last;
    logic         poison;
    logic         replay;
  } host_beat_t;

  typedef struct packed {
    logic         rst_n;
    phy_read_t    phy_a;
    phy_read_t    phy_b;
    logic         rd_ready;
    logic         wr_valid;
    logic         wr_last;
    logic [511:0] wr_data;
  } core_inputs_t;

  typedef struct packed {
    phy_write_t phy_a;
    phy_write_t phy_b;
    host_beat_t rd;
    logic       wr_ready;
  } core_outputs_t;

  typedef struct packed {
    logic        rst_n;
    logic        awvalid;
    logic [11:0] awaddr;
    logic        wvalid;
    logic [31:0] wdata;
    logic        bready;
    logic        arvalid;
    logic [11:0] araddr;
    logic        rready;
  } reg_inputs_t;

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        irq;
  } reg_outputs_t;

  // --------------------------------------------------------------------------
  // Model records
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic         exists;
    logic         good;
    logic         started;
    logic [5:0]   tag;
    logic [639:0] data;
  } half_event_t;

  typedef struct {
    longint     c0;
    int         tag;
    host_line_t data;
    bit         corrected;
    bit         poisoned;
    int         device;
    bit         admitted;
  } line_t;

  typedef struct {
    longint     ts;
    longint     order;
    bit         maybe;
    int         counter;
    int         status_bit;
    int         log_kind;
    logic [31:0] log_value;
  } reg_event_t;

  typedef struct {
    longint      order;
    logic [31:0] value;
  } log_candidate_t;

  typedef struct {
    bit          valid;
    logic [11:0] address;
    logic [1:0]  resp;
    bit          exact;
    logic [31:0] value;
    int          counter;
    int          low;
    int          high;
    logic [6:0]  must;
    logic [6:0]  may;
    bit          saturated_must;
    bit          saturated_may;
    int          log_kind;
    logic [31:0] candidates [$];
    bit          quiet;
    longint      marker;
  } read_expect_t;

  localparam int STATUS_CORRECTED     = 0;
  localparam int STATUS_POISONED      = 1;
  localparam int STATUS_FRAMING       = 2;
  localparam int STATUS_DUPLICATE     = 3;
  localparam int STATUS_ORDER         = 4;
  localparam int STATUS_OVERFLOW      = 5;
  localparam int STATUS_WRITE_FRAMING = 6;

  localparam int COUNTER_UNCORRECTABLE = 20;
  localparam int COUNTER_PROTOCOL      = 21;

  localparam int LOG_CORRECTED = 1;
  localparam int LOG_POISONED  = 2;

  localparam logic [31:0] ID_VALUE = 32'h4E45_0002;

  // --------------------------------------------------------------------------
  // Predictor
  // --------------------------------------------------------------------------

  class niort_predictor;

    // Cycles from an event at the ports until it is surely in the registers
    int landing_cycles = 20;
    // Cycles from an event until it has surely left the transfer registers
    int reset_landing_cycles = 10;
    // Cycles from a replay cause until the tag is surely in the replay list
    int replay_cycles = 8;
    // Free replay slots tolerated before an owed replay must have left
    int replay_patience = 12;

    int     errors;
    int     error_limit = 30;
    longint cycle;
    longint reg_cycle;

    // Core reset register, value in the current cycle
    bit core_reset;

    // Ingress
    bit           open [2];
    logic [5:0]   open_tag [2];
    logic [319:0] open_data [2];

    // Tag table
    bit           pending [64];
    bit           owner [64];
    bit           failed [64];
    longint       failed_cycle [64];
    logic [639:0] stored [64];
    longint       last_decoded;

    // Lines in the codec pipeline
    line_t pipe [$];

    // Return path
    host_beat_t out;
    host_beat_t queue [$];
    bit         replay_slot;
    bit         owed [64];
    longint     owed_since [64];
    int         idle_slots;

    // Write path
    bit           held;
    logic [511:0] held_data;
    phy_write_t   write_now [2];
    bit           group0_now;
    logic [639:0] group1_next;
    bit           write_known;

    // Expected core outputs of the coming cycle
    core_outputs_t expect_core;

    // Overflowed lines, read by the tests
    int overflows;

    // Register file, with bounds for what may still be landing
    bit             reg_reset;
    longint         reg_release;
    int             count_low [22];
    int             count_high [22];
    logic [6:0]     status_must;
    logic [6:0]     status_may;
    logic [6:0]     enable;
    bit             saturated_must;
    bit             saturated_may;
    bit             saturated_enable;
    longint         saturated_clear_order;
    log_candidate_t corrected_log [$];
    log_candidate_t poisoned_log [$];
    reg_event_t     events [$];
    longint         event_order;
    longint         change_marker;
    bit             irq_must;
    bit             irq_may;

    // AXI slave state
    bit          aw_held;
    logic [11:0] aw_address;
    bit          w_held;
    logic [31:0] w_data;
    bit          b_valid;
    logic [1:0]  b_resp;
    bit          ar_held;
    logic [11:0] ar_address;
    read_expect_t read_expect;

    function new();
      errors        = 0;
      cycle         = 1;
      reg_cycle     = 1;
      expect_core   = '0;
      core_reset    = 1;
      reg_reset     = 1;
      reg_release   = 0;
      event_order   = 0;
      saturated_clear_order = 0;
      change_marker = 0;
      overflows     = 0;
      clear_core();
      write_known = 0;
      clear_registers();
      events.delete();
      clear_axi();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    function void clear_core();
      foreach (open[c]) open[c] = 0;
      foreach (pending[t]) begin
        pending[t]      = 0;
        owner[t]        = 0;
        failed[t]       = 0;
        failed_cycle[t] = 0;
        owed[t]         = 0;
      end
      last_decoded = -100;
      pipe.delete();
      out         = '0;
      queue.delete();
      replay_slot = 0;
      idle_slots  = 0;
      held        = 0;
    endfunction

    function bit idle();
      bit any_owed;

      any_owed = 0;
      foreach (owed[t]) any_owed |= owed[t];
      return pipe.size() == 0 && queue.size() == 0 && !out.valid && !any_owed
             && !held && !group0_now && !open[0] && !open[1];
    endfunction

    function void owe_replay(int tag);
      if (!owed[tag]) begin
        owed[tag]       = 1;
        owed_since[tag] = cycle;
      end
    endfunction

    function void protocol_error(int status_bit, bit maybe = 0);
      add_event(COUNTER_PROTOCOL, status_bit, 0, '0, maybe);
    endfunction

    function void verdict_event(line_t line, bit maybe = 0);
      if (line.corrected) begin
        add_event(line.device, STATUS_CORRECTED, LOG_CORRECTED,
                  {1'b1, 18'd0, line.device[4:0], 2'd0, line.tag[5:0]}, maybe);
      end else if (line.poisoned) begin
        add_event(COUNTER_UNCORRECTABLE, STATUS_POISONED, LOG_POISONED,
                  {1'b1, 25'd0, line.tag[5:0]}, maybe);
      end
    endfunction

    function host_beat_t beat_of(line_t line, int index);
      host_beat_t beat;

      beat.valid  = 1;
      beat.data   = line.data[512 * index +: 512];
      beat.tag    = line.tag[5:0];
      beat.last   = index[0];
      beat.poison = line.poisoned;
      beat.replay = 0;
      return beat;
    endfunction

    function void start_line(int tag, logic [639:0] half_a, logic [639:0] half_b);
      line_t     line;
      phy_line_t words;

      words = {half_b[639:320], half_a[639:320], half_b[319:0], half_a[319:0]};
      line.c0  = cycle;
      line.tag = tag;
      niort_codec::decode_line(words, line.data, line.corrected, line.poisoned, line.device);
      line.admitted = 0;
      pipe.push_back(line);
      last_decoded = cycle;
    endfunction

    // Core reset acting at the end of this cycle. Whatever the design may
    // still report from work cut by the reset is allowed, not required.
    function void core_reset_step();
      bit recent;

      recent = 0;
      for (int c = 0; c < 2; c++) begin
        if (open[c]) begin
          protocol_error(STATUS_FRAMING, 1);
        end
      end
      foreach (pipe[i]) begin
        if (pipe[i].c0 + 6 == cycle) begin
          verdict_event(pipe[i], 1);
          protocol_error(STATUS_OVERFLOW, 1);
        end
        recent = 1;
      end
      if (recent || open[0] || open[1]) begin
        protocol_error(STATUS_DUPLICATE, 1);
        protocol_error(STATUS_ORDER, 1);
      end
      foreach (events[i]) events[i].maybe = 1;
      clear_core();
    endfunction

    // One core cycle: inputs in the current cycle, and the design's outputs
    // in it, which were checked before.
    function void core_step(core_inputs_t in);
      half_event_t event_of [2];
      phy_read_t   port;
      bit          core_reset_next;
      host_beat_t  enter;
      bit          out_free;
      bit          queue_leave;
      int          queue_count;
      line_t       kept [$];
      phy_write_t  write_next [2];
      bit          group0_next;

      core_reset_next = !in.rst_n;

      // Write path, group 1 follows group 0 even in reset
      write_next[0] = '0;
      write_next[1] = '0;
      group0_next   = 0;
      if (group0_now) begin
        write_next[0] = '{valid: 1, first: 0, data: group1_next[319:0]};
        write_next[1] = '{valid: 1, first: 0, data: group1_next[639:320]};
      end

      if (core_reset) begin
        core_reset_step();
      end else begin

        // Ingress framing
        for (int c = 0; c < 2; c++) begin
          port        = (c == 0) ? in.phy_a : in.phy_b;
          event_of[c] = '0;
          if (open[c]) begin
            if (port.valid && !port.first && port.tag == open_tag[c]) begin
              event_of[c] = '{exists: 1, good: 1, started: 1, tag: open_tag[c], data: {port.data, open_data[c]}};
            end else begin
              event_of[c] = '{exists: 1, good: 0, started: 1, tag: open_tag[c], data: '0};
            end
            open[c] = port.valid && port.first;
          end else if (port.valid && port.first) begin
            open[c] = 1;
          end else if (port.valid) begin
            event_of[c] = '{exists: 1, good: 0, started: 0, tag: port.tag, data: '0};
          end
          if (open[c]) begin
            open_tag[c]  = port.tag;
            open_data[c] = port.data;
          end
          if (event_of[c].exists && !event_of[c].good) begin
            protocol_error(STATUS_FRAMING);
          end
        end

        align_step(event_of);

        // Return path
        out_free    = !out.valid || in.rd_ready;
        queue_count = queue.size();
        queue_leave = (queue_count > 0) && out_free;
        enter       = '0;
        kept.delete();
        foreach (pipe[i]) begin
          if (pipe[i].c0 + 6 == cycle) begin
            verdict_event(pipe[i]);
            if (queue_count - int'(queue_leave) <= 2) begin
              pipe[i].admitted = 1;
              enter = beat_of(pipe[i], 0);
            end else begin
              owe_replay(pipe[i].tag);
              protocol_error(STATUS_OVERFLOW);
              overflows++;
            end
          end else if (pipe[i].c0 + 7 == cycle) begin
            if (pipe[i].admitted) begin
              enter = beat_of(pipe[i], 1);
            end
          end
          if (pipe[i].c0 + 7 > cycle) begin
            kept.push_back(pipe[i]);
          end
        end
        pipe = kept;

        replay_slot = out_free && (queue_count == 0) && !enter.valid;

        if (out_free) begin
          if (queue_count > 0) begin
            out = queue.pop_front();
            if (enter.valid) queue.push_back(enter);
          end else if (enter.valid) begin
            out = enter;
          end else begin
            out = '0;
          end
        end else if (enter.valid) begin
          queue.push_back(enter);
        end
        if (queue.size() > 4) begin
          fail($sformatf("bench model: return queue holds %0d beats", queue.size()));
        end

        // Host write port
        if (in.wr_valid) begin
          if (!in.wr_last) begin
            if (held) protocol_error(STATUS_WRITE_FRAMING);
            held      = 1;
            held_data = in.wr_data;
          end else if (held) begin
            phy_line_t  words;
            host_line_t data;

            data  = {in.wr_data, held_data};
            words = niort_codec::encode_line(data);
            write_next[0] = '{valid: 1, first: 1, data: words[319:0]};
            write_next[1] = '{valid: 1, first: 1, data: words[639:320]};
            group0_next   = 1;
            group1_next   = {words[1279:960], words[959:640]};
            held          = 0;
          end else begin
            protocol_error(STATUS_WRITE_FRAMING);
          end
        end
      end

      write_now  = write_next;
      group0_now = group0_next;
      if (cycle >= 2) begin
        write_known = 1;
      end

      // Outputs of the next cycle
      expect_core.phy_a    = write_now[0];
      expect_core.phy_b    = write_now[1];
      expect_core.rd       = core_reset_next ? '0 : out;
      expect_core.wr_ready = !core_reset_next;
      if (core_reset_next) begin
        out = '0;
      end

      core_reset = core_reset_next;
      cycle++;
    endfunction

    // Alignment of the half events of this cycle
    function void align_step(half_event_t event_of [2]);
      bit           snap_pending [64];
      bit           snap_owner [64];
      bit           snap_failed [64];
      bit           first_arriving [2];
      bit           later [2];
      bit           port_lost [2];
      bit           whole;
      int           tag;
      int           candidates [$];
      logic [639:0] candidate_a [$];
      logic [639:0] candidate_b [$];

      if (event_of[0].exists && event_of[1].exists && event_of[0].tag == event_of[1].tag
          && !pending[event_of[0].tag]) begin
        tag = event_of[0].tag;
        if (event_of[0].good && event_of[1].good) begin
          candidates.push_back(tag);
          candidate_a.push_back(event_of[0].data);
          candidate_b.push_back(event_of[1].data);
        end else begin
          owe_replay(tag);
        end
      end else begin
        snap_pending = pending;
        snap_owner   = owner;
        snap_failed  = failed;
        for (int c = 0; c < 2; c++) begin
          first_arriving[c] = 0;
          later[c]          = 0;
          port_lost[c]      = 0;
          if (event_of[c].exists) begin
            tag = event_of[c].tag;
            if (!snap_pending[tag]) begin
              first_arriving[c] = 1;
            end else if (snap_owner[tag] != c[0]) begin
              later[c] = 1;
            end else begin
              protocol_error(STATUS_DUPLICATE);
            end
          end
        end

        // Read port of later halves that started together, in cycle - 1:
        // channel A's line keeps it unless its stored half failed earlier
        if (later[0] && later[1] && event_of[0].started && event_of[1].started) begin
          tag = event_of[0].tag;
          if (snap_failed[tag] && failed_cycle[tag] < cycle - 1) port_lost[0] = 1;
          else port_lost[1] = 1;
        end

        for (int c = 0; c < 2; c++) begin
          if (later[c]) begin
            tag          = event_of[c].tag;
            pending[tag] = 0;
            whole        = event_of[c].good && !snap_failed[tag];
            if (whole && !port_lost[c]) begin
              candidates.push_back(tag);
              candidate_a.push_back((c == 0) ? event_of[c].data : stored[tag]);
              candidate_b.push_back((c == 0) ? stored[tag] : event_of[c].data);
            end else begin
              owe_replay(tag);
              if (whole) protocol_error(STATUS_ORDER);
            end
          end
        end
        for (int c = 0; c < 2; c++) begin
          if (first_arriving[c]) begin
            tag               = event_of[c].tag;
            pending[tag]      = 1;
            owner[tag]        = c[0];
            failed[tag]       = !event_of[c].good;
            failed_cycle[tag] = cycle;
            stored[tag]       = event_of[c].data;
          end
        end
        // Write port of first-arriving halves that started together: B's
        // half fails at once, and ORDER waits for both to prove good
        if (first_arriving[0] && first_arriving[1] && event_of[0].started && event_of[1].started) begin
          tag               = event_of[1].tag;
          failed[tag]       = 1;
          failed_cycle[tag] = cycle - 1;
          if (event_of[0].good && event_of[1].good) protocol_error(STATUS_ORDER);
        end
      end

      // Lines closer than two cycles collide; channel A's line goes first
      foreach (candidates[i]) begin
        if (cycle - last_decoded <= 1) begin
          owe_replay(candidates[i]);
          protocol_error(STATUS_ORDER);
        end else begin
          start_line(candidates[i], candidate_a[i], candidate_b[i]);
        end
      end
    endfunction

    // Lowest owed tag that is surely in the replay list, or -1
    function int surely_owed();
      for (int t = 0; t < 64; t++) begin
        if (owed[t] && owed_since[t] + replay_cycles <= cycle) return t;
      end
      return -1;
    endfunction

    // Outputs seen in the current cycle, before core_step
    function void core_check(core_outputs_t seen);
      string  name;
      int     tag;

      // A replay beat loaded by the design in a free slot
      if (!core_reset && !expect_core.rd.valid && seen.rd.valid === 1'b1 && seen.rd.replay === 1'b1) begin
        tag = seen.rd.tag;
        if (!replay_slot) begin
          fail($sformatf("replay response for tag %0d in a cycle where no replay may be loaded", tag));
        end else if (!owed[tag]) begin
          fail($sformatf("replay response for tag %0d, which is owed none", tag));
        end else begin
          for (int t = 0; t < tag; t++) begin
            if (owed[t] && owed_since[t] + replay_cycles <= cycle - 1) begin
              fail($sformatf("replay response for tag %0d while lower tag %0d waits", tag, t));
              break;
            end
          end
        end
        owed[tag] = 0;
        idle_slots = 0;
        out = '{valid: 1, data: '0, tag: tag[5:0], last: 1, poison: 0, replay: 1};
        expect_core.rd = out;
      end else if (!core_reset && replay_slot && surely_owed() >= 0) begin
        idle_slots++;
        if (idle_slots == replay_patience) begin
          fail($sformatf("replay for tag %0d not sent in %0d free slots", surely_owed(), replay_patience));
        end
      end

      if (seen.wr_ready !== expect_core.wr_ready) begin
        fail($sformatf("host_wr_ready %b, expected %b", seen.wr_ready, expect_core.wr_ready));
      end

      if (seen.rd.valid !== expect_core.rd.valid) begin
        fail($sformatf("host_rd_valid %b, expected %b (tag %0d last %b replay %b)", seen.rd.valid,
                       expect_core.rd.valid, expect_core.rd.tag, expect_core.rd.last, expect_core.rd.replay));
      end else begin
        if (seen.rd.tag !== expect_core.rd.tag)
          fail($sformatf("host_rd_tag %0d, expected %0d", seen.rd.tag, expect_core.rd.tag));
        if (seen.rd.last !== expect_core.rd.last)
          fail($sformatf("host_rd_last %b, expected %b (tag %0d)", seen.rd.last, expect_core.rd.last, expect_core.rd.tag));
        if (seen.rd.poison !== expect_core.rd.poison)
          fail($sformatf("host_rd_poison %b, expected %b (tag %0d)", seen.rd.poison, expect_core.rd.poison, expect_core.rd.tag));
        if (seen.rd.replay !== expect_core.rd.replay)
          fail($sformatf("host_rd_replay %b, expected %b (tag %0d)", seen.rd.replay, expect_core.rd.replay, expect_core.rd.tag));
        if (expect_core.rd.valid && seen.rd.data !== expect_core.rd.data)
          fail($sformatf("host_rd_data of tag %0d beat %0d differs in bits %h", expect_core.rd.tag,
                         expect_core.rd.last, seen.rd.data ^ expect_core.rd.data));
      end

      if (write_known) begin
        for (int c = 0; c < 2; c++) begin
          phy_write_t seen_write;
          phy_write_t want;

          seen_write = (c == 0) ? seen.phy_a : seen.phy_b;
          want       = (c == 0) ? expect_core.phy_a : expect_core.phy_b;
          name       = (c == 0) ? "phy_a_wr" : "phy_b_wr";
          if (seen_write.valid !== want.valid) begin
            fail($sformatf("%s_valid %b, expected %b", name, seen_write.valid, want.valid));
          end else if (want.valid) begin
            if (seen_write.first !== want.first)
              fail($sformatf("%s_first %b, expected %b", name, seen_write.first, want.first));
            if (seen_write.data !== want.data)
              fail($sformatf("%s_data of group %0d differs in bits %h", name, !want.first,
                             seen_write.data ^ want.data));
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    function void clear_registers();
      foreach (count_low[i]) begin
        count_low[i]  = 0;
        count_high[i] = 0;
      end
      status_must = '0;
      status_may  = '0;
      enable      = '0;
      saturated_must   = 0;
      saturated_may    = 0;
      saturated_enable = 0;
      corrected_log.delete();
      poisoned_log.delete();
      corrected_log.push_back('{order: event_order, value: '0});
      poisoned_log.push_back('{order: event_order, value: '0});
      irq_must = 0;
      irq_may  = 0;
      change_marker++;
    endfunction

    function void clear_axi();
      aw_held = 0;
      w_held  = 0;
      b_valid = 0;
      ar_held = 0;
      read_expect.valid = 0;
    endfunction

    static function int saturate(int value);
      return (value > 'hFFFF) ? 'hFFFF : value;
    endfunction

    function void add_candidate(int log_kind, longint order, logic [31:0] value);
      if (log_kind == LOG_CORRECTED) corrected_log.push_back('{order: order, value: value});
      if (log_kind == LOG_POISONED)  poisoned_log.push_back('{order: order, value: value});
    endfunction

    // A verdict pulses in a known cycle and is dropped when the register
    // file is in reset then. Protocol errors may be seen inside the design
    // a few cycles after their port cycle, so near a register reset they
    // are allowed either way.
    function void add_event(int counter, int status_bit, int log_kind, logic [31:0] log_value, bit maybe);
      reg_event_t item;

      if (reg_reset && log_kind != 0) return;
      item.ts         = cycle;
      item.order      = ++event_order;
      item.maybe      = maybe || reg_reset || (log_kind == 0 && cycle - reg_release < 4);
      item.counter    = counter;
      item.status_bit = status_bit;
      item.log_kind   = log_kind;
      item.log_value  = log_value;
      events.push_back(item);
      if (count_high[counter] == 'hFFFF) saturated_may = 1;
      count_high[counter] = saturate(count_high[counter] + 1);
      status_may[status_bit] = 1;
      add_candidate(log_kind, item.order, log_value);
      change_marker++;
    endfunction

    // Events that have surely landed by the coming register edge
    function void commit_events(longint edge_cycle);
      reg_event_t item;

      while (events.size() > 0 && events[0].ts + landing_cycles <= edge_cycle) begin
        item = events.pop_front();
        if (!item.maybe) begin
          if (count_low[item.counter] == 'hFFFF && item.order > saturated_clear_order) saturated_must = 1;
          count_low[item.counter] = saturate(count_low[item.counter] + 1);
          status_must[item.status_bit] = 1;
          if (item.log_kind == LOG_CORRECTED) begin
            while (corrected_log.size() > 1 && corrected_log[0].order < item.order) void'(corrected_log.pop_front());
          end
          if (item.log_kind == LOG_POISONED) begin
            while (poisoned_log.size() > 1 && poisoned_log[0].order < item.order) void'(poisoned_log.pop_front());
          end
        end
      end
    endfunction

    // Counter cleared or status bits cleared by a write at this edge
    function void clear_counter(int counter);
      count_low[counter]  = 0;
      count_high[counter] = 0;
      foreach (events[i]) begin
        if (events[i].counter == counter) begin
          events[i].maybe = 1;
          count_high[counter] = saturate(count_high[counter] + 1);
        end
      end
      change_marker++;
    endfunction

    function void clear_status(logic [6:0] bits);
      status_must = status_must & ~bits;
      status_may  = status_may & ~bits;
      foreach (events[i]) begin
        if (bits[events[i].status_bit]) begin
          events[i].maybe = 1;
          status_may[events[i].status_bit] = 1;
        end
      end
      change_marker++;
    endfunction

    // Events already in flight may still carry a counter past 0xFFFF, but
    // none of them has to set SATURATED again.
    function void clear_saturated();
      saturated_must        = 0;
      saturated_may         = 0;
      saturated_clear_order = event_order;
      foreach (events[i]) begin
        if (count_high[events[i].counter] == 'hFFFF) saturated_may = 1;
      end
      change_marker++;
    endfunction

    function void reset_registers();
      clear_registers();
      foreach (events[i]) begin
        events[i].maybe = 1;
        count_high[events[i].counter] = saturate(count_high[events[i].counter] + 1);
        status_may[events[i].status_bit] = 1;
        add_candidate(events[i].log_kind, events[i].order, events[i].log_value);
      end
    endfunction

    static function bit mapped(logic [11:0] address);
      if (address[1:0] != 0) return 0;
      if (address <= 12'h018) return 1;
      if (address >= 12'h040 && address <= 12'h08C) return 1;
      return 0;
    endfunction

    function int counter_of(logic [11:0] address);
      if (address == 12'h00C) return COUNTER_UNCORRECTABLE;
      if (address == 12'h010) return COUNTER_PROTOCOL;
      if (address >= 12'h040 && address <= 12'h08C) return (address - 12'h040) >> 2;
      return -1;
    endfunction

    // What a read of this address may return at this edge
    function read_expect_t capture_read(logic [11:0] address);
      read_expect_t item;

      item.valid    = 1;
      item.address  = address;
      item.resp     = mapped(address) ? 2'b00 : 2'b10;
      item.exact    = 1;
      item.value    = '0;
      item.counter  = -1;
      item.log_kind = 0;
      item.quiet    = events.size() == 0;
      item.marker   = change_marker;
      item.candidates.delete();
      if (!mapped(address)) return item;
      case (address)
        12'h000: item.value = ID_VALUE;
        12'h004: begin
          item.exact = 0;
          item.must  = status_must;
          item.may   = status_may;
          item.saturated_must = saturated_must;
          item.saturated_may  = saturated_may;
        end
        12'h008: item.value = {25'd0, enable};
        12'h014: begin
          item.exact    = 0;
          item.log_kind = LOG_CORRECTED;
          foreach (corrected_log[i]) item.candidates.push_back(corrected_log[i].value);
        end
        12'h018: begin
          item.exact    = 0;
          item.log_kind = LOG_POISONED;
          foreach (poisoned_log[i]) item.candidates.push_back(poisoned_log[i].value);
        end
        default: begin
          item.exact   = 0;
          item.counter = counter_of(address);
          item.low     = count_low[item.counter];
          item.high    = count_high[item.counter];
        end
      endcase
      if (address == 12'h008) item.value[7] = saturated_enable;
      return item;
    endfunction

    // Check read data and settle the model on it where nothing was in flight
    function void check_read(logic [31:0] data, logic [1:0] resp);
      read_expect_t item;
      bit           good;
      string        text;
      bit           saturated_seen;

      item = read_expect;
      text = $sformatf("read of 0x%03h returned 0x%08h resp %b", item.address, data, resp);
      if (resp !== item.resp) begin
        fail($sformatf("%s, expected resp %b", text, item.resp));
        return;
      end
      if (item.exact) begin
        if (data !== item.value) fail($sformatf("%s, expected 0x%08h", text, item.value));
        return;
      end
      if (item.counter >= 0) begin
        good = (data[31:16] === 16'd0) && (int'(data[15:0]) >= item.low) && (int'(data[15:0]) <= item.high);
        if (!good) begin
          fail($sformatf("%s, expected %0d to %0d", text, item.low, item.high));
        end else if (item.quiet && item.marker == change_marker) begin
          count_low[item.counter]  = data[15:0];
          count_high[item.counter] = data[15:0];
        end
      end else if (item.log_kind != 0) begin
        good = 0;
        foreach (item.candidates[i]) good |= (data === item.candidates[i]);
        if (!good) begin
          text = {text, ", expected one of"};
          foreach (item.candidates[i]) text = {text, $sformatf(" 0x%08h", item.candidates[i])};
          fail(text);
        end else if (item.quiet && item.marker == change_marker) begin
          if (item.log_kind == LOG_CORRECTED) begin
            corrected_log.delete();
            corrected_log.push_back('{order: event_order, value: data});
          end else begin
            poisoned_log.delete();
            poisoned_log.push_back('{order: event_order, value: data});
          end
        end
      end else begin
        // SATURATED is checked alone, then masked for bits 6:0
        if ($isunknown(data[7])) fail($sformatf("%s, SATURATED unknown", text));
        else if (data[7] && !item.saturated_may) fail($sformatf("%s, no counter can have saturated", text));
        else if (!data[7] && item.saturated_must) fail($sformatf("%s, expected SATURATED set", text));
        saturated_seen = data[7];
        data[7]        = 1'b0;
        good = (data[31:7] === 25'd0) && ((data[6:0] & item.must) === item.must)
               && ((data[6:0] & ~item.may) === 7'd0);
        if (!good) begin
          fail($sformatf("%s, expected bits %b set and only %b possible", text, item.must, item.may));
        end else if (item.quiet && item.marker == change_marker) begin
          status_must = data[6:0];
          status_may  = data[6:0];
          saturated_must = saturated_seen;
          saturated_may  = saturated_seen;
        end
      end
    endfunction

    function void write_effect(logic [11:0] address, logic [31:0] data);
      if (!mapped(address)) return;
      case (address)
        12'h004: clear_status(data[6:0]);
        12'h008: enable = data[6:0];
        12'h000, 12'h014, 12'h018: ;
        default: clear_counter(counter_of(address));
      endcase
      if (address == 12'h004 && data[7]) clear_saturated();
      if (address == 12'h008) saturated_enable = data[7];
    endfunction

    // Outputs seen in the current register cycle
    function void reg_check(reg_outputs_t seen);
      bit awready;
      bit wready;
      bit arready;

      awready = !reg_reset && !aw_held && !b_valid;
      wready  = !reg_reset && !w_held && !b_valid;
      arready = !reg_reset && !ar_held && !read_expect.valid;
      if (seen.awready !== awready) fail($sformatf("axi_awready %b, expected %b", seen.awready, awready));
      if (seen.wready !== wready)   fail($sformatf("axi_wready %b, expected %b", seen.wready, wready));
      if (seen.arready !== arready) fail($sformatf("axi_arready %b, expected %b", seen.arready, arready));
      if (seen.bvalid !== (b_valid && !reg_reset)) begin
        fail($sformatf("axi_bvalid %b, expected %b", seen.bvalid, b_valid && !reg_reset));
      end else if (seen.bvalid && seen.bresp !== b_resp) begin
        fail($sformatf("axi_bresp %b, expected %b", seen.bresp, b_resp));
      end
      if (seen.rvalid !== (read_expect.valid && !reg_reset)) begin
        fail($sformatf("axi_rvalid %b, expected %b", seen.rvalid, read_expect.valid && !reg_reset));
      end else if (seen.rvalid) begin
        check_read(seen.rdata, seen.rresp);
      end
      if (reg_reset) begin
        if (seen.irq !== 1'b0) fail("reg_irq high while the register reset is active");
      end else if (seen.irq !== 1'b1 && seen.irq !== 1'b0) begin
        fail("reg_irq unknown");
      end else if (seen.irq && !irq_may) begin
        fail($sformatf("reg_irq high, no enabled status bit can be set (may %b enable %b)", status_may, enable));
      end else if (!seen.irq && irq_must) begin
        fail($sformatf("reg_irq low, enabled status bits are set (must %b enable %b)", status_must, enable));
      end
    endfunction

    // One register cycle, ending at the register edge that closes clk cycle
    // edge_cycle - 1
    function void reg_step(reg_inputs_t in, longint edge_cycle);
      bit awready;
      bit wready;
      bit arready;
      bit reg_reset_next;
      bit effect;

      reg_reset_next = !in.rst_n;
      if (reg_reset) begin
        commit_events(edge_cycle);
        while (events.size() > 0 && events[0].ts + reset_landing_cycles <= edge_cycle) void'(events.pop_front());
        reset_registers();
        clear_axi();
        reg_release = edge_cycle;
      end else begin
        awready = !aw_held && !b_valid;
        wready  = !w_held && !b_valid;
        arready = !ar_held && !read_expect.valid;

        if (b_valid && in.bready) b_valid = 0;
        if (read_expect.valid && in.rready) read_expect.valid = 0;

        irq_must = |(status_must & enable);
        irq_may  = |(status_may & enable);
        irq_must = irq_must || (saturated_must && saturated_enable);
        irq_may  = irq_may || (saturated_may && saturated_enable);

        if (ar_held) begin
          read_expect = capture_read(ar_address);
          ar_held     = 0;
        end

        commit_events(edge_cycle);

        effect = aw_held && w_held;
        if (effect) begin
          write_effect(aw_address, w_data);
          b_valid = 1;
          b_resp  = mapped(aw_address) ? 2'b00 : 2'b10;
          aw_held = 0;
          w_held  = 0;
        end
        if (in.awvalid && awready) begin
          aw_held    = 1;
          aw_address = in.awaddr;
        end
        if (in.wvalid && wready) begin
          w_held = 1;
          w_data = in.wdata;
        end
        if (in.arvalid && arready) begin
          ar_held    = 1;
          ar_address = in.araddr;
        end
      end
      if (reg_reset_next) begin
        irq_must = 0;
        irq_may  = 0;
      end
      reg_reset = reg_reset_next;
      reg_cycle++;
    endfunction

    function bit registers_quiet();
      return events.size() == 0;
    endfunction

  endclass

endpackage
