// ----------------------------------------------------------------------------
// niort_compare_tb_pkg.sv: random stimulus of the grade compare bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package niort_compare_tb_pkg;

  import niort_codec_tb_pkg::*;

  // Outputs of one design, in the order of the module header
  typedef struct packed {
    logic [15:0]  scan_out;
    logic         phy_a_wr_valid;
    logic         phy_a_wr_first;
    logic [319:0] phy_a_wr_data;
    logic         phy_b_wr_valid;
    logic         phy_b_wr_first;
    logic [319:0] phy_b_wr_data;
    logic         host_rd_valid;
    logic [511:0] host_rd_data;
    logic [5:0]   host_rd_tag;
    logic         host_rd_last;
    logic         host_rd_poison;
    logic         host_rd_replay;
    logic         host_wr_ready;
    logic         axi_awready;
    logic         axi_wready;
    logic         axi_bvalid;
    logic [1:0]   axi_bresp;
    logic         axi_arready;
    logic         axi_rvalid;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         reg_irq;
  } outputs_t;

  // Inputs shared by both designs
  typedef struct packed {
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
    logic         host_rd_ready;
    logic         host_wr_valid;
    logic [511:0] host_wr_data;
    logic         host_wr_last;
    logic         axi_awvalid;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic [31:0]  axi_wdata;
    logic         axi_bready;
    logic         axi_arvalid;
    logic [11:0]  axi_araddr;
    logic         axi_rready;
  } inputs_t;

  typedef struct packed {
    logic         valid;
    logic         first;
    logic [5:0]   tag;
    logic [319:0] data;
  } phy_cycle_t;

  // Traffic mix of a test, with rates in percent per cycle or, where the
  // name says so, per mille
  typedef struct {
    int cycles;
    int read_percent;
    int backlog;
    int max_skew;
    int skew_change_percent;
    int error_percent;
    int break_percent;
    int order_percent;
    int ready_percent;
    int stall_run_permille;
    int stall_run_max;
    int write_percent;
    int write_gap_percent;
    int write_error_percent;
    int write_idle_max;
    int axi_percent;
    int inject_percent;
    int clear_percent;
    int fixed_device;
    int core_reset_permille;
    int reg_reset_permille;
  } profile_t;

  // Ways to break a half
  localparam int BREAK_SECOND    = 0;
  localparam int BREAK_FIRST     = 1;
  localparam int BREAK_TAG       = 2;
  localparam int BREAK_DUPLICATE = 3;
  localparam int BREAK_BOTH      = 4;
  localparam int BREAK_CUT       = 5;
  localparam int BREAK_KINDS     = 6;

  localparam int TAG_FREE  = 0;
  localparam int TAG_BUSY  = 1;
  localparam int TAG_STUCK = 2;

  localparam int STUCK_MAX = 6;

  function automatic bit profile_of(string name, output profile_t p);
    p = '{cycles: 300000, read_percent: 40, backlog: 24, max_skew: 12, skew_change_percent: 10,
          error_percent: 30, break_percent: 6, order_percent: 2, ready_percent: 95, stall_run_permille: 4,
          stall_run_max: 40, write_percent: 30, write_gap_percent: 20, write_error_percent: 5, write_idle_max: 4,
          axi_percent: 40, inject_percent: 25, clear_percent: 25, fixed_device: -1, core_reset_permille: 1,
          reg_reset_permille: 2};
    case (name)
      "reads": begin
        p.read_percent        = 60;
        p.max_skew            = 30;
        p.skew_change_percent = 25;
        p.error_percent       = 50;
        p.break_percent       = 15;
        p.order_percent       = 6;
        p.ready_percent       = 100;
        p.stall_run_permille  = 0;
        p.write_percent       = 10;
        p.axi_percent         = 20;
        p.core_reset_permille = 0;
        p.reg_reset_permille  = 0;
      end
      "stalls": begin
        p.read_percent        = 100;
        p.max_skew            = 6;
        p.skew_change_percent = 5;
        p.break_percent       = 2;
        p.order_percent       = 1;
        p.ready_percent       = 70;
        p.stall_run_permille  = 15;
        p.stall_run_max       = 200;
        p.write_percent       = 20;
        p.core_reset_permille = 0;
        p.reg_reset_permille  = 0;
      end
      "writes": begin
        p.read_percent        = 15;
        p.write_percent       = 90;
        p.write_gap_percent   = 35;
        p.write_error_percent = 12;
        p.axi_percent         = 80;
        p.inject_percent      = 70;
        p.core_reset_permille = 0;
        p.reg_reset_permille  = 0;
      end
      "registers": begin
        p.read_percent        = 45;
        p.error_percent       = 60;
        p.write_percent       = 40;
        p.axi_percent         = 95;
        p.inject_percent      = 30;
        p.ready_percent       = 85;
        p.core_reset_permille = 0;
        p.reg_reset_permille  = 0;
      end
      "resets": begin
        p.read_percent        = 60;
        p.break_percent       = 10;
        p.order_percent       = 3;
        p.ready_percent       = 85;
        p.write_percent       = 60;
        p.write_error_percent = 8;
        p.axi_percent         = 70;
        p.inject_percent      = 50;
        p.core_reset_permille = 6;
        p.reg_reset_permille  = 12;
      end
      "saturate": begin
        // Write framing errors at every other cycle and one device in error
        // on every line carry PROTOCOL_COUNT and DEVICE_COUNT past 0xFFFF
        p.cycles              = 200000;
        p.read_percent        = 100;
        p.max_skew            = 4;
        p.error_percent       = 100;
        p.fixed_device        = 7;
        p.break_percent       = 3;
        p.order_percent       = 1;
        p.ready_percent       = 100;
        p.stall_run_permille  = 1;
        p.write_percent       = 100;
        p.write_error_percent = 100;
        p.write_idle_max      = 0;
        p.axi_percent         = 10;
        p.inject_percent      = 10;
        p.clear_percent       = 0;
        p.core_reset_permille = 0;
        p.reg_reset_permille  = 0;
      end
      "mixed": ;
      default: return 0;
    endcase
    return 1;
  endfunction

  // Register addresses that the random traffic reads and writes
  localparam logic [11:0] ID_ADDRESS              = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS          = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS      = 12'h008;
  localparam logic [11:0] UNCORRECTABLE_ADDRESS   = 12'h00C;
  localparam logic [11:0] PROTOCOL_ADDRESS        = 12'h010;
  localparam logic [11:0] LAST_CORRECTED_ADDRESS  = 12'h014;
  localparam logic [11:0] LAST_POISONED_ADDRESS   = 12'h018;
  localparam logic [11:0] INJECT_CONTROL_ADDRESS  = 12'h020;
  localparam logic [11:0] INJECT_DEVICE_A_ADDRESS = 12'h024;
  localparam logic [11:0] INJECT_DEVICE_B_ADDRESS = 12'h028;
  localparam logic [11:0] INJECT_PATTERN_ADDRESS  = 12'h02C;
  localparam logic [11:0] DEVICE_COUNT_ADDRESS    = 12'h040;

  class niort_compare_stimulus;

    // ------------------------------------------------------------------------
    // Test state
    // ------------------------------------------------------------------------

    string    test_name;
    int       seed;
    profile_t profile;
    longint   cycle;
    longint   reg_cycle;
    bit       draining;
    longint   drain_start;
    bit       sweep_posted;
    longint   sweep_done;
    bit       done;
    inputs_t  drive;

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    int lines_issued;
    int lines_with_errors;
    int swapped_pairs;
    int breaks [BREAK_KINDS];
    int halves_started [2];
    int skew_zero;
    int read_beats;
    int decoded_lines;
    int poisoned_lines;
    int replays;
    int ready_low_cycles;
    int stall_runs;
    int write_beats;
    int write_errors;
    int bursts;
    int injected_bursts;
    int axi_writes;
    int axi_reads;
    int axi_errors;
    int arm_writes;
    int arm_reads_pending;
    int axi_abandoned;
    int core_resets;
    int core_reset_on_reg_edge;
    int core_reset_off_reg_edge;
    int core_release_on_reg_edge;
    int core_release_off_reg_edge;
    int reg_resets;
    int access_after_core_reset;
    int access_after_reg_reset;
    int tags_unanswered;
    int         irq_cycles;
    logic [7:0] status_seen;
    string      sweep_values;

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

    function bit chance_permille(int permille);
      return random_range(0, 999) < permille;
    endfunction

    function logic [511:0] random_beat();
      logic [511:0] value;

      for (int i = 0; i < 8; i++) value[64 * i +: 64] = random64();
      return value;
    endfunction

    function logic [319:0] random_word();
      logic [511:0] value;

      value = random_beat();
      return value[319:0];
    endfunction

    function new(string name, int seed_value, profile_t mix);
      test_name    = name;
      seed         = seed_value;
      profile      = mix;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed_value) * 64'h0000_0100_0000_01B3);
      if (random_state == 0) random_state = 1;
      for (int i = 0; i < 8; i++) void'(random64());
      niort_codec::codec_init();
      drive = '0;
      status_seen = '0;
      sweep_values = "";
      drive.axi_bready = 1;
      drive.axi_rready = 1;
      for (int t = 0; t < 64; t++) tag_state[t] = TAG_FREE;
      busy_until = '{0, 0};
      latency    = '{2, 4};
      rst_history = '0;
      noise       = '{random_word(), random_word()};
      write_noise = random_beat();
    endfunction

    // ------------------------------------------------------------------------
    // PHY read traffic: a controller issuing lines on free tags, each channel
    // returning its halves in issue order after a latency of its own
    // ------------------------------------------------------------------------

    phy_cycle_t schedule_a [longint];
    phy_cycle_t schedule_b [longint];
    longint     busy_until [2];
    int         latency [2];
    int         tag_state [64];
    int         next_tag;
    logic [319:0] noise [2];

    function void put_cycle(int channel, longint at, phy_cycle_t item);
      if (channel == 0) schedule_a[at] = item;
      else schedule_b[at] = item;
      if (at > busy_until[channel]) busy_until[channel] = at;
    endfunction

    function void drop_cycle(int channel, longint at);
      if (channel == 0) schedule_a.delete(at);
      else schedule_b.delete(at);
    endfunction

    function phy_cycle_t get_cycle(int channel, longint at);
      if (channel == 0) return schedule_a[at];
      return schedule_b[at];
    endfunction

    function void put_half(int channel, longint start, int tag, logic [319:0] group0, logic [319:0] group1);
      put_cycle(channel, start, '{1'b1, 1'b1, tag[5:0], group0});
      put_cycle(channel, start + 1, '{1'b1, 1'b0, tag[5:0], group1});
    endfunction

    function int take_tag();
      int stuck;

      for (int i = 0; i < 64; i++) begin
        int tag;

        tag = (next_tag + i) % 64;
        if (tag_state[tag] == TAG_FREE) begin
          next_tag = (tag + 1) % 64;
          tag_state[tag] = TAG_BUSY;
          return tag;
        end
      end
      return -1;
    endfunction

    function int stuck_count();
      int count;

      count = 0;
      foreach (tag_state[t]) if (tag_state[t] == TAG_STUCK) count++;
      return count;
    endfunction

    // A line with random data, clean or with one of four error kinds
    function phy_line_t line_words();
      phy_line_t   words;
      logic [63:0] pattern;
      int          device;
      int          other;

      words = niort_codec::encode_line({random_beat(), random_beat()});
      if (!chance(profile.error_percent)) return words;
      lines_with_errors++;
      device = random_range(0, 19);
      if (profile.fixed_device >= 0) return niort_codec::flip_device(words, profile.fixed_device, random64() | 64'h1);
      case (random_range(0, 3))
        0: begin
          pattern = random64();
          if (chance(50)) pattern = pattern & {8{8'(random_range(1, 255))}};
          if (pattern == 0) pattern = 64'h5A;
          words = niort_codec::flip_device(words, device, pattern);
        end
        1: begin
          other = (device + random_range(1, 19)) % 20;
          words = niort_codec::flip_device(words, device, random64() | 64'h1);
          words = niort_codec::flip_device(words, other, random64() | 64'h100);
        end
        2: begin
          words[random_range(0, 1279)] ^= 1'b1;
        end
        default: begin
          other = random_range(2, 5);
          for (int i = 0; i < other; i++) words[random_range(0, 1279)] ^= 1'b1;
        end
      endcase
      return words;
    endfunction

    function void move_latencies();
      for (int c = 0; c < 2; c++) begin
        if (chance(profile.skew_change_percent)) latency[c] = random_range(0, profile.max_skew);
      end
    endfunction

    function bit channels_have_room();
      return busy_until[0] < cycle + profile.backlog && busy_until[1] < cycle + profile.backlog;
    endfunction

    function void issue_line(longint earliest);
      int        tag;
      phy_line_t words;
      longint    start [2];

      tag = take_tag();
      if (tag < 0) return;
      move_latencies();
      words = line_words();
      for (int c = 0; c < 2; c++) begin
        start[c] = earliest + latency[c];
        if (start[c] <= busy_until[c]) start[c] = busy_until[c] + 1;
      end
      put_half(0, start[0], tag, words[319:0], words[959:640]);
      put_half(1, start[1], tag, words[639:320], words[1279:960]);
      if (start[0] == start[1]) skew_zero++;
      lines_issued++;
      if (chance(profile.break_percent)) break_half(tag, start);
    endfunction

    // Two lines whose halves come in opposite order on the two channels
    function void issue_swapped_pair(longint earliest);
      int        tag [2];
      phy_line_t words [2];
      longint    start [2];

      tag[0] = take_tag();
      if (tag[0] < 0) return;
      tag[1] = take_tag();
      if (tag[1] < 0) begin
        tag_state[tag[0]] = TAG_FREE;
        return;
      end
      move_latencies();
      for (int i = 0; i < 2; i++) words[i] = line_words();
      for (int c = 0; c < 2; c++) begin
        start[c] = earliest + latency[c];
        if (start[c] <= busy_until[c]) start[c] = busy_until[c] + 1;
      end
      put_half(0, start[0], tag[0], words[0][319:0], words[0][959:640]);
      put_half(0, start[0] + 2 + random_range(0, 1), tag[1], words[1][319:0], words[1][959:640]);
      put_half(1, start[1], tag[1], words[1][639:320], words[1][1279:960]);
      put_half(1, start[1] + 2 + random_range(0, 1), tag[0], words[0][639:320], words[0][1279:960]);
      lines_issued += 2;
      swapped_pairs++;
    endfunction

    // Spoil one half of a line just scheduled
    function void break_half(int tag, longint start [2]);
      int         channel;
      int         other;
      int         kind;
      phy_cycle_t item;

      channel = random_range(0, 1);
      kind    = random_range(0, BREAK_KINDS - 1);
      if (kind == BREAK_BOTH && stuck_count() >= STUCK_MAX) kind = BREAK_SECOND;
      case (kind)
        BREAK_SECOND, BREAK_CUT: begin
          drop_cycle(channel, start[channel] + 1);
          // The next half on this channel may start in the lost cycle
          if (kind == BREAK_CUT) busy_until[channel] = start[channel];
        end
        BREAK_FIRST: drop_cycle(channel, start[channel]);
        BREAK_TAG: begin
          item = get_cycle(channel, start[channel] + 1);
          item.tag ^= 6'(1 << random_range(0, 5));
          put_cycle(channel, start[channel] + 1, item);
        end
        BREAK_DUPLICATE: begin
          // Sent again by the channel whose half comes first, and over before
          // the partner half starts, so that it meets a pending tag
          channel = (start[0] <= start[1]) ? 0 : 1;
          other   = 1 - channel;
          if (busy_until[channel] + 3 > start[other]) return;
          put_half(channel, busy_until[channel] + 1, tag, get_cycle(channel, start[channel]).data,
                   get_cycle(channel, start[channel] + 1).data);
        end
        BREAK_BOTH: begin
          drop_cycle(channel, start[channel]);
          drop_cycle(channel, start[channel] + 1);
          tag_state[tag] = TAG_STUCK;
        end
        default: ;
      endcase
      breaks[kind]++;
    endfunction

    function phy_cycle_t phy_drive(int channel);
      phy_cycle_t item;

      if (channel == 0 && schedule_a.exists(cycle)) begin
        item = schedule_a[cycle];
        schedule_a.delete(cycle);
      end else if (channel == 1 && schedule_b.exists(cycle)) begin
        item = schedule_b[cycle];
        schedule_b.delete(cycle);
      end else begin
        // Idle cycles carry noise on every pin but valid
        item = '{1'b0, 1'(random64() >> 63), 6'(random64() >> 58), noise[channel]};
        if (chance(20)) noise[channel] = random_word();
      end
      if (item.valid && item.first) halves_started[channel]++;
      return item;
    endfunction

    // Everything scheduled is dropped and every tag is free again
    function void flush_reads();
      schedule_a.delete();
      schedule_b.delete();
      busy_until = '{cycle - 1, cycle - 1};
      for (int t = 0; t < 64; t++) tag_state[t] = TAG_FREE;
    endfunction

    // ------------------------------------------------------------------------
    // Host read-return port
    // ------------------------------------------------------------------------

    int stall_left;

    function bit ready_drive();
      if (draining) return 1;
      if (stall_left > 0) begin
        stall_left--;
        return 0;
      end
      if (chance_permille(profile.stall_run_permille)) begin
        stall_left = random_range(4, profile.stall_run_max);
        stall_runs++;
        return 0;
      end
      return chance(profile.ready_percent);
    endfunction

    function void watch_read(outputs_t seen, bit ready);
      if (!(seen.host_rd_valid === 1'b1 && ready)) return;
      read_beats++;
      if (seen.host_rd_last !== 1'b1) return;
      if (seen.host_rd_replay === 1'b1) replays++;
      else if (seen.host_rd_poison === 1'b1) poisoned_lines++;
      else decoded_lines++;
      if (!$isunknown(seen.host_rd_tag) && tag_state[seen.host_rd_tag] == TAG_BUSY) tag_state[seen.host_rd_tag] = TAG_FREE;
    endfunction

    // ------------------------------------------------------------------------
    // Host write port: beats with gaps and framing errors
    // ------------------------------------------------------------------------

    typedef struct {
      int           idle;
      bit           last;
      logic [511:0] data;
    } write_beat_t;

    write_beat_t  write_queue_beats [$];
    logic [511:0] write_noise;

    function void post_beat(int idle, bit last);
      write_queue_beats.push_back('{idle: idle, last: last, data: random_beat()});
    endfunction

    function void post_write_line();
      int gap;
      int idle;

      gap  = chance(profile.write_gap_percent) ? random_range(1, 6) : 0;
      idle = chance(50) ? 0 : random_range(0, profile.write_idle_max);
      if (chance(profile.write_error_percent)) begin
        write_errors++;
        case (random_range(0, 2))
          0: begin
            // Beat 0 over a held beat 0
            post_beat(idle, 0);
            post_beat(random_range(0, 3), 0);
            post_beat(gap, 1);
          end
          1: post_beat(idle, 1);
          default: post_beat(idle, 0);
        endcase
        return;
      end
      post_beat(idle, 0);
      post_beat(gap, 1);
    endfunction

    // Valid holds its beat until ready takes it
    function void write_drive(outputs_t seen);
      if (write_queue_beats.size() > 0 && write_queue_beats[0].idle == 0) begin
        drive.host_wr_valid = 1;
        drive.host_wr_last  = write_queue_beats[0].last;
        drive.host_wr_data  = write_queue_beats[0].data;
        if (seen.host_wr_ready === 1'b1) begin
          void'(write_queue_beats.pop_front());
          write_beats++;
        end
        return;
      end
      if (write_queue_beats.size() > 0) write_queue_beats[0].idle--;
      drive.host_wr_valid = 0;
      drive.host_wr_last  = 1'(random64() >> 63);
      if (chance(30)) write_noise = random_beat();
      drive.host_wr_data = write_noise;
    endfunction

    // A burst that does not decode clean carries an injected error
    bit           burst_open;
    logic [639:0] burst_group0;

    function void watch_write(outputs_t seen);
      phy_line_t  words;
      host_line_t data;
      bit         corrected;
      bit         poisoned;
      int         device;

      if (burst_open && seen.phy_a_wr_valid === 1'b1 && seen.phy_a_wr_first === 1'b0) begin
        words = {seen.phy_b_wr_data, seen.phy_a_wr_data, burst_group0};
        niort_codec::decode_line(words, data, corrected, poisoned, device);
        bursts++;
        if (corrected || poisoned) injected_bursts++;
      end
      burst_open = seen.phy_a_wr_valid === 1'b1 && seen.phy_a_wr_first === 1'b1;
      burst_group0 = {seen.phy_b_wr_data, seen.phy_a_wr_data};
    endfunction

    // ------------------------------------------------------------------------
    // AXI4-Lite master, one write and one read in flight
    // ------------------------------------------------------------------------

    typedef struct {
      logic [11:0] address;
      logic [31:0] data;
      int          address_wait;
      int          data_wait;
      int          response_wait;
    } axi_request_t;

    axi_request_t axi_write_queue [$];
    axi_request_t axi_read_queue [$];
    bit           write_busy;
    axi_request_t write_now;
    bit           aw_done;
    bit           w_done;
    bit           read_busy;
    axi_request_t read_now;
    bit           ar_done;

    function void post_write(logic [11:0] address, logic [31:0] data);
      axi_write_queue.push_back('{address: address, data: data, address_wait: wait_of(), data_wait: wait_of(),
                                  response_wait: wait_of()});
    endfunction

    function void post_read(logic [11:0] address);
      axi_read_queue.push_back('{address: address, data: '0, address_wait: wait_of(), data_wait: 0,
                                 response_wait: wait_of()});
    endfunction

    function int wait_of();
      return chance(60) ? 0 : random_range(1, 3);
    endfunction

    function logic [11:0] random_address();
      case (random_range(0, 9))
        0, 1, 2: return 12'(random_range(0, 6) * 4);
        3, 4:    return INJECT_CONTROL_ADDRESS + 12'(random_range(0, 3) * 4);
        5, 6, 7: return DEVICE_COUNT_ADDRESS + 12'(random_range(0, 19) * 4);
        8:       return 12'(random_range(0, 'h90)) | 12'(random_range(1, 3));
        default: begin
          // Unmapped words
          case (random_range(0, 3))
            0:       return 12'h01C;
            1:       return 12'h030 + 12'(random_range(0, 3) * 4);
            2:       return 12'h090 + 12'(random_range(0, 16) * 4);
            default: return 12'(random64()) & 12'hFFC;
          endcase
        end
      endcase
    endfunction

    function logic [31:0] device_select();
      logic [31:0] value;

      value = random64();
      if (chance(75)) value = {24'(value >> 8), chance(75), 2'b00, 5'(random_range(0, chance(85) ? 19 : 31))};
      return value;
    endfunction

    // Devices, pattern and arm, as firmware sets up one injection
    function void post_injection();
      if (chance(70)) post_write(INJECT_DEVICE_A_ADDRESS, device_select());
      if (chance(50)) post_write(INJECT_DEVICE_B_ADDRESS, device_select());
      if (chance(70)) post_write(INJECT_PATTERN_ADDRESS, chance(10) ? 32'h0 : 32'(random64()));
      case (random_range(0, 9))
        0:       post_write(INJECT_CONTROL_ADDRESS, 32'hFFFF_FFFE);
        1:       post_write(INJECT_CONTROL_ADDRESS, 32'hFFFF_FFFF);
        default: post_write(INJECT_CONTROL_ADDRESS, 32'h1);
      endcase
      if (chance(60)) post_read(INJECT_CONTROL_ADDRESS);
    endfunction

    function void post_random_access();
      if (chance(profile.inject_percent)) begin
        post_injection();
        return;
      end
      if (chance(55)) begin
        post_read(random_address());
        return;
      end
      if (chance(profile.clear_percent)) begin
        if (chance(50)) post_write(chance(50) ? UNCORRECTABLE_ADDRESS : PROTOCOL_ADDRESS, 32'(random64()));
        else post_write(DEVICE_COUNT_ADDRESS + 12'(random_range(0, 19) * 4), 32'(random64()));
        return;
      end
      case (random_range(0, 5))
        0, 1: post_write(STATUS_ADDRESS, chance(50) ? 32'hFF : 32'(random64()));
        2:    post_write(IRQ_ENABLE_ADDRESS, chance(20) ? 32'hFFFF_FFFF : 32'(random64()));
        3:    post_write(chance(50) ? ID_ADDRESS : LAST_CORRECTED_ADDRESS + 12'(random_range(0, 1) * 4),
                         32'(random64()));
        default: begin
          // Any word but the counters
          post_write(random_address(), 32'(random64()));
          if (profile.clear_percent == 0 && (axi_write_queue[$].address == PROTOCOL_ADDRESS
              || axi_write_queue[$].address == UNCORRECTABLE_ADDRESS || axi_write_queue[$].address >= DEVICE_COUNT_ADDRESS)) begin
            axi_write_queue[$].address = STATUS_ADDRESS;
          end
        end
      endcase
    endfunction

    // Every register, read once at the end of a test
    function void post_sweep();
      for (int a = 0; a <= 'h2C; a += 4) post_read(12'(a));
      for (int d = 0; d < 20; d++) post_read(DEVICE_COUNT_ADDRESS + 12'(4 * d));
    endfunction

    function void axi_drive(outputs_t seen);
      drive.axi_awvalid = 0;
      drive.axi_wvalid  = 0;
      drive.axi_arvalid = 0;
      drive.axi_awaddr  = 12'(random64());
      drive.axi_wdata   = 32'(random64());
      drive.axi_araddr  = 12'(random64());

      // Write channel
      if (!write_busy && axi_write_queue.size() > 0) begin
        write_now  = axi_write_queue.pop_front();
        write_busy = 1;
        aw_done    = 0;
        w_done     = 0;
      end
      if (write_busy) begin
        if (!aw_done) begin
          if (write_now.address_wait > 0) write_now.address_wait--;
          else begin
            drive.axi_awvalid = 1;
            drive.axi_awaddr  = write_now.address;
            if (seen.axi_awready === 1'b1) aw_done = 1;
          end
        end
        if (!w_done) begin
          if (write_now.data_wait > 0) write_now.data_wait--;
          else begin
            drive.axi_wvalid = 1;
            drive.axi_wdata  = write_now.data;
            if (seen.axi_wready === 1'b1) w_done = 1;
          end
        end
        drive.axi_bready = 0;
        if (seen.axi_bvalid === 1'b1) begin
          if (write_now.response_wait > 0) write_now.response_wait--;
          else begin
            drive.axi_bready = 1;
            axi_writes++;
            if (seen.axi_bresp !== 2'b00) axi_errors++;
            if (write_now.address == INJECT_CONTROL_ADDRESS && write_now.data[0]) arm_writes++;
            write_busy = 0;
          end
        end
      end else begin
        drive.axi_bready = 1'(random64() >> 63);
      end

      // Read channel
      if (!read_busy && axi_read_queue.size() > 0) begin
        read_now  = axi_read_queue.pop_front();
        read_busy = 1;
        ar_done   = 0;
      end
      if (read_busy) begin
        if (!ar_done) begin
          if (read_now.address_wait > 0) read_now.address_wait--;
          else begin
            drive.axi_arvalid = 1;
            drive.axi_araddr  = read_now.address;
            if (seen.axi_arready === 1'b1) ar_done = 1;
          end
        end
        drive.axi_rready = 0;
        if (seen.axi_rvalid === 1'b1) begin
          if (read_now.response_wait > 0) read_now.response_wait--;
          else begin
            drive.axi_rready = 1;
            axi_reads++;
            if (seen.axi_rresp !== 2'b00) axi_errors++;
            if (read_now.address == INJECT_CONTROL_ADDRESS && seen.axi_rdata[0] === 1'b1) arm_reads_pending++;
            if (read_now.address == STATUS_ADDRESS && !$isunknown(seen.axi_rdata)) status_seen |= seen.axi_rdata[7:0];
            if (sweep_posted) sweep_values = {sweep_values, $sformatf(" %03h=%0h", read_now.address, seen.axi_rdata)};
            read_busy = 0;
          end
        end
      end else begin
        drive.axi_rready = 1'(random64() >> 63);
      end
    endfunction

    // A transfer taken at the reset edge gets no response
    function void axi_abandon();
      if (write_busy) axi_abandoned++;
      if (read_busy) axi_abandoned++;
      write_busy = 0;
      read_busy  = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    int         core_reset_left;
    int         reg_reset_left;
    logic [1:0] rst_history;
    bit         reg_reset_previous;

    // ------------------------------------------------------------------------
    // Cycle step at every falling clk edge, with the cycle's outputs in seen
    // and its inputs left in drive. register_edge is set in the first clk
    // cycle of each register cycle, in which the register inputs are driven.
    // ------------------------------------------------------------------------

    function void step(outputs_t seen, bit register_edge);
      bit first_after_release;
      bit in_reset;
      bit reset_edge;

      cycle++;
      if (seen.reg_irq === 1'b1) irq_cycles++;
      if (!draining && cycle > profile.cycles) begin
        draining    = 1;
        drain_start = cycle;
        stall_left  = 0;
      end

      // Core reset: internal reset active in the cycles after rst_n was low
      if (core_reset_left == 0 && !draining && cycle > 8 && chance_permille(profile.core_reset_permille)) begin
        core_reset_left = chance(15) ? random_range(13, 40) : random_range(1, 12);
        core_resets++;
        if (register_edge) core_reset_off_reg_edge++;
        else core_reset_on_reg_edge++;
      end
      if (cycle <= 3) core_reset_left = 1;
      drive.rst_n = (core_reset_left == 0);
      if (core_reset_left > 0) core_reset_left--;
      first_after_release = rst_history == 2'b01;
      in_reset = !drive.rst_n || !rst_history[0];
      if (first_after_release && cycle > 8) begin
        if (register_edge) core_release_on_reg_edge++;
        else core_release_off_reg_edge++;
      end
      rst_history = {rst_history[0], drive.rst_n};

      // Host read port
      drive.host_rd_ready = ready_drive();
      if (!drive.host_rd_ready) ready_low_cycles++;
      watch_read(seen, drive.host_rd_ready);
      watch_write(seen);

      // PHY reads, with a half in the first cycle after a core reset now and
      // then
      if (first_after_release) begin
        flush_reads();
        if (!draining && chance(50)) begin
          latency = '{random_range(0, 1), random_range(0, 3)};
          issue_line(cycle - latency[0]);
          access_after_core_reset++;
        end
      end
      if (!draining && !in_reset && channels_have_room() && chance(profile.read_percent)) begin
        if (chance(profile.order_percent)) issue_swapped_pair(cycle + 1);
        else issue_line(cycle + 1);
      end
      begin
        phy_cycle_t a;
        phy_cycle_t b;

        a = phy_drive(0);
        b = phy_drive(1);
        {drive.phy_a_rd_valid, drive.phy_a_rd_first, drive.phy_a_rd_tag, drive.phy_a_rd_data} = a;
        {drive.phy_b_rd_valid, drive.phy_b_rd_first, drive.phy_b_rd_tag, drive.phy_b_rd_data} = b;
      end

      // Host writes
      if (!draining && write_queue_beats.size() < 3 && chance(profile.write_percent)) post_write_line();
      write_drive(seen);

      // Register cycle
      if (register_edge) begin
        reg_cycle++;
        if (reg_reset_left == 0 && !draining && reg_cycle > 4 && chance_permille(profile.reg_reset_permille)) begin
          reg_reset_left = random_range(1, 5);
          reg_resets++;
        end
        if (reg_cycle <= 2) reg_reset_left = 1;
        drive.reg_rst_n = (reg_reset_left == 0);
        if (reg_reset_left > 0) reg_reset_left--;
        reset_edge = !drive.reg_rst_n && reg_reset_previous;
        reg_reset_previous = drive.reg_rst_n;

        if (!draining && axi_write_queue.size() + axi_read_queue.size() < 4 && chance(profile.axi_percent)) begin
          post_random_access();
        end
        axi_drive(seen);
        if (reset_edge) axi_abandon();

        // An access waits at the port for the first cycle after the release
        if (!drive.reg_rst_n && reg_reset_left == 0 && reg_cycle > 4 && chance(70)) begin
          if (chance(50)) post_read(random_address());
          else post_injection();
          access_after_reg_reset++;
        end
      end

      // End of test: wait for every answer, then read every register
      if (draining && !sweep_posted && (reads_settled() || cycle > drain_start + 2000)) begin
        post_sweep();
        sweep_posted = 1;
      end
      if (sweep_posted && sweep_done == 0 && !write_busy && !read_busy && axi_write_queue.size() == 0
          && axi_read_queue.size() == 0) begin
        sweep_done = cycle;
      end
      if (sweep_done != 0 && cycle > sweep_done + 16) begin
        foreach (tag_state[t]) if (tag_state[t] == TAG_BUSY) tags_unanswered++;
        done = 1;
      end
    endfunction

    function bit reads_settled();
      if (busy_until[0] >= cycle || busy_until[1] >= cycle || write_queue_beats.size() > 0) return 0;
      foreach (tag_state[t]) if (tag_state[t] == TAG_BUSY) return 0;
      return cycle > drain_start + 40;
    endfunction

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    function int transactions();
      return halves_started[0] + halves_started[1] + read_beats + write_beats + bursts + axi_writes + axi_reads;
    endfunction

    function void report();
      $display("COMPARE READS lines=%0d with_errors=%0d swapped_pairs=%0d skew_zero=%0d halves_a=%0d halves_b=%0d",
               lines_issued, lines_with_errors, swapped_pairs, skew_zero, halves_started[0], halves_started[1]);
      $display("COMPARE BREAKS second=%0d first=%0d tag=%0d duplicate=%0d both=%0d cut=%0d",
               breaks[BREAK_SECOND], breaks[BREAK_FIRST], breaks[BREAK_TAG], breaks[BREAK_DUPLICATE],
               breaks[BREAK_BOTH], breaks[BREAK_CUT]);
      $display("COMPARE RETURN beats=%0d decoded=%0d poisoned=%0d replays=%0d ready_low=%0d stall_runs=%0d unanswered=%0d",
               read_beats, decoded_lines, poisoned_lines, replays, ready_low_cycles, stall_runs, tags_unanswered);
      $display("COMPARE WRITES beats=%0d framing_cases=%0d bursts=%0d injected=%0d",
               write_beats, write_errors, bursts, injected_bursts);
      $display("COMPARE AXI writes=%0d reads=%0d error_responses=%0d arm_writes=%0d arm_reads_pending=%0d abandoned=%0d",
               axi_writes, axi_reads, axi_errors, arm_writes, arm_reads_pending, axi_abandoned);
      $display("COMPARE STATUS bits_seen=%08b irq_cycles=%0d registers at the end%s", status_seen, irq_cycles,
               sweep_values);
      $display("COMPARE RESETS core=%0d edge_on_reg_edge=%0d edge_off_reg_edge=%0d released_on_reg_edge=%0d released_off_reg_edge=%0d register=%0d half_after_core=%0d access_after_register=%0d",
               core_resets, core_reset_on_reg_edge, core_reset_off_reg_edge, core_release_on_reg_edge,
               core_release_off_reg_edge, reg_resets, access_after_core_reset, access_after_reg_reset);
    endfunction

  endclass

endpackage
