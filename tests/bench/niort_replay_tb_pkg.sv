// ----------------------------------------------------------------------------
// niort_replay_tb_pkg.sv: stimulus, return-port model and replay tests
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package niort_replay_tb_pkg;

  import niort_codec_tb_pkg::*;

  // Kinds of line: decoded ones first, then those the alignment replays
  localparam int LINE_CLEAN              = 0;
  localparam int LINE_CORRECTED          = 1;
  localparam int LINE_POISONED           = 2;
  localparam int LINE_DUPLICATE          = 3;
  localparam int LINE_LATER_LOST_SECOND  = 4;
  localparam int LINE_LATER_BAD_TAG      = 5;
  localparam int LINE_LATER_LOST_FIRST   = 6;
  localparam int LINE_STORED_LOST_SECOND = 7;
  localparam int LINE_STORED_BAD_TAG     = 8;
  localparam int LINE_STORED_LOST_FIRST  = 9;
  localparam int LINE_BYPASS_BROKEN      = 10;

  // Pairs of lines that meet in the alignment buffer
  localparam int PAIR_ORDER       = 0;
  localparam int PAIR_PORT        = 1;
  localparam int PAIR_PORT_FAILED = 2;
  localparam int PAIR_NEAR        = 3;

  // STATUS bits
  localparam logic [7:0] CORRECTED = 8'h01;
  localparam logic [7:0] POISONED  = 8'h02;
  localparam logic [7:0] FRAMING   = 8'h04;
  localparam logic [7:0] DUPLICATE = 8'h08;
  localparam logic [7:0] ORDER     = 8'h10;
  localparam logic [7:0] OVERFLOW  = 8'h20;

  // A replay bit is taken as set this many cycles after the last PHY cycle
  // of its cause, when the lowest-tag-first order is checked. An idle port
  // must offer a set bit within REPLAY_WAIT cycles.
  localparam int REPLAY_MARGIN = 6;
  localparam int REPLAY_WAIT   = 16;

  // Cycles that slow_stream allows beyond the earliest offer of the
  // overflowed tag's replay, which is the cycle after the first free one
  localparam int SLOW_STREAM_ALLOWANCE = 2;

  typedef struct packed {
    logic         first;
    logic [5:0]   tag;
    logic [319:0] data;
  } phy_cycle_t;

  typedef struct packed {
    logic         replay;
    logic         poison;
    logic         last;
    logic [5:0]   tag;
    logic [511:0] data;
    longint       avail;
  } beat_t;

  class niort_replay_bench;

    // -------------------------------------------------------------------------
    // Ports, as sampled and driven at the falling clk edge
    // -------------------------------------------------------------------------

    logic         reg_clk;
    logic         rst_n;
    logic         reg_rst_n;

    logic         phy_a_rd_valid;
    logic         phy_a_rd_first;
    logic [5:0]   phy_a_rd_tag;
    logic [319:0] phy_a_rd_data;
    logic         phy_b_rd_valid;
    logic         phy_b_rd_first;
    logic [5:0]   phy_b_rd_tag;
    logic [319:0] phy_b_rd_data;

    logic         host_rd_valid;
    logic         host_rd_ready;
    logic [511:0] host_rd_data;
    logic [5:0]   host_rd_tag;
    logic         host_rd_last;
    logic         host_rd_poison;
    logic         host_rd_replay;

    logic         axi_awvalid;
    logic         axi_awready;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [31:0]  axi_wdata;
    logic         axi_bvalid;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [11:0]  axi_araddr;
    logic         axi_rvalid;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;

    function new();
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
      axi_arvalid    = 0;
      axi_araddr     = '0;
    endfunction

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------

    string  test_name;
    int     seed;
    longint cycle;
    longint watchdog_cycles;
    bit     running;
    event   cycle_done;
    int     failures;

    virtual function void fail(string message);
      failures++;
      if (failures <= 30) begin
        $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
      end
      if (failures > 60) begin
        $display("BENCH FAIL: too many failures, run stopped");
        $finish;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Random numbers
    // -------------------------------------------------------------------------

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

    // -------------------------------------------------------------------------
    // PHY read stimulus
    // -------------------------------------------------------------------------

    phy_cycle_t schedule_a [longint];
    phy_cycle_t schedule_b [longint];
    longint     busy_a;
    longint     busy_b;

    function void send_cycle(int channel, longint at, bit first, int tag, logic [319:0] data);
      phy_cycle_t item;

      item = '{first: first, tag: tag[5:0], data: data};
      if (at <= cycle) fail($sformatf("bench: PHY cycle %0d scheduled in the past", at));
      if (channel == 0) begin
        if (schedule_a.exists(at)) fail($sformatf("bench: channel A cycle %0d scheduled twice", at));
        schedule_a[at] = item;
        if (at > busy_a) busy_a = at;
      end else begin
        if (schedule_b.exists(at)) fail($sformatf("bench: channel B cycle %0d scheduled twice", at));
        schedule_b[at] = item;
        if (at > busy_b) busy_b = at;
      end
    endfunction

    // Group g of a line on one channel
    function logic [319:0] group_of(phy_line_t words, int channel, int group);
      return words[(2 * group + channel) * 320 +: 320];
    endfunction

    function void send_half(int channel, longint at, int tag, phy_line_t words);
      send_cycle(channel, at, 1, tag, group_of(words, channel, 0));
      send_cycle(channel, at + 1, 0, tag, group_of(words, channel, 1));
    endfunction

    function void send_first_only(int channel, longint at, int tag, phy_line_t words);
      send_cycle(channel, at, 1, tag, group_of(words, channel, 0));
    endfunction

    // The second cycle carries another tag, which makes no half event
    function void send_bad_tag(int channel, longint at, int tag, phy_line_t words);
      send_cycle(channel, at, 1, tag, group_of(words, channel, 0));
      send_cycle(channel, at + 1, 0, tag ^ (1 << random_range(0, 5)), group_of(words, channel, 1));
    endfunction

    // The first cycle is lost: the half is a lone second cycle at at + 1
    function void send_second_only(int channel, longint at, int tag, phy_line_t words);
      send_cycle(channel, at + 1, 0, tag, group_of(words, channel, 1));
    endfunction

    // -------------------------------------------------------------------------
    // Expected responses
    // -------------------------------------------------------------------------

    // Beats in the return path, output register first, each valid on
    // host_rd_* from its avail cycle on
    beat_t      path [$];

    // Lines to decode, by the cycle in which beat 0 is corrected (cycle 6)
    int         admit_tag [longint];

    bit         tag_busy [64];
    phy_line_t  tag_words [64];
    bit         replay_planned [64];
    bit         replay_due [64];
    longint     replay_cause [64];
    longint     replay_earliest [64];
    bit         replay_late [64];
    int         replay_offers [64];
    int         replay_accepts [64];
    longint     replay_first_offer [64];

    int         decoded_count;
    int         replay_count;
    int         overflow_count;
    int         stall_count;
    int         most_due;
    longint     decoded_seen;
    int         overflow_tag;
    bit         send_free;

    int         protocol_expected;
    logic [7:0] status_expected = '0;

    // A line to decode whose later half ends in cycle complete
    function void expect_decoded(int tag, longint complete);
      longint at;

      at = complete + 6;
      if (admit_tag.exists(at - 1) || admit_tag.exists(at) || admit_tag.exists(at + 1)) begin
        fail($sformatf("bench: tag %0d completes next to another decoded line", tag));
      end
      admit_tag[at] = tag;
    endfunction

    // A replay from the alignment buffer whose cause is on the PHY ports from
    // cycle earliest to cycle cause
    function void expect_replay(int tag, longint earliest, longint cause);
      replay_planned[tag]  = 1;
      replay_earliest[tag] = earliest;
      replay_cause[tag]    = cause;
      replay_late[tag]     = 0;
    endfunction

    function void count_error(logic [7:0] bit_mask);
      protocol_expected++;
      status_expected |= bit_mask;
    endfunction

    // -------------------------------------------------------------------------
    // Lines
    // -------------------------------------------------------------------------

    function phy_line_t line_words(int kind);
      phy_line_t   words;
      logic [63:0] pattern;
      int          device;
      int          other;

      words = niort_codec::encode_line({random_beat(), random_beat()});
      if (kind == LINE_CORRECTED || kind == LINE_POISONED) begin
        device  = random_range(0, 19);
        pattern = random64();
        pattern[7:0] = pattern[7:0] | 8'h01;
        words = niort_codec::flip_device(words, device, pattern);
        if (kind == LINE_POISONED) begin
          other = (device + random_range(1, 19)) % 20;
          pattern = random64();
          pattern[7:0] = pattern[7:0] | 8'h10;
          words = niort_codec::flip_device(words, other, pattern);
        end
      end
      return words;
    endfunction

    // One line of tag with its halves starting at start_a and start_b
    function void issue_line(int kind, int tag, longint start_a, longint start_b);
      phy_line_t words;
      int        later;
      int        owner;
      longint    start_later;
      longint    start_first;

      words = line_words(kind);
      tag_busy[tag]  = 1;
      tag_words[tag] = words;
      later       = (start_a > start_b) ? 0 : 1;
      owner       = 1 - later;
      start_later = (start_a > start_b) ? start_a : start_b;
      start_first = (start_a > start_b) ? start_b : start_a;
      if (kind >= LINE_DUPLICATE && kind != LINE_BYPASS_BROKEN && start_a == start_b) begin
        fail($sformatf("bench: line kind %0d needs skew", kind));
      end

      case (kind)
        LINE_CLEAN, LINE_CORRECTED, LINE_POISONED: begin
          send_half(0, start_a, tag, words);
          send_half(1, start_b, tag, words);
          expect_decoded(tag, start_later + 1);
        end
        LINE_DUPLICATE: begin
          if (start_later < start_first + 4) fail("bench: duplicate needs a skew of 4");
          send_half(0, start_a, tag, words);
          send_half(1, start_b, tag, words);
          send_half(owner, start_first + 2, tag, line_words(LINE_CLEAN));
          expect_decoded(tag, start_later + 1);
          count_error(DUPLICATE);
        end
        LINE_LATER_LOST_SECOND: begin
          send_half(owner, start_first, tag, words);
          send_first_only(later, start_later, tag, words);
          expect_replay(tag, start_later, start_later + 1);
          count_error(FRAMING);
        end
        LINE_LATER_BAD_TAG: begin
          send_half(owner, start_first, tag, words);
          send_bad_tag(later, start_later, tag, words);
          expect_replay(tag, start_later, start_later + 1);
          count_error(FRAMING);
        end
        LINE_LATER_LOST_FIRST: begin
          send_half(owner, start_first, tag, words);
          send_second_only(later, start_later, tag, words);
          expect_replay(tag, start_later + 1, start_later + 1);
          count_error(FRAMING);
        end
        LINE_STORED_LOST_SECOND: begin
          send_first_only(owner, start_first, tag, words);
          send_half(later, start_later, tag, words);
          expect_replay(tag, start_later, start_later + 1);
          count_error(FRAMING);
        end
        LINE_STORED_BAD_TAG: begin
          send_bad_tag(owner, start_first, tag, words);
          send_half(later, start_later, tag, words);
          expect_replay(tag, start_later, start_later + 1);
          count_error(FRAMING);
        end
        LINE_STORED_LOST_FIRST: begin
          send_second_only(owner, start_first, tag, words);
          send_half(later, start_later, tag, words);
          expect_replay(tag, start_later, start_later + 1);
          count_error(FRAMING);
        end
        LINE_BYPASS_BROKEN: begin
          owner = random_range(0, 1);
          send_half(owner, start_a, tag, words);
          if (chance(50)) send_first_only(1 - owner, start_a, tag, words);
          else send_bad_tag(1 - owner, start_a, tag, words);
          expect_replay(tag, start_a, start_a + 1);
          count_error(FRAMING);
        end
        default: fail($sformatf("bench: unknown line kind %0d", kind));
      endcase
    endfunction

    // Two lines t and u that meet in the alignment buffer, both channels idle
    // from cycle at
    function void issue_pair(int kind, int t, int u, longint at);
      phy_line_t words_t;
      phy_line_t words_u;

      words_t = line_words(LINE_CLEAN);
      words_u = line_words(LINE_CLEAN);
      tag_busy[t] = 1;
      tag_busy[u] = 1;
      case (kind)

        // First-arriving halves of t on A and u on B in one cycle: u is not
        // written and is replayed when its partner comes
        PAIR_ORDER: begin
          send_half(0, at, t, words_t);
          send_half(1, at, u, words_u);
          send_half(0, at + 2, u, words_u);
          send_half(1, at + 4, t, words_t);
          expect_decoded(t, at + 5);
          expect_replay(u, at + 2, at + 3);
          count_error(ORDER);
        end

        // Later halves of t on A and u on B start in one cycle: A's line gets
        // the read port, unless its stored half failed
        PAIR_PORT, PAIR_PORT_FAILED: begin
          if (kind == PAIR_PORT_FAILED) send_bad_tag(1, at, t, words_t);
          else send_half(1, at, t, words_t);
          send_half(0, at + 2, u, words_u);
          send_half(0, at + 4, t, words_t);
          send_half(1, at + 4, u, words_u);
          if (kind == PAIR_PORT_FAILED) begin
            expect_decoded(u, at + 5);
            expect_replay(t, at + 4, at + 5);
            count_error(FRAMING);
          end else begin
            expect_decoded(t, at + 5);
            expect_replay(u, at + 4, at + 5);
            count_error(ORDER);
          end
        end

        // u completes one cycle after t is decoded
        PAIR_NEAR: begin
          send_half(0, at, t, words_t);
          send_half(1, at + 2, u, words_u);
          send_half(1, at + 5, t, words_t);
          send_half(0, at + 6, u, words_u);
          expect_decoded(t, at + 6);
          expect_replay(u, at + 6, at + 7);
          count_error(ORDER);
        end

        default: fail($sformatf("bench: unknown pair kind %0d", kind));
      endcase
      tag_words[t] = words_t;
      tag_words[u] = words_u;
    endfunction

    // -------------------------------------------------------------------------
    // Read-return model
    // -------------------------------------------------------------------------

    bit core_reset_now;

    function string beat_text(beat_t item);
      return $sformatf("tag %0d %s last %0d poison %0d", item.tag, item.replay ? "replay" : "decoded", item.last,
                       item.poison);
    endfunction

    // A replay response was taken into the output register at the last edge
    function void replay_offered(int tag);
      beat_t item;

      foreach (path[i]) begin
        if (!path[i].replay && path[i].avail <= cycle) begin
          fail($sformatf("replay of tag %0d sent while a decoded beat of tag %0d was due", tag, path[i].tag));
          break;
        end
      end
      if (replay_planned[tag] && !replay_due[tag]) begin
        if (cycle <= replay_earliest[tag]) fail($sformatf("replay of tag %0d offered before its cause", tag));
        replay_planned[tag] = 0;
        replay_due[tag]     = 1;
      end
      if (!replay_due[tag]) begin
        fail($sformatf("replay response for tag %0d, which has none due", tag));
      end
      for (int t = 0; t < tag; t++) begin
        if (replay_due[t] && replay_cause[t] + REPLAY_MARGIN < cycle) begin
          fail($sformatf("replay of tag %0d sent before that of lower tag %0d", tag, t));
          break;
        end
      end
      replay_offers[tag]++;
      replay_first_offer[tag] = cycle;
      item = '{replay: 1, poison: 0, last: 1, tag: tag[5:0], data: '0, avail: cycle};
      path.push_front(item);
    endfunction

    function void accept(beat_t item);
      if (item.replay) begin
        replay_accepts[item.tag]++;
        if (replay_due[item.tag]) begin
          replay_due[item.tag] = 0;
          tag_busy[item.tag]   = 0;
          replay_count++;
        end
      end else if (item.last) begin
        tag_busy[item.tag] = 0;
        decoded_count++;
      end
    endfunction

    // Beat 0 of a line is corrected in this cycle: admit it or overflow it
    function void admit(int tag, int queued, bit leaves);
      host_line_t data;
      bit         corrected;
      bit         poisoned;
      int         device;
      beat_t      item;

      niort_codec::decode_line(tag_words[tag], data, corrected, poisoned, device);
      if (corrected) status_expected |= CORRECTED;
      if (poisoned) status_expected |= POISONED;
      if (queued - int'(leaves) <= 2) begin
        item = '{replay: 0, poison: poisoned, last: 0, tag: tag[5:0], data: data[511:0], avail: cycle + 1};
        path.push_back(item);
        item = '{replay: 0, poison: poisoned, last: 1, tag: tag[5:0], data: data[1023:512], avail: cycle + 2};
        path.push_back(item);
      end else begin
        overflow_count++;
        overflow_tag = tag;
        count_error(OVERFLOW);
        replay_due[tag]      = 1;
        replay_cause[tag]    = cycle;
        replay_earliest[tag] = cycle;
        replay_late[tag]     = 0;
      end
    endfunction

    function void clear_read_state();
      path.delete();
      admit_tag.delete();
      for (int t = 0; t < 64; t++) begin
        tag_busy[t]       = 0;
        replay_planned[t] = 0;
        replay_due[t]     = 0;
      end
    endfunction

    // Outputs of this cycle against the model, with ready as driven now
    function void watch_return(bit ready);
      beat_t head;
      bit    shown;
      int    present;
      int    queued;
      bit    leaves;
      int    due;

      send_free = 0;
      if (core_reset_now) begin
        if ({host_rd_valid, host_rd_tag, host_rd_last, host_rd_poison, host_rd_replay} !== 10'd0) begin
          fail("host_rd_valid or side-band not 0 in core reset");
        end
        return;
      end

      if (host_rd_valid !== 1'b1) begin
        if (host_rd_valid !== 1'b0 || {host_rd_tag, host_rd_last, host_rd_poison, host_rd_replay} !== 9'd0) begin
          fail($sformatf("host_rd_valid %b with tag %h last %b poison %b replay %b", host_rd_valid, host_rd_tag,
                         host_rd_last, host_rd_poison, host_rd_replay));
        end
      end

      if (host_rd_valid === 1'b1 && host_rd_replay === 1'b1
          && !(path.size() > 0 && path[0].replay && path[0].avail < cycle)) begin
        replay_offered(host_rd_tag);
      end

      shown = 0;
      if (path.size() > 0 && path[0].avail <= cycle) begin
        head  = path[0];
        shown = 1;
        if (host_rd_valid !== 1'b1) begin
          fail($sformatf("host_rd_valid low, expected %s", beat_text(head)));
        end else if (host_rd_replay !== head.replay || host_rd_tag !== head.tag || host_rd_last !== head.last
                     || host_rd_poison !== head.poison) begin
          fail($sformatf("host_rd_* shows tag %0d replay %b last %b poison %b, expected %s", host_rd_tag,
                         host_rd_replay, host_rd_last, host_rd_poison, beat_text(head)));
        end else if (host_rd_data !== head.data) begin
          fail($sformatf("host_rd_data of %s differs in bits %h", beat_text(head), host_rd_data ^ head.data));
        end
      end else if (host_rd_valid === 1'b1) begin
        fail($sformatf("host_rd_* shows tag %0d replay %b last %b that no line explains", host_rd_tag,
                       host_rd_replay, host_rd_last));
      end

      // Queue behind the output register at the start of the cycle
      present = 0;
      foreach (path[i]) begin
        if (path[i].avail <= cycle) present++;
        if (!path[i].replay) decoded_seen = cycle;
      end
      queued = (present > 0) ? present - 1 : 0;
      leaves = (queued > 0) && ready;

      if (shown && ready) begin
        accept(path.pop_front());
      end else if (shown) begin
        stall_count++;
      end

      if (admit_tag.exists(cycle)) begin
        admit(admit_tag[cycle], queued, leaves);
        admit_tag.delete(cycle);
        decoded_seen = cycle;
      end

      // Cycle in which a replay may be sent
      send_free = (!shown || ready) && queued == 0;
      foreach (path[i]) begin
        if (!path[i].replay && path[i].avail == cycle + 1) send_free = 0;
      end

      // A bit that an idle port does not offer
      due = 0;
      for (int t = 0; t < 64; t++) begin
        if (replay_planned[t] && cycle > replay_cause[t] + REPLAY_MARGIN) begin
          replay_planned[t] = 0;
          replay_due[t]     = 1;
        end
        if (replay_due[t]) due++;
      end
      if (due > most_due) most_due = due;
      if (!shown && path.size() == 0 && cycle > decoded_seen + 4 && !admit_tag.exists(cycle + 1)
          && !admit_tag.exists(cycle + 2)) begin
        for (int t = 0; t < 64; t++) begin
          if (replay_due[t] && !replay_late[t] && cycle > replay_cause[t] + REPLAY_WAIT) begin
            fail($sformatf("replay of tag %0d not offered on an idle port, host_rd_ready %b", t, ready));
            replay_late[t] = 1;
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Cycle loop
    // -------------------------------------------------------------------------

    bit core_reset_low [longint];
    bit ready_low [longint];
    bit ready_high [longint];
    bit ready_default;
    bit ready_random;
    bit ready_level;
    int ready_run;
    int ready_high_max;
    int ready_low_max;
    int ready_long_percent;

    function bit next_ready();
      bit ready;

      ready = ready_default;
      if (ready_random) begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          if (ready_level) ready_run = random_range(1, ready_high_max);
          else if (chance(ready_long_percent)) ready_run = random_range(10, 30);
          else ready_run = random_range(1, ready_low_max);
        end
        ready_run--;
        ready = ready_level;
      end
      if (ready_low.exists(cycle)) begin
        ready = 0;
        ready_low.delete(cycle);
      end
      if (ready_high.exists(cycle)) begin
        ready = 1;
        ready_high.delete(cycle);
      end
      return ready;
    endfunction

    // Outputs are sampled and inputs driven at the falling clk edge. rst_n
    // still holds the previous cycle's value here, which the design
    // registered at the last rising edge.
    function void step();
      bit         ready;
      phy_cycle_t item;

      cycle++;
      core_reset_now = !rst_n;
      if (core_reset_now) clear_read_state();

      rst_n = !core_reset_low.exists(cycle);
      if (core_reset_low.exists(cycle)) core_reset_low.delete(cycle);

      if (schedule_a.exists(cycle)) begin
        item = schedule_a[cycle];
        schedule_a.delete(cycle);
        phy_a_rd_valid = 1;
        phy_a_rd_first = item.first;
        phy_a_rd_tag   = item.tag;
        phy_a_rd_data  = item.data;
      end else begin
        phy_a_rd_valid = 0;
        phy_a_rd_first = random64() >> 63;
        phy_a_rd_tag   = random64() >> 58;
      end
      if (schedule_b.exists(cycle)) begin
        item = schedule_b[cycle];
        schedule_b.delete(cycle);
        phy_b_rd_valid = 1;
        phy_b_rd_first = item.first;
        phy_b_rd_tag   = item.tag;
        phy_b_rd_data  = item.data;
      end else begin
        phy_b_rd_valid = 0;
        phy_b_rd_first = random64() >> 63;
        phy_b_rd_tag   = random64() >> 58;
      end

      ready = next_ready();
      watch_return(ready);
      host_rd_ready = ready;

      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
        $finish;
      end
      -> cycle_done;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    // Everything sent has been answered
    task wait_quiet(string name, int limit = 3000);
      longint start;
      bit     busy;

      start = cycle;
      forever begin
        busy = cycle <= busy_a || cycle <= busy_b || path.size() > 0 || admit_tag.size() > 0;
        foreach (tag_busy[t]) busy |= tag_busy[t];
        if (!busy) break;
        if (cycle - start > limit) begin
          for (int t = 0; t < 64; t++) begin
            if (tag_busy[t]) fail($sformatf("%s: tag %0d never got its response", name, t));
          end
          clear_read_state();
          break;
        end
        @(cycle_done);
      end
      wait_cycles(4);
    endtask

    // -------------------------------------------------------------------------
    // AXI4-Lite master
    // -------------------------------------------------------------------------

    // Returns in the first clk cycle of a register cycle, where AXI inputs
    // are driven and outputs sampled
    task reg_cycle_start();
      do @(cycle_done); while (reg_clk !== 1'b1);
    endtask

    task axi_read(logic [11:0] address, output logic [31:0] data);
      int count;

      if (reg_clk !== 1'b1) reg_cycle_start();
      axi_arvalid = 1;
      axi_araddr  = address;
      count = 0;
      while (axi_arready !== 1'b1 && count < 40) begin
        reg_cycle_start();
        count++;
      end
      reg_cycle_start();
      axi_arvalid = 0;
      while (axi_rvalid !== 1'b1 && count < 40) begin
        reg_cycle_start();
        count++;
      end
      data = axi_rdata;
      if (count >= 40) fail($sformatf("AXI read of 0x%03h got no response", address));
      else if (axi_rresp !== 2'b00) fail($sformatf("AXI read of 0x%03h: rresp %b", address, axi_rresp));
    endtask

    task axi_write(logic [11:0] address, logic [31:0] data);
      int count;
      bit aw_taken;
      bit w_taken;

      if (reg_clk !== 1'b1) reg_cycle_start();
      axi_awvalid = 1;
      axi_awaddr  = address;
      axi_wvalid  = 1;
      axi_wdata   = data;
      count = 0;
      while ((axi_awvalid || axi_wvalid) && count < 40) begin
        aw_taken = axi_awvalid && axi_awready === 1'b1;
        w_taken  = axi_wvalid && axi_wready === 1'b1;
        reg_cycle_start();
        if (aw_taken) axi_awvalid = 0;
        if (w_taken) axi_wvalid = 0;
        count++;
      end
      while (axi_bvalid !== 1'b1 && count < 40) begin
        reg_cycle_start();
        count++;
      end
      if (count >= 40) fail($sformatf("AXI write of 0x%03h got no response", address));
      else if (axi_bresp !== 2'b00) fail($sformatf("AXI write of 0x%03h: bresp %b", address, axi_bresp));
      axi_awvalid = 0;
      axi_wvalid  = 0;
    endtask

    // Protocol count and status against the errors sent, then cleared
    task check_registers(string name);
      logic [31:0] data;

      wait_quiet(name);
      wait_cycles(24);
      axi_read(12'h010, data);
      if (data !== protocol_expected) begin
        fail($sformatf("%s: PROTOCOL_COUNT %0d, expected %0d", name, data, protocol_expected));
      end
      axi_read(12'h004, data);
      if (data !== {24'd0, status_expected}) begin
        fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h", name, data, status_expected));
      end
      clear_registers();
    endtask

    task clear_registers();
      axi_write(12'h004, 32'hFF);
      axi_write(12'h010, 32'h0);
      protocol_expected = 0;
      status_expected   = 0;
    endtask

    // -------------------------------------------------------------------------
    // Test helpers
    // -------------------------------------------------------------------------

    function int free_tag();
      int tag;

      for (int i = 0; i < 64; i++) begin
        tag = random_range(0, 63);
        if (!tag_busy[tag]) return tag;
      end
      for (int t = 0; t < 64; t++) begin
        if (!tag_busy[t]) return t;
      end
      return -1;
    endfunction

    function int lowest_free_tag();
      for (int t = 0; t < 64; t++) begin
        if (!tag_busy[t]) return t;
      end
      return -1;
    endfunction

    // Waits until the replay of tag is on host_rd_*
    task wait_offer(string name, int tag, int limit = 60);
      longint start;

      start = cycle;
      while (replay_offers[tag] == 0 && cycle - start < limit) @(cycle_done);
      if (replay_offers[tag] == 0) fail($sformatf("%s: replay of tag %0d never offered", name, tag));
    endtask

    // Waits until a decoded beat of tag is on host_rd_*
    task wait_shown(string name, int tag, int limit = 60);
      longint start;

      start = cycle;
      while (!(path.size() > 0 && path[0].avail <= cycle && path[0].tag == tag && !path[0].replay)
             && cycle - start < limit) begin
        @(cycle_done);
      end
      if (cycle - start >= limit) fail($sformatf("%s: no beat of tag %0d", name, tag));
    endtask

    function void clear_counts(int tag);
      replay_offers[tag]  = 0;
      replay_accepts[tag] = 0;
    endfunction

    task expect_once(string name, int tag);
      if (replay_offers[tag] != 1 || replay_accepts[tag] != 1) begin
        fail($sformatf("%s: replay of tag %0d offered %0d and accepted %0d times, expected once", name, tag,
                       replay_offers[tag], replay_accepts[tag]));
      end
    endtask

    // -------------------------------------------------------------------------
    // test=idle_replay
    // -------------------------------------------------------------------------

    // A replay that becomes due while the port is idle and host_rd_ready is
    // low: offered, held for hold cycles, accepted once when ready rises
    task idle_case(string name, int kind, int tag, int offset_a, int offset_b, int hold);
      longint start;
      int     stalls;

      clear_counts(tag);
      ready_default = 0;
      start = cycle + 4;
      issue_line(kind, tag, start + offset_a, start + offset_b);
      wait_offer(name, tag);
      stalls = stall_count;
      wait_cycles(hold);
      if (host_rd_valid !== 1'b1 || host_rd_replay !== 1'b1 || host_rd_tag !== tag) begin
        fail($sformatf("%s: replay of tag %0d not held while host_rd_ready is low", name, tag));
      end
      ready_default = 1;
      wait_cycles(30);
      if (stall_count - stalls != hold) begin
        fail($sformatf("%s: %0d stall cycles, expected %0d", name, stall_count - stalls, hold));
      end
      expect_once(name, tag);
      check_registers(name);
    endtask

    task test_idle_replay();
      longint start;

      idle_case("later half loses its second cycle", LINE_LATER_LOST_SECOND, 5, 0, 3, 12);
      idle_case("stored half with a changed tag", LINE_STORED_BAD_TAG, 0, 4, 0, 8);
      idle_case("later half loses its first cycle", LINE_LATER_LOST_FIRST, 63, 2, 0, 5);
      idle_case("stored half loses its second cycle", LINE_STORED_LOST_SECOND, 17, 0, 6, 20);
      idle_case("stored half loses its first cycle", LINE_STORED_LOST_FIRST, 31, 5, 0, 2);
      idle_case("later half with a changed tag", LINE_LATER_BAD_TAG, 46, 0, 1, 1);
      idle_case("bypass with a broken half", LINE_BYPASS_BROKEN, 33, 0, 0, 7);

      // Ready high throughout: taken in the cycle it is first offered
      clear_counts(12);
      ready_default = 1;
      start = cycle + 4;
      issue_line(LINE_LATER_LOST_SECOND, 12, start, start + 2);
      wait_offer("ready high", 12);
      wait_cycles(20);
      expect_once("ready high", 12);
      check_registers("ready high");

      // One ready cycle takes it, and nothing is offered again while ready
      // stays low
      clear_counts(40);
      ready_default = 0;
      start = cycle + 4;
      issue_line(LINE_STORED_BAD_TAG, 40, start + 3, start);
      wait_offer("one-cycle ready pulse", 40);
      ready_high[cycle + 3] = 1;
      wait_cycles(30);
      ready_default = 1;
      expect_once("one-cycle ready pulse", 40);
      check_registers("one-cycle ready pulse");

      // A decoded line held with ready low, then a replay behind it
      clear_counts(40);
      ready_default = 0;
      start = cycle + 4;
      issue_line(LINE_CLEAN, 9, start, start + 1);
      wait_shown("decoded line ahead of a replay", 9);
      issue_line(LINE_LATER_LOST_FIRST, 40, cycle + 2, cycle + 4);
      wait_cycles(20);
      ready_default = 1;
      wait_cycles(2);
      ready_default = 0;
      wait_offer("decoded line ahead of a replay", 40);
      wait_cycles(6);
      ready_default = 1;
      wait_cycles(20);
      expect_once("decoded line ahead of a replay", 40);
      check_registers("decoded line ahead of a replay");

      // A line completes while a replay is held: its beats wait behind it
      clear_counts(22);
      ready_default = 0;
      start = cycle + 4;
      issue_line(LINE_LATER_BAD_TAG, 22, start + 1, start);
      wait_offer("line behind a held replay", 22);
      start = cycle + 2;
      issue_line(LINE_CORRECTED, 23, start, start + 1);
      wait_cycles(20);
      ready_default = 1;
      wait_cycles(20);
      expect_once("line behind a held replay", 22);
      check_registers("line behind a held replay");

      // Three replays due while one is held: lowest tag first, each held
      clear_counts(30);
      clear_counts(50);
      clear_counts(20);
      clear_counts(7);
      ready_default = 0;
      start = cycle + 4;
      issue_line(LINE_LATER_LOST_SECOND, 30, start, start + 2);
      wait_offer("three replays behind a held one", 30);
      start = cycle + 2;
      issue_line(LINE_STORED_LOST_FIRST, 50, start, start + 4);
      issue_line(LINE_LATER_LOST_FIRST, 20, start + 6, start + 9);
      issue_line(LINE_STORED_BAD_TAG, 7, start + 12, start + 14);
      wait_cycles(40);
      for (int i = 0; i < 3; i++) begin
        ready_high[cycle + 1] = 1;
        wait_cycles(6);
      end
      ready_default = 1;
      wait_cycles(20);
      if (!(replay_first_offer[30] < replay_first_offer[7] && replay_first_offer[7] < replay_first_offer[20]
            && replay_first_offer[20] < replay_first_offer[50])) begin
        fail("three replays behind a held one: not offered in the order 30, 7, 20, 50");
      end
      expect_once("three replays behind a held one", 30);
      expect_once("three replays behind a held one", 7);
      expect_once("three replays behind a held one", 20);
      expect_once("three replays behind a held one", 50);
      check_registers("three replays behind a held one");

      // Pairs that meet in the alignment buffer, held behind decoded lines
      clear_counts(60);
      clear_counts(2);
      clear_counts(42);
      clear_counts(25);
      ready_default = 0;
      start = cycle + 4;
      issue_pair(PAIR_PORT, 61, 60, start);
      issue_pair(PAIR_NEAR, 3, 2, start + 20);
      issue_pair(PAIR_ORDER, 41, 42, start + 40);
      issue_pair(PAIR_PORT_FAILED, 25, 26, start + 60);
      wait_cycles(90);
      ready_default = 1;
      wait_cycles(30);
      expect_once("pairs", 60);
      expect_once("pairs", 2);
      expect_once("pairs", 42);
      expect_once("pairs", 25);
      check_registers("pairs");
    endtask

    // -------------------------------------------------------------------------
    // test=replay_storm
    // -------------------------------------------------------------------------

    function int random_kind(int replay_percent);
      int pick;

      if (chance(replay_percent)) begin
        pick = random_range(0, 99);
        if (pick < 16) return LINE_LATER_LOST_SECOND;
        if (pick < 32) return LINE_LATER_BAD_TAG;
        if (pick < 46) return LINE_LATER_LOST_FIRST;
        if (pick < 60) return LINE_STORED_LOST_SECOND;
        if (pick < 76) return LINE_STORED_BAD_TAG;
        if (pick < 90) return LINE_STORED_LOST_FIRST;
        return LINE_BYPASS_BROKEN;
      end
      pick = random_range(0, 99);
      if (pick < 70) return LINE_CLEAN;
      if (pick < 85) return LINE_CORRECTED;
      if (pick < 93) return LINE_POISONED;
      return LINE_DUPLICATE;
    endfunction

    // Lines in tag order on both channels at a random skew; pairs between
    // them with both channels idle around them
    task storm_lines(int count, int replay_percent, int pair_percent);
      int     kind;
      int     tag;
      int     other;
      int     skew;
      longint start_a;
      longint start_b;
      longint at;

      for (int i = 0; i < count; i++) begin
        while (busy_a > cycle + 24 || busy_b > cycle + 24) @(cycle_done);
        tag = free_tag();
        while (tag < 0) begin
          @(cycle_done);
          tag = free_tag();
        end

        if (chance(pair_percent)) begin
          tag_busy[tag] = 1;
          other = free_tag();
          tag_busy[tag] = 0;
          if (other >= 0) begin
            at = (busy_a > busy_b ? busy_a : busy_b) + 3;
            if (at < cycle + 3) at = cycle + 3;
            issue_pair(random_range(PAIR_ORDER, PAIR_NEAR), tag, other, at);
            busy_a = (busy_a > busy_b ? busy_a : busy_b) + 1;
            busy_b = busy_a;
            continue;
          end
        end

        kind = random_kind(replay_percent);
        case (random_range(0, 9))
          0, 1:    skew = 0;
          2, 3, 4: skew = random_range(1, 3);
          5, 6:    skew = -random_range(1, 3);
          7:       skew = random_range(4, 9);
          default: skew = -random_range(4, 9);
        endcase
        if (kind == LINE_BYPASS_BROKEN) skew = 0;
        else if (kind >= LINE_DUPLICATE && skew == 0) skew = 1;
        if (kind == LINE_DUPLICATE && skew > -4 && skew < 4) skew = (skew < 0) ? -4 : 4;

        start_a = busy_a + 1 + (chance(60) ? 0 : random_range(1, 4));
        start_b = busy_b + 1 + (chance(60) ? 0 : random_range(1, 4));
        if (start_a < cycle + 2) start_a = cycle + 2;
        if (start_b < cycle + 2) start_b = cycle + 2;
        if (start_b - start_a < skew) start_b = start_a + skew;
        else start_a = start_b - skew;
        issue_line(kind, tag, start_a, start_b);
      end
    endtask

    task test_replay_storm();

      // Replays pile up while ready is low
      ready_default = 0;
      storm_lines(14, 100, 20);
      wait_cycles(60);
      if (most_due < 6) fail($sformatf("storm: at most %0d replays due at once, expected 6", most_due));

      // Ready toggles at random
      ready_random       = 1;
      ready_high_max     = 4;
      ready_low_max      = 5;
      ready_long_percent = 6;
      storm_lines(400, 45, 8);
      wait_quiet("storm");
      ready_random  = 0;
      ready_default = 1;
      check_registers("storm");
      if (replay_count < 40) fail($sformatf("storm: only %0d replays", replay_count));
    endtask

    // -------------------------------------------------------------------------
    // Full load with stall cycles
    // -------------------------------------------------------------------------

    // Lines every two cycles on both channels at one skew. special holds the
    // kind of chosen lines; a gap of gap_length cycles follows line gap_after.
    // stalls are offsets from the cycle of the first beat.
    task full_load(string name, int lines, int skew, int special [int], int stalls [],
                   int overflows_wanted, int gap_after = -1, int gap_length = 0);
      int     kind;
      int     tag;
      int     shift;
      longint start;
      longint first_beat;
      int     overflows_before;
      int     stalls_before;

      ready_default    = 1;
      overflows_before = overflow_count;
      stalls_before    = stall_count;
      start = cycle + 6;
      if (start <= busy_a) start = busy_a + 1;
      if (start <= busy_b) start = busy_b + 1;
      if (skew < 0) start = start - skew;
      first_beat = start + (skew > 0 ? skew : 0) + 1 + 7;
      shift = 0;
      for (int i = 0; i < lines; i++) begin
        tag = free_tag();
        kind = special.exists(i) ? special[i] : ((i % 7 == 3) ? LINE_CORRECTED : LINE_CLEAN);
        issue_line(kind, tag, start + 2 * i + shift, start + 2 * i + shift + skew);
        if (i == gap_after) shift = gap_length;
      end
      foreach (stalls[i]) ready_low[first_beat + stalls[i]] = 1;
      wait_quiet(name);
      if (stall_count - stalls_before != stalls.size()) begin
        fail($sformatf("%s: %0d stall cycles, expected %0d", name, stall_count - stalls_before, stalls.size()));
      end
      if (overflow_count - overflows_before != overflows_wanted) begin
        fail($sformatf("%s: %0d lines overflow, expected %0d", name, overflow_count - overflows_before,
                       overflows_wanted));
      end
      check_registers(name);
    endtask

    task test_stall_mix();
      int special [int];

      special.delete();
      special[9] = LINE_LATER_BAD_TAG;
      full_load("1 stall cycle", 24, 1, special, '{11}, 0);

      special.delete();
      special[6] = LINE_STORED_BAD_TAG;
      special[14] = LINE_POISONED;
      full_load("2 stall cycles", 24, 3, special, '{20, 21}, 0);

      special.delete();
      special[4] = LINE_LATER_BAD_TAG;
      full_load("3 stall cycles after a replay", 30, 1, special, '{20, 21, 22}, 0);

      special.delete();
      special[16] = LINE_STORED_BAD_TAG;
      full_load("3 stall cycles before a replay", 30, -2, special, '{9, 10, 11}, 0);

      special.delete();
      special[5] = LINE_LATER_LOST_FIRST;
      special[13] = LINE_STORED_BAD_TAG;
      full_load("1 + 2 stall cycles", 30, 2, special, '{15, 37, 38}, 0);

      special.delete();
      special[8] = LINE_BYPASS_BROKEN;
      special[18] = LINE_POISONED;
      full_load("2 + 1 stall cycles at skew 0", 30, 0, special, '{6, 7, 30}, 0);

      special.delete();
      special[10] = LINE_LATER_LOST_SECOND;
      full_load("3 stall cycles apart", 30, 5, special, '{5, 31, 50}, 0);

      special.delete();
      special[3] = LINE_CORRECTED;
      special[12] = LINE_STORED_LOST_SECOND;
      full_load("3 stall cycles at skew 7", 24, 7, special, '{14, 15, 16}, 0);
    endtask

    // -------------------------------------------------------------------------
    // test=overflow
    // -------------------------------------------------------------------------

    task test_overflow();
      int special [int];

      special.delete();
      full_load("4 stall cycles", 40, 1, special, '{20, 21, 22, 23}, 1);
      full_load("4 stall cycles, other phase", 40, 1, special, '{21, 22, 23, 24}, 1);
      full_load("2 + 2 stall cycles", 40, 2, special, '{10, 11, 40, 41}, 1);
      full_load("1 + 1 + 1 + 1 stall cycles", 40, -1, special, '{8, 19, 30, 51}, 1);
      full_load("3 + 1 stall cycles at skew 0", 40, 0, special, '{12, 13, 14, 33}, 1);
      full_load("4 stall cycles at skew 9", 40, 9, special, '{30, 31, 32, 33}, 1);
      full_load("5 stall cycles", 40, 1, special, '{20, 21, 22, 23, 24}, 1);
      full_load("6 stall cycles", 40, 1, special, '{20, 21, 22, 23, 24, 25}, 2);

      special[3] = LINE_POISONED;
      special[12] = LINE_CORRECTED;
      special[13] = LINE_POISONED;
      full_load("4 stall cycles over corrected and poisoned lines", 24, 2, special, '{18, 19, 20, 21}, 1);

      // The count starts again once the queue is empty
      special.delete();
      full_load("3 stall cycles, queue empties, 3 more", 40, 1, special, '{10, 11, 12, 58, 59, 60}, 0, 19, 8);
      full_load("3 stall cycles, a one-cycle gap, 2 more", 40, 1, special, '{10, 11, 12, 50, 51}, 1, 19, 1);
    endtask

    // -------------------------------------------------------------------------
    // test=slow_stream
    // -------------------------------------------------------------------------

    // Forty lines at full load, skew 0, with host_rd_ready low in cycles 30
    // to 33 of the stream, so that one line overflows. Then lines every
    // three cycles, each leaving one cycle in which a replay may be sent. The
    // overflowed tag must be offered soon after the first such cycle, while
    // the stream still runs.
    task test_slow_stream();
      int     full_lines = 40;
      int     slow_lines = 24;
      longint starts [$];
      longint start;
      longint free_cycle;
      longint deadline;
      int     next_line;
      int     tag;
      int     replay_tag;
      int     decoded_before;
      int     replays_before;
      int     stalls_before;
      int     overflows_before;

      ready_default    = 1;
      decoded_before   = decoded_count;
      replays_before   = replay_count;
      stalls_before    = stall_count;
      overflows_before = overflow_count;
      start = cycle + 6;
      if (start <= busy_a) start = busy_a + 1;
      if (start <= busy_b) start = busy_b + 1;
      for (int i = 0; i < full_lines; i++) starts.push_back(start + 2 * i);
      for (int i = 0; i < slow_lines; i++) starts.push_back(start + 2 * full_lines + 3 * i);
      for (int i = 30; i <= 33; i++) ready_low[start + i] = 1;

      // Lines issued two cycles ahead, each with the lowest free tag
      next_line  = 0;
      replay_tag = -1;
      free_cycle = -1;
      deadline   = -1;
      while (next_line < starts.size() || (free_cycle < 0 && cycle < starts[$] + 8)
             || (deadline >= 0 && cycle < deadline)) begin
        while (next_line < starts.size() && starts[next_line] <= cycle + 2) begin
          tag = lowest_free_tag();
          if (tag < 0) begin
            fail("slow stream: no free tag");
            break;
          end
          issue_line(LINE_CLEAN, tag, starts[next_line], starts[next_line]);
          next_line++;
        end

        if (replay_tag < 0 && overflow_count > overflows_before) begin
          replay_tag = overflow_tag;
          clear_counts(replay_tag);
        end
        if (replay_tag >= 0 && free_cycle < 0 && send_free && cycle > replay_cause[replay_tag] + REPLAY_MARGIN) begin
          free_cycle = cycle;
          deadline   = cycle + 1 + SLOW_STREAM_ALLOWANCE;
        end
        if (deadline >= 0 && cycle == deadline && replay_offers[replay_tag] == 0) begin
          fail($sformatf("slow stream: replay of tag %0d not offered by cycle %0d, although cycle %0d allowed it",
                         replay_tag, deadline - start, free_cycle - start));
        end
        @(cycle_done);
      end

      // The stream must still run when the replay is due
      if (replay_tag < 0) begin
        fail("slow stream: no line overflows");
      end else if (free_cycle < 0) begin
        fail("slow stream: bench found no cycle in which the replay may be sent");
      end else if (deadline >= starts[$]) begin
        fail($sformatf("slow stream: bench: first free cycle %0d is after the last line", free_cycle - start));
      end

      wait_quiet("slow stream");
      if (replay_tag >= 0) begin
        $display("BENCH SUMMARY slow stream: tag %0d overflows in cycle %0d, may be sent from cycle %0d, offered in cycle %0d",
                 replay_tag, replay_cause[replay_tag] - start, free_cycle - start, replay_first_offer[replay_tag] - start);
      end
      if (stall_count - stalls_before != 4) begin
        fail($sformatf("slow stream: %0d stall cycles, expected 4", stall_count - stalls_before));
      end
      if (overflow_count - overflows_before != 1) begin
        fail($sformatf("slow stream: %0d lines overflow, expected 1", overflow_count - overflows_before));
      end
      if (decoded_count - decoded_before != starts.size() - 1) begin
        fail($sformatf("slow stream: %0d lines returned, expected %0d", decoded_count - decoded_before,
                       starts.size() - 1));
      end
      if (replay_count - replays_before != 1) begin
        fail($sformatf("slow stream: %0d replays taken, expected 1", replay_count - replays_before));
      end
      if (replay_tag >= 0) expect_once("slow stream", replay_tag);
      check_registers("slow stream");
    endtask

    // -------------------------------------------------------------------------
    // test=replay_reset
    // -------------------------------------------------------------------------

    // Core reset input low from the next cycle for length cycles; returns in
    // the first cycle after the release edge
    task core_reset(int length);
      for (int i = 1; i <= length; i++) core_reset_low[cycle + i] = 1;
      wait_cycles(length + 1);
    endtask

    task test_replay_reset();
      longint      start;
      logic [31:0] data;
      logic [31:0] count_before;

      // Replays due, one held, at a core reset: none comes after it
      ready_default = 0;
      start = cycle + 4;
      issue_line(LINE_LATER_LOST_SECOND, 11, start, start + 2);
      issue_line(LINE_STORED_BAD_TAG, 4, start + 4, start + 7);
      issue_line(LINE_LATER_LOST_FIRST, 38, start + 10, start + 12);
      wait_offer("replays at a core reset", 11);
      wait_cycles(30);
      axi_read(12'h010, count_before);
      if (count_before !== 3) begin
        fail($sformatf("replays at a core reset: PROTOCOL_COUNT %0d, expected 3", count_before));
      end
      core_reset(3);
      ready_random       = 1;
      ready_high_max     = 3;
      ready_low_max      = 3;
      ready_long_percent = 0;
      wait_cycles(60);
      axi_read(12'h010, data);
      if (data !== count_before) begin
        fail($sformatf("core reset changed PROTOCOL_COUNT from %0d to %0d", count_before, data));
      end
      ready_random = 0;
      check_registers("replays at a core reset");

      // Decoded beats queued at a core reset, one line cut after beat 0
      ready_default = 0;
      start = cycle + 4;
      issue_line(LINE_CLEAN, 1, start, start + 1);
      issue_line(LINE_CORRECTED, 2, start + 2, start + 3);
      issue_line(LINE_CLEAN, 3, start + 4, start + 5);
      wait_shown("beats at a core reset", 1);
      wait_cycles(6);
      ready_high[cycle + 1] = 1;
      wait_cycles(1);
      core_reset(2);
      ready_default = 1;
      wait_cycles(40);
      clear_registers();

      // Halves that start in the first cycle after the release edge
      ready_default = 1;
      core_reset(4);
      issue_line(LINE_CLEAN, 44, cycle + 1, cycle + 1);
      issue_line(LINE_CORRECTED, 45, cycle + 3, cycle + 4);
      wait_quiet("first cycle after a core reset");
      core_reset(1);
      issue_line(LINE_CLEAN, 46, cycle + 1, cycle + 3);
      wait_quiet("first cycle after a short core reset");
      check_registers("first cycle after a core reset");

      // A replay caused right after a core reset, held with ready low
      clear_counts(47);
      ready_default = 0;
      core_reset(2);
      issue_line(LINE_LATER_LOST_SECOND, 47, cycle + 1, cycle + 3);
      wait_offer("replay after a core reset", 47);
      wait_cycles(5);
      ready_default = 1;
      wait_cycles(20);
      expect_once("replay after a core reset", 47);
      check_registers("replay after a core reset");

      // A register reset leaves the read path running
      ready_random       = 1;
      ready_high_max     = 4;
      ready_low_max      = 4;
      ready_long_percent = 5;
      fork
        storm_lines(40, 40, 10);
        begin
          wait_cycles(30);
          reg_cycle_start();
          reg_rst_n = 0;
          reg_cycle_start();
          if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'd0) begin
            fail("AXI readies or valids not 0 in register reset");
          end
          reg_cycle_start();
          reg_cycle_start();
          reg_rst_n = 1;
          reg_cycle_start();
          axi_arvalid = 1;
          axi_araddr  = 12'h000;
          if (axi_arready !== 1'b1) fail("axi_arready low in the first cycle after the register reset");
          reg_cycle_start();
          axi_arvalid = 0;
          reg_cycle_start();
          if (axi_rvalid !== 1'b1 || axi_rdata !== 32'h4E45_0002) begin
            fail($sformatf("read of ID after the register reset: rvalid %b, data %h", axi_rvalid, axi_rdata));
          end
        end
      join
      wait_quiet("register reset");
      ready_random  = 0;
      ready_default = 1;
      clear_registers();
      start = cycle + 4;
      clear_counts(8);
      issue_line(LINE_STORED_LOST_SECOND, 8, start, start + 3);
      check_registers("after a register reset");
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    task run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "idle_replay";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17);
      void'(random64());
      niort_codec::codec_init();

      watchdog_cycles = 40000;
      ready_default   = 1;
      decoded_seen    = 0;
      busy_a          = 0;
      busy_b          = 0;
      for (int i = 1; i <= 8; i++) core_reset_low[i] = 1;
      running = 1;

      wait_cycles(6);
      reg_cycle_start();
      reg_rst_n = 1;
      wait_cycles(8);

      case (test_name)
        "idle_replay":  test_idle_replay();
        "replay_storm": test_replay_storm();
        "stall_mix":    test_stall_mix();
        "overflow":     test_overflow();
        "replay_reset": test_replay_reset();
        "slow_stream":  test_slow_stream();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      wait_quiet("end of test");
      for (int t = 0; t < 64; t++) begin
        if (replay_due[t] || replay_planned[t]) fail($sformatf("replay of tag %0d never accepted", t));
      end
      $display("BENCH SUMMARY test %s: %0d cycles, %0d decoded, %0d replays, %0d overflows, %0d stall cycles",
               test_name, cycle, decoded_count, replay_count, overflow_count, stall_count);
      $display("BENCH SUMMARY at most %0d replays due at once", most_due);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d failures", failures);
      $finish;
    endtask

  endclass

endpackage
