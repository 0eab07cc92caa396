// ----------------------------------------------------------------------------
// niort_collision_tb_pkg.sv: alignment rule model and collision tests
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package niort_collision_tb_pkg;

  import niort_codec_tb_pkg::*;
  import niort_replay_tb_pkg::*;

  // Responses
  localparam int KIND_NONE     = 0;
  localparam int KIND_DECODED  = 1;
  localparam int KIND_POISONED = 2;
  localparam int KIND_REPLAY   = 3;

  // How a half is sent
  localparam int HALF_GOOD        = 0;
  localparam int HALF_LOST_SECOND = 1;
  localparam int HALF_BAD_TAG     = 2;
  localparam int HALF_LOST_FIRST  = 3;

  // Roles of a half in the alignment buffer
  localparam int ROLE_NONE      = 0;
  localparam int ROLE_STORED    = 1;
  localparam int ROLE_REFUSED   = 2;
  localparam int ROLE_BLOCKED   = 3;
  localparam int ROLE_LATER     = 4;
  localparam int ROLE_DUPLICATE = 5;
  localparam int ROLE_BYPASS    = 6;

  // Rows of the derivative's table in the interface document, section 3.6,
  // and lines that complete next to a line of rows 1 to 3 (section 3.3)
  localparam int ROW_NONE   = 0;
  localparam int ROW_WRITE  = 1;
  localparam int ROW_READ   = 2;
  localparam int ROW_THIRD  = 3;
  localparam int ROW_FOLLOW = 4;

  // Events and decisions this many cycles before a reset edge may or may
  // not reach the register file and the host port
  localparam int RESET_SHADOW = 14;

  typedef struct packed {
    logic [5:0]    tag;
    logic [1:0]    kind;
    logic [2:0]    row;
    logic [5:0]    neighbour;
    logic [1023:0] data;
  } decision_t;

  typedef struct packed {
    longint     cycle;
    logic [7:0] mask;
    logic       uncertain;
  } event_t;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_DECODED:  return "decoded";
      KIND_POISONED: return "poisoned";
      KIND_REPLAY:   return "replay";
      default:       return "none";
    endcase
  endfunction

  // ==========================================================================
  // Alignment rules of the interface document, one cycle at a time
  // ==========================================================================

  class niort_align_model;

    // The register-file derivative's port rules, else the ten-SRAM design
    bit           register_file;
    longint       now;

    bit           previous_first [2];
    logic [5:0]   previous_tag [2];
    int           role [2];
    logic [319:0] group0 [2];
    bit           port_lost [2];
    bit           partner_good [2];

    bit           pending [64];
    int           owner [64];
    bit           failed [64];
    longint       failed_cycle [64];
    int           row [64];
    logic [319:0] stored0 [64];
    logic [319:0] stored1 [64];

    longint       decoded_cycle;
    longint       read_row_cycle;
    decision_t    decisions [$];
    decision_t    decided_before [$];
    logic [7:0]   events [$];
    string        undefined [$];

    function new(bit file_rules);
      register_file = file_rules;
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < 2; c++) begin
        previous_first[c] = 0;
        previous_tag[c]   = 0;
        role[c]           = ROLE_NONE;
        port_lost[c]      = 0;
        partner_good[c]   = 0;
      end
      for (int t = 0; t < 64; t++) begin
        pending[t]      = 0;
        owner[t]        = 0;
        failed[t]       = 0;
        failed_cycle[t] = 0;
        row[t]          = ROW_NONE;
      end
      decoded_cycle  = -100;
      read_row_cycle = -100;
      decided_before.delete();
    endfunction

    // A half is on a port
    function bit busy();
      return previous_first[0] || previous_first[1];
    endfunction

    function void count(logic [7:0] mask);
      events.push_back(mask);
    endfunction

    function void decide(int tag, int kind, logic [1023:0] data);
      decision_t item;

      item = '{tag: tag[5:0], kind: kind[1:0], row: row[tag][2:0], neighbour: 6'd0, data: data};
      decisions.push_back(item);
    endfunction

    function void replay(int tag);
      decide(tag, KIND_REPLAY, '0);
    endfunction

    function void decode(int tag, phy_line_t words);
      host_line_t data;
      bit         corrected;
      bit         poisoned;
      int         device;

      niort_codec::decode_line(words, data, corrected, poisoned, device);
      if (corrected) count(CORRECTED);
      if (poisoned) count(POISONED);
      decide(tag, poisoned ? KIND_POISONED : KIND_DECODED, data);
      decoded_cycle = now;
    endfunction

    // A later half ends good on channel c. A line whose stored half was not
    // written has failed set and counts no second ORDER.
    function void complete(int c, int tag, logic [319:0] group1);
      phy_line_t words;
      int        o;

      if (row[tag] == ROW_NONE && read_row_cycle == now - 1) row[tag] = ROW_THIRD;
      if (failed[tag]) begin
        replay(tag);
      end else if (port_lost[c] || decoded_cycle == now - 1) begin
        replay(tag);
        count(ORDER);
      end else begin
        o = owner[tag];
        words = '0;
        words[o * 320 +: 320]       = stored0[tag];
        words[(2 + o) * 320 +: 320] = stored1[tag];
        words[c * 320 +: 320]       = group0[c];
        words[(2 + c) * 320 +: 320] = group1;
        decode(tag, words);
      end
    endfunction

    function void step(longint cycle, bit in_reset,
                       bit valid_a, bit first_a, logic [5:0] tag_a, logic [319:0] data_a,
                       bit valid_b, bit first_b, logic [5:0] tag_b, logic [319:0] data_b);
      bit           valid [2];
      bit           first [2];
      logic [5:0]   tag [2];
      logic [319:0] data [2];
      bit           end_good [2];
      bit           end_broken [2];
      bit           start [2];
      bit           lost [2];
      bit           write_group1 [2];
      bit           read_group1 [2];
      int           class_of [2];
      int           t;
      int           u;
      int           first_decision;
      decision_t    item;
      phy_line_t    words;

      now = cycle;
      if (in_reset) begin
        clear();
        return;
      end
      first_decision = decisions.size();
      valid = '{valid_a, valid_b};
      first = '{first_a, first_b};
      tag   = '{tag_a, tag_b};
      data  = '{data_a, data_b};

      // Framing check
      for (int c = 0; c < 2; c++) begin
        end_good[c]   = 0;
        end_broken[c] = 0;
        start[c]      = 0;
        lost[c]       = 0;
        if (previous_first[c]) begin
          if (valid[c] && !first[c] && tag[c] == previous_tag[c]) begin
            end_good[c] = 1;
          end else begin
            end_broken[c] = 1;
            start[c]      = valid[c] && first[c];
          end
        end else if (valid[c]) begin
          start[c] = first[c];
          lost[c]  = !first[c];
        end
      end

      // Group 1 requests of the derivative's ports, decided from the state
      // at the start of the cycle, so a half that breaks now still makes them
      for (int c = 0; c < 2; c++) begin
        t = previous_tag[c];
        write_group1[c] = previous_first[c] && role[c] == ROLE_STORED && !start[c];
        read_group1[c]  = previous_first[c] && role[c] == ROLE_LATER && !port_lost[c] && !start[c] && !failed[t]
                          && decoded_cycle != now - 1;
      end

      // Halves that end in this cycle
      for (int c = 0; c < 2; c++) begin
        if (end_good[c] || end_broken[c]) begin
          t = previous_tag[c];
          case (role[c])
            ROLE_STORED: begin
              if (end_good[c]) begin
                stored1[t] = data[c];
              end else begin
                failed[t]       = 1;
                failed_cycle[t] = now;
                count(FRAMING);
              end
            end
            ROLE_REFUSED: begin
              if (end_broken[c]) count(FRAMING);
              else if (end_good[0]) count(ORDER);
            end
            ROLE_BLOCKED: begin
              if (end_broken[c]) count(FRAMING);
              else if (partner_good[c]) count(ORDER);
            end
            ROLE_LATER: begin
              if (row[t] == ROW_READ) read_row_cycle = now;
              if (end_broken[c]) begin
                replay(t);
                count(FRAMING);
              end else begin
                complete(c, t, data[c]);
              end
            end
            ROLE_DUPLICATE: begin
              count(DUPLICATE);
              if (end_broken[c]) count(FRAMING);
            end
            ROLE_BYPASS: begin
              if (c == 0) begin
                if (end_broken[0]) count(FRAMING);
                if (end_broken[1]) count(FRAMING);
                if (end_good[0] && end_good[1]) begin
                  if (decoded_cycle == now - 1) begin
                    replay(t);
                    count(ORDER);
                  end else begin
                    words = {data[1], data[0], group0[1], group0[0]};
                    decode(t, words);
                  end
                end else begin
                  replay(t);
                end
              end
            end
            default: ;
          endcase
        end
      end

      // Halves whose first cycle was lost, classified when detected
      for (int c = 0; c < 2; c++) begin
        if (lost[c]) begin
          u = tag[c];
          if ((start[1 - c] || lost[1 - c]) && tag[1 - c] == tag[c]) begin
            undefined.push_back($sformatf("tag %0d: a lost first cycle meets a half of the same tag", u));
          end
          if (!pending[u]) begin
            pending[u]      = 1;
            owner[u]        = c;
            failed[u]       = 1;
            failed_cycle[u] = now;
            row[u]          = ROW_NONE;
            count(FRAMING);
          end else if (owner[u] != c) begin
            pending[u] = 0;
            replay(u);
            count(FRAMING);
          end else begin
            count(DUPLICATE);
            count(FRAMING);
          end
        end
      end

      // A line of no row that completes in the same cycle as a line of a
      // row, or one cycle after it, follows that line. A line of the cycle
      // before is taken first.
      for (int i = first_decision; i < decisions.size(); i++) begin
        item = decisions[i];
        if (item.row != ROW_NONE) continue;
        foreach (decided_before[j]) begin
          if (item.row == ROW_NONE && decided_before[j].row != ROW_NONE) begin
            item.row       = ROW_FOLLOW;
            item.neighbour = decided_before[j].tag;
          end
        end
        for (int j = first_decision; j < decisions.size(); j++) begin
          if (item.row == ROW_NONE && j != i && decisions[j].row != ROW_NONE) begin
            item.row       = ROW_FOLLOW;
            item.neighbour = decisions[j].tag;
          end
        end
        decisions[i] = item;
      end
      decided_before.delete();
      for (int i = first_decision; i < decisions.size(); i++) decided_before.push_back(decisions[i]);

      // First cycles, classified against the table before this cycle
      for (int c = 0; c < 2; c++) begin
        class_of[c]  = ROLE_NONE;
        role[c]      = ROLE_NONE;
        port_lost[c] = 0;
        if (start[c]) begin
          t = tag[c];
          if (!pending[t]) class_of[c] = ROLE_STORED;
          else if (owner[t] != c) class_of[c] = ROLE_LATER;
          else class_of[c] = ROLE_DUPLICATE;
        end
      end
      if (start[0] && start[1] && tag[0] == tag[1] && class_of[0] == ROLE_STORED) begin
        role[0]   = ROLE_BYPASS;
        role[1]   = ROLE_BYPASS;
        group0[0] = data[0];
        group0[1] = data[1];
      end else begin
        for (int c = 0; c < 2; c++) begin
          if (start[c]) begin
            t         = tag[c];
            group0[c] = data[c];
            case (class_of[c])
              ROLE_STORED: begin
                pending[t] = 1;
                owner[t]   = c;
                failed[t]  = 0;
                row[t]     = ROW_NONE;
                if (c == 1 && class_of[0] == ROLE_STORED) begin
                  role[c]         = ROLE_REFUSED;
                  failed[t]       = 1;
                  failed_cycle[t] = now;
                end else if (register_file && write_group1[1 - c]) begin
                  role[c]         = ROLE_BLOCKED;
                  failed[t]       = 1;
                  failed_cycle[t] = now;
                  row[t]          = ROW_WRITE;
                  partner_good[c] = end_good[1 - c];
                end else begin
                  role[c]    = ROLE_STORED;
                  stored0[t] = data[c];
                end
              end
              ROLE_LATER: begin
                role[c]    = ROLE_LATER;
                pending[t] = 0;
              end
              default: role[c] = ROLE_DUPLICATE;
            endcase
          end
        end

        // Read port: of two later halves in one cycle, channel A's reads
        // unless its stored half failed before; a later half next to a group
        // 1 read of the derivative reads nothing
        if (role[0] == ROLE_LATER && role[1] == ROLE_LATER) begin
          if (failed[tag[0]] && failed_cycle[tag[0]] < now) port_lost[0] = 1;
          else port_lost[1] = 1;
        end else if (register_file) begin
          for (int c = 0; c < 2; c++) begin
            if (role[c] == ROLE_LATER && read_group1[1 - c]) begin
              port_lost[c] = 1;
              if (end_broken[1 - c] && row[tag[c]] == ROW_NONE) row[tag[c]] = ROW_READ;
            end
          end
        end
      end

      for (int c = 0; c < 2; c++) begin
        previous_first[c] = valid[c] && first[c];
        previous_tag[c]   = tag[c];
      end
    endfunction

  endclass

  // ==========================================================================
  // Bench
  // ==========================================================================

  // Ports, PHY stimulus, the AXI4-Lite master and line contents come from the
  // replay bench
  class niort_collision_bench extends niort_replay_bench;

    function new();
      model_file = new(1);
      model_sram = new(0);
      for (int t = 0; t < 64; t++) line_of_tag[t] = -1;
    endfunction

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------

    string  case_name;
    bit     sram_rules;
    bit     trace;

    niort_align_model model_file;
    niort_align_model model_sram;

    virtual function void fail(string message);
      failures++;
      if (failures <= 300) begin
        $display("BENCH FAIL cycle %0d (%0.1f ns) case %s: %s", cycle, $realtime, case_name, message);
      end
      if (failures > 300) begin
        $display("BENCH FAIL: too many failures, run stopped");
        $error("niort_collision_tb: too many failures");
        $finish;
      end
    endfunction

    // Host-side noise has a stream of its own, so that the lines sent do not
    // depend on the design's timing
    longint unsigned noise_state;

    function longint unsigned noise64();
      noise_state = noise_state ^ (noise_state >> 12);
      noise_state = noise_state ^ (noise_state << 25);
      noise_state = noise_state ^ (noise_state >> 27);
      return noise_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int noise_range(int low, int high);
      return low + int'((noise64() >> 16) % longint'(high - low + 1));
    endfunction

    // -------------------------------------------------------------------------
    // Lines
    // -------------------------------------------------------------------------

    int         line_count;
    int         line_of_tag [64];
    int         line_tag [int];
    string      line_case [int];
    phy_line_t  line_sent [int];
    int         line_want_file [int];
    int         line_want_sram [int];
    int         line_file [int];
    int         line_sram [int];
    int         line_row [int];
    int         line_neighbour [int];
    longint     line_decided [int];
    logic [1023:0] line_data [int];
    bit         line_open [int];
    int         decoded_order [$];
    int         explained_count;

    // Response of a line whose halves both arrive good and which is decoded
    function int decoded_kind(int line);
      host_line_t data;
      bit         corrected;
      bit         poisoned;
      int         device;

      niort_codec::decode_line(line_sent[line], data, corrected, poisoned, device);
      return poisoned ? KIND_POISONED : KIND_DECODED;
    endfunction

    function int new_line(int tag, int content = LINE_CLEAN);
      int line;

      if (line_of_tag[tag] >= 0) begin
        fail($sformatf("bench: tag %0d issued again while line %0d is open", tag, line_of_tag[tag]));
      end
      if (model_file.pending[tag]) begin
        fail($sformatf("bench: tag %0d issued while a half of it is pending", tag));
      end
      line = line_count;
      line_count++;
      line_tag[line]       = tag;
      line_case[line]      = case_name;
      line_sent[line]      = line_words(content);
      line_want_file[line] = -1;
      line_want_sram[line] = -1;
      line_file[line]      = KIND_NONE;
      line_sram[line]      = KIND_NONE;
      line_row[line]       = ROW_NONE;
      line_neighbour[line] = -1;
      line_open[line]      = 1;
      line_of_tag[tag]     = line;
      return line;
    endfunction

    // Expected response under each set of rules, as read from the document
    function void want(int line, int kind_file, int kind_sram = -2);
      line_want_file[line] = kind_file;
      line_want_sram[line] = (kind_sram == -2) ? kind_file : kind_sram;
    endfunction

    // One letter a line: d decoded (or poisoned, as the codec finds), r
    // replay, n no response
    function int letter_kind(int line, byte letter);
      case (letter)
        "d":     return decoded_kind(line);
        "r":     return KIND_REPLAY;
        "n":     return KIND_NONE;
        default: fail($sformatf("bench: expected response %c", letter));
      endcase
      return KIND_NONE;
    endfunction

    function void want_letters(int lines [$], string file, string sram);
      if (file.len() != lines.size() || sram.len() != lines.size()) begin
        fail($sformatf("bench: %0d lines, expected responses %s and %s", lines.size(), file, sram));
        return;
      end
      foreach (lines[i]) want(lines[i], letter_kind(lines[i], file[i]), letter_kind(lines[i], sram[i]));
    endfunction

    // A tag that is free in the bench and in the alignment buffer, and on no
    // PHY cycle still to come
    function bit tag_scheduled(int tag);
      foreach (schedule_a[at]) if (schedule_a[at].tag == tag) return 1;
      foreach (schedule_b[at]) if (schedule_b[at].tag == tag) return 1;
      return 0;
    endfunction

    function int pick_tag();
      int tag;

      for (int i = 0; i < 200; i++) begin
        tag = random_range(0, 63);
        if (line_of_tag[tag] < 0 && !model_file.pending[tag] && !tag_scheduled(tag)) return tag;
      end
      fail("bench: no free tag");
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // PHY read stimulus
    // -------------------------------------------------------------------------

    // Half of tag on channel from cycle at; a bad tag goes on the second
    // cycle, and a lost first cycle leaves only the second at at + 1
    function void send_words(int tag, phy_line_t words, int channel, longint at, int how = HALF_GOOD,
                             int bad_tag = -1);
      case (how)
        HALF_GOOD:        send_half(channel, at, tag, words);
        HALF_LOST_SECOND: send_first_only(channel, at, tag, words);
        HALF_LOST_FIRST:  send_second_only(channel, at, tag, words);
        default: begin
          if (bad_tag < 0) begin
            send_bad_tag(channel, at, tag, words);
          end else begin
            if (bad_tag == tag) fail("bench: a bad tag equal to the tag");
            send_first_only(channel, at, tag, words);
            send_cycle(channel, at + 1, 0, bad_tag, group_of(words, channel, 1));
          end
        end
      endcase
    endfunction

    function void send_line_half(int line, int channel, longint at, int how = HALF_GOOD, int bad_tag = -1);
      send_words(line_tag[line], line_sent[line], channel, at, how, bad_tag);
    endfunction

    // Stored half of a line whose later half comes on later_channel
    function void store(int line, int later_channel, longint at, int how = HALF_GOOD);
      send_line_half(line, 1 - later_channel, at, how);
    endfunction

    // Later cycle than any scheduled one, at least ahead cycles from now
    function longint next_start(int ahead = 4);
      longint at;

      at = cycle + ahead;
      if (at <= busy_a + 2) at = busy_a + 3;
      if (at <= busy_b + 2) at = busy_b + 3;
      return at;
    endfunction

    // -------------------------------------------------------------------------
    // Expectations from the models
    // -------------------------------------------------------------------------

    event_t events_seen [$];
    longint last_reset_edge;

    function void take_decisions(niort_align_model model, bit selected);
      decision_t item;
      event_t    happened;
      int        line;

      while (model.undefined.size() > 0) begin
        fail($sformatf("bench: case outside the document's rules: %s", model.undefined.pop_front()));
      end
      while (model.decisions.size() > 0) begin
        item = model.decisions.pop_front();
        line = line_of_tag[item.tag];
        if (line < 0) begin
          if (selected) fail($sformatf("bench: response due for tag=%0d, which has no open line", item.tag));
          continue;
        end
        if (model.register_file) begin
          line_file[line] = item.kind;
          line_row[line]  = item.row;
          if (item.row == ROW_FOLLOW) begin
            line_neighbour[line] = line_of_tag[item.neighbour];
            if (line_neighbour[line] < 0) fail($sformatf("bench: line=%0d follows tag=%0d, which has no open line",
                                                         line, item.neighbour));
          end
        end else begin
          line_sram[line] = item.kind;
        end
        if (selected) begin
          if (line_decided.exists(line)) fail($sformatf("bench: two responses due for line=%0d", line));
          line_decided[line] = cycle;
          line_data[line]    = item.data;
          if (item.kind == KIND_DECODED || item.kind == KIND_POISONED) decoded_order.push_back(line);
        end
      end
      while (model.events.size() > 0) begin
        happened.cycle     = cycle;
        happened.mask      = model.events.pop_front();
        happened.uncertain = 0;
        if (selected) events_seen.push_back(happened);
      end
    endfunction

    function int expected_kind(int line);
      return sram_rules ? line_sram[line] : line_file[line];
    endfunction

    // A line that differs between the rules in a row of the derivative's
    // table, or follows, through a chain of follow-ons, a line that does
    function bit explained(int line);
      for (int depth = 0; depth < 64 && line >= 0; depth++) begin
        if (line_file[line] == line_sram[line] || line_row[line] == ROW_NONE) return 0;
        if (line_row[line] != ROW_FOLLOW) return 1;
        line = line_neighbour[line];
      end
      return 0;
    endfunction

    // A line gets its response (or none, at a reset or at the end)
    function void resolve(int line, int kind, logic [1023:0] data);
      int    expected;
      int    wanted;
      int    tag;
      string neighbour;

      tag      = line_tag[line];
      expected = expected_kind(line);
      wanted   = sram_rules ? line_want_sram[line] : line_want_file[line];
      $display("RESPONSE tag=%0d kind=%s line=%0d case=%s", tag, kind_name(kind), line, line_case[line]);
      if (wanted >= 0 && wanted != expected) begin
        fail($sformatf("bench: line=%0d tag=%0d: the case expects %s, the rules give %s", line, tag,
                       kind_name(wanted), kind_name(expected)));
      end
      if (kind != expected) begin
        fail($sformatf("line=%0d tag=%0d: %s response, expected %s", line, tag, kind_name(kind),
                       kind_name(expected)));
      end else if ((kind == KIND_DECODED || kind == KIND_POISONED) && data !== line_data[line]) begin
        fail($sformatf("line=%0d tag=%0d: data of the decoded line differ", line, tag));
      end
      if (line_file[line] != line_sram[line]) begin
        explained_count++;
        neighbour = (line_row[line] == ROW_FOLLOW) ? $sformatf("neighbour=%0d ", line_neighbour[line]) : "";
        $display("EXPLAINED tag=%0d line=%0d row=%0d %sregister_file=%s ten_sram=%s case=%s", tag, line,
                 line_row[line], neighbour, kind_name(line_file[line]), kind_name(line_sram[line]), line_case[line]);
        if (line_row[line] == ROW_NONE) begin
          fail($sformatf("bench: line=%0d tag=%0d differs between the rules in no case of the derivative's table",
                         line, tag));
        end else if (!explained(line)) begin
          fail($sformatf("bench: line=%0d tag=%0d differs next to line=%0d, which the table does not explain", line,
                         tag, line_neighbour[line]));
        end
      end
      foreach (decoded_order[i]) begin
        if (decoded_order[i] == line) begin
          decoded_order.delete(i);
          break;
        end
      end
      line_open[line]  = 0;
      line_of_tag[tag] = -1;
    endfunction

    // -------------------------------------------------------------------------
    // Read-return monitor
    // -------------------------------------------------------------------------

    bit           core_reset_before;
    bit           beat0_held;
    logic [5:0]   beat0_tag;
    logic         beat0_poison;
    logic [511:0] beat0_data;
    int           stalls_since_empty;

    function void response(int tag, int kind, logic [1023:0] data);
      int line;

      line = line_of_tag[tag];
      if (line < 0) begin
        fail($sformatf("%s response for tag=%0d, which has no open line", kind_name(kind), tag));
        return;
      end
      if ((kind == KIND_DECODED || kind == KIND_POISONED) && expected_kind(line) == kind) begin
        if (decoded_order.size() > 0 && decoded_order[0] != line) begin
          fail($sformatf("line=%0d tag=%0d returned ahead of line=%0d, which completed first", line, tag,
                         decoded_order[0]));
        end
      end
      resolve(line, kind, data);
    endfunction

    function void watch_return(bit ready);
      if (core_reset_now) begin
        if ({host_rd_valid, host_rd_tag, host_rd_last, host_rd_poison, host_rd_replay} !== 10'd0) begin
          fail("host_rd_valid or side-band not 0 in core reset");
        end
        beat0_held = 0;
        return;
      end
      if (host_rd_valid !== 1'b1) begin
        if (host_rd_valid !== 1'b0 || {host_rd_tag, host_rd_last, host_rd_poison, host_rd_replay} !== 9'd0) begin
          fail($sformatf("host_rd_valid %b with tag %h last %b poison %b replay %b", host_rd_valid, host_rd_tag,
                         host_rd_last, host_rd_poison, host_rd_replay));
        end
        stalls_since_empty = 0;
        return;
      end
      if (!ready) begin
        stalls_since_empty++;
        stall_count++;
        return;
      end

      if ($isunknown({host_rd_tag, host_rd_last, host_rd_poison, host_rd_replay})) begin
        fail($sformatf("beat with tag %h last %b poison %b replay %b", host_rd_tag, host_rd_last, host_rd_poison,
                       host_rd_replay));
        beat0_held = 0;
        return;
      end
      if (host_rd_replay === 1'b1) begin
        if (host_rd_last !== 1'b1 || host_rd_poison !== 1'b0 || host_rd_data !== '0) begin
          fail($sformatf("replay beat of tag=%0d with last %b poison %b or data not zero", host_rd_tag, host_rd_last,
                         host_rd_poison));
        end
        if (beat0_held) fail($sformatf("replay of tag=%0d between the beats of tag=%0d", host_rd_tag, beat0_tag));
        beat0_held = 0;
        response(host_rd_tag, KIND_REPLAY, '0);
      end else if (host_rd_last !== 1'b1) begin
        if (beat0_held) fail($sformatf("beat 0 of tag=%0d follows beat 0 of tag=%0d", host_rd_tag, beat0_tag));
        beat0_held   = 1;
        beat0_tag    = host_rd_tag;
        beat0_poison = host_rd_poison;
        beat0_data   = host_rd_data;
      end else begin
        if (!beat0_held || beat0_tag !== host_rd_tag || beat0_poison !== host_rd_poison) begin
          fail($sformatf("beat 1 of tag=%0d poison %b without its beat 0", host_rd_tag, host_rd_poison));
        end else begin
          response(host_rd_tag, host_rd_poison ? KIND_POISONED : KIND_DECODED, {host_rd_data, beat0_data});
        end
        beat0_held = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------

    // The first cycle of an internal core reset: what was in flight is
    // discarded, and events and decisions shortly before the reset edge may
    // or may not have left the core
    function void reset_started();
      last_reset_edge = cycle - 1;
      foreach (events_seen[i]) begin
        if (events_seen[i].cycle > last_reset_edge - RESET_SHADOW) events_seen[i].uncertain = 1;
      end
      for (int line = 0; line < line_count; line++) begin
        if (line_open[line]) begin
          if (line_decided.exists(line) && line_decided[line] > last_reset_edge - RESET_SHADOW) begin
            fail($sformatf("bench: line=%0d decided %0d cycles before a reset edge", line,
                           last_reset_edge - line_decided[line]));
          end
          if (line_file[line] != KIND_NONE || line_sram[line] != KIND_NONE) begin
            if (line_decided.exists(line)) fail($sformatf("line=%0d tag=%0d: no response before the core reset", line,
                                                          line_tag[line]));
          end
          line_file[line] = KIND_NONE;
          line_sram[line] = KIND_NONE;
          resolve(line, KIND_NONE, '0);
        end
      end
      decoded_order.delete();
    endfunction

    // Core reset input low for length cycles from cycle at
    function void core_reset_at(longint at, int length);
      for (int i = 0; i < length; i++) core_reset_low[at + i] = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Cycle loop
    // -------------------------------------------------------------------------

    int ready_percent;

    function bit next_ready();
      if (!ready_random) return 1;
      if (host_rd_valid === 1'b1 && stalls_since_empty >= 3) return 1;
      return noise_range(0, 99) >= ready_percent;
    endfunction

    // Outputs are sampled and inputs driven at the falling clk edge. rst_n
    // still holds the previous cycle's value here, which the design
    // registered at the last rising edge.
    function void step();
      bit         ready;
      phy_cycle_t item_a;
      phy_cycle_t item_b;
      bit         valid_a;
      bit         valid_b;
      string      text_a;
      string      text_b;

      cycle++;
      core_reset_now = !rst_n;
      if (core_reset_now && !core_reset_before && running) reset_started();
      core_reset_before = core_reset_now;

      rst_n = !core_reset_low.exists(cycle);
      if (core_reset_low.exists(cycle)) core_reset_low.delete(cycle);

      valid_a = schedule_a.exists(cycle);
      valid_b = schedule_b.exists(cycle);
      if (valid_a) begin
        item_a = schedule_a[cycle];
        schedule_a.delete(cycle);
      end else begin
        item_a.first = noise64() >> 63;
        item_a.tag   = noise64() >> 58;
        item_a.data  = '0;
      end
      if (valid_b) begin
        item_b = schedule_b[cycle];
        schedule_b.delete(cycle);
      end else begin
        item_b.first = noise64() >> 63;
        item_b.tag   = noise64() >> 58;
        item_b.data  = '0;
      end
      phy_a_rd_valid = valid_a;
      phy_a_rd_first = item_a.first;
      phy_a_rd_tag   = item_a.tag;
      phy_a_rd_data  = item_a.data;
      phy_b_rd_valid = valid_b;
      phy_b_rd_first = item_b.first;
      phy_b_rd_tag   = item_b.tag;
      phy_b_rd_data  = item_b.data;

      if (trace) begin
        if (core_reset_now) $display("TRACE cycle %0d core reset", cycle);
        if (valid_a || valid_b) begin
          text_a = "-";
          text_b = "-";
          if (valid_a) text_a = $sformatf("first %0d tag %0d", item_a.first, item_a.tag);
          if (valid_b) text_b = $sformatf("first %0d tag %0d", item_b.first, item_b.tag);
          $display("TRACE cycle %0d A %s B %s", cycle, text_a, text_b);
        end
      end
      model_file.step(cycle, core_reset_now, valid_a, item_a.first, item_a.tag, item_a.data,
                      valid_b, item_b.first, item_b.tag, item_b.data);
      model_sram.step(cycle, core_reset_now, valid_a, item_a.first, item_a.tag, item_a.data,
                      valid_b, item_b.first, item_b.tag, item_b.data);
      take_decisions(model_file, !sram_rules);
      take_decisions(model_sram, sram_rules);

      ready = next_ready();
      if (trace && host_rd_valid === 1'b1) begin
        $display("TRACE cycle %0d host tag %0d last %b poison %b replay %b ready %b", cycle, host_rd_tag, host_rd_last,
                 host_rd_poison, host_rd_replay, ready);
      end
      watch_return(ready);
      host_rd_ready = ready;

      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
        $error("niort_collision_tb: watchdog");
        $finish;
      end
      -> cycle_done;
    endfunction

    // Every scheduled cycle sent, no half on a port, every due response in
    // and a margin for responses that are not due
    task wait_settled(int limit = 600);
      longint start;
      bit     busy;

      start = cycle;
      forever begin
        busy = cycle <= busy_a || cycle <= busy_b || model_file.busy() || core_reset_low.size() > 0;
        for (int line = 0; line < line_count; line++) begin
          if (line_open[line] && expected_kind(line) != KIND_NONE) busy = 1;
        end
        if (!busy) break;
        if (cycle - start > limit) begin
          for (int line = 0; line < line_count; line++) begin
            if (line_open[line] && expected_kind(line) != KIND_NONE) begin
              fail($sformatf("line=%0d tag=%0d: %s response never came", line, line_tag[line],
                             kind_name(expected_kind(line))));
            end
          end
          break;
        end
        @(cycle_done);
      end
      wait_cycles(40);
    endtask

    // -------------------------------------------------------------------------
    // AXI4-Lite master
    // -------------------------------------------------------------------------

    // STATUS, PROTOCOL_COUNT and UNCORRECTABLE_COUNT against the events of the
    // rules since the last check, then cleared
    task check_case();
      logic [31:0] data;
      logic [7:0]  must;
      logic [7:0]  may;
      int          protocol_low;
      int          protocol_high;
      int          poisoned_low;
      int          poisoned_high;
      int          size;
      string       lines;

      wait_settled();
      wait_cycles(30);
      must          = 0;
      may           = 0;
      protocol_low  = 0;
      protocol_high = 0;
      poisoned_low  = 0;
      poisoned_high = 0;
      foreach (events_seen[i]) begin
        size = (events_seen[i].mask & 8'h7C) != 0;
        if (events_seen[i].uncertain) begin
          may |= events_seen[i].mask;
          protocol_high += size;
          poisoned_high += (events_seen[i].mask == POISONED);
        end else begin
          must |= events_seen[i].mask;
          protocol_low  += size;
          protocol_high += size;
          poisoned_low  += (events_seen[i].mask == POISONED);
          poisoned_high += (events_seen[i].mask == POISONED);
        end
      end

      // Lines of this check that differ between the two sets of rules
      lines = "";
      for (int line = 0; line < line_count; line++) begin
        if (line_case[line] == case_name && line_file[line] != line_sram[line]) lines = {lines, $sformatf(" line=%0d", line)};
      end
      if (lines != "") lines = {" (explained:", lines, ")"};

      axi_read(12'h010, data);
      if (data < protocol_low || data > protocol_high) begin
        if (protocol_low == protocol_high) begin
          fail($sformatf("PROTOCOL_COUNT %0d, expected %0d%s", data, protocol_low, lines));
        end else begin
          fail($sformatf("PROTOCOL_COUNT %0d, expected %0d to %0d%s", data, protocol_low, protocol_high, lines));
        end
      end
      axi_read(12'h004, data);
      if ((data & ~{24'd0, must | may}) != 0 || (data[7:0] & must) != must) begin
        fail($sformatf("STATUS 0x%02h, expected 0x%02h (and maybe 0x%02h)%s", data, must, may, lines));
      end
      axi_read(12'h00C, data);
      if (data < poisoned_low || data > poisoned_high) begin
        fail($sformatf("UNCORRECTABLE_COUNT %0d, expected %0d to %0d%s", data, poisoned_low, poisoned_high, lines));
      end
      $display("REGISTERS case=%s protocol=%0d status=0x%02h", case_name, protocol_low, must);
      axi_write(12'h004, 32'hFF);
      axi_write(12'h010, 32'h0);
      axi_write(12'h00C, 32'h0);
      events_seen.delete();
    endtask

    // -------------------------------------------------------------------------
    // test=overlap
    // -------------------------------------------------------------------------

    // First-arriving half of t on channel f from cycle at, first-arriving
    // half of u on the other channel one cycle later, partners after them.
    // The derivative writes group 1 of t in at + 1 even if t breaks there,
    // so u is not written.
    task overlap_case(string name, int f, int how_t, int how_u, bit u_partner_first = 0,
                      int content_t = LINE_CLEAN, int content_u = LINE_CLEAN, bit bad_tag_is_u = 0);
      longint at;
      int     s;
      int     line_t;
      int     line_u;
      int     kind_t;
      int     kind_u;

      case_name = name;
      s  = 1 - f;
      at = next_start();
      line_t = new_line(pick_tag(), content_t);
      line_u = new_line(pick_tag(), content_u);
      send_line_half(line_t, f, at, how_t, bad_tag_is_u ? line_tag[line_u] : -1);
      send_line_half(line_u, s, at + 1, how_u);
      if (u_partner_first) begin
        send_line_half(line_u, f, at + 4);
        send_line_half(line_t, s, at + 8);
      end else begin
        send_line_half(line_t, s, at + 4);
        send_line_half(line_u, f, at + 8);
      end

      kind_t = (how_t == HALF_GOOD) ? decoded_kind(line_t) : KIND_REPLAY;
      kind_u = (how_u == HALF_GOOD) ? decoded_kind(line_u) : KIND_REPLAY;
      want(line_t, kind_t);
      want(line_u, KIND_REPLAY, kind_u);
      check_case();
    endtask

    // Four first-arriving halves one cycle apart on alternate channels: the
    // derivative refuses the second and the fourth
    task overlap_chain(string name, int f);
      longint at;
      int     s;
      int     lines [4];

      case_name = name;
      s  = 1 - f;
      at = next_start();
      for (int i = 0; i < 4; i++) lines[i] = new_line(pick_tag(), (i == 2) ? LINE_CORRECTED : LINE_CLEAN);
      send_line_half(lines[0], f, at);
      send_line_half(lines[1], s, at + 1);
      send_line_half(lines[2], f, at + 2);
      send_line_half(lines[3], s, at + 3);
      send_line_half(lines[0], s, at + 6);
      send_line_half(lines[1], f, at + 9);
      send_line_half(lines[2], s, at + 12);
      send_line_half(lines[3], f, at + 15);
      want(lines[0], KIND_DECODED);
      want(lines[1], KIND_REPLAY, KIND_DECODED);
      want(lines[2], KIND_DECODED);
      want(lines[3], KIND_REPLAY, KIND_DECODED);
      check_case();
    endtask

    // Controls: u two cycles after t, or a half of t on f that writes no
    // group 1 in the cycle in which u starts
    task overlap_control(string name, int f, int variant);
      longint at;
      int     s;
      int     line_t;
      int     line_u;

      case_name = name;
      s  = 1 - f;
      at = next_start(10);
      line_t = new_line(pick_tag(), LINE_CORRECTED);
      line_u = new_line(pick_tag());
      case (variant)

        // u two cycles after t
        0: begin
          send_line_half(line_t, f, at);
          send_line_half(line_u, s, at + 2);
          send_line_half(line_t, s, at + 5);
          send_line_half(line_u, f, at + 8);
        end

        // t's half on f is its later half
        1: begin
          send_line_half(line_t, s, at - 6);
          send_line_half(line_t, f, at);
          send_line_half(line_u, s, at + 1);
          send_line_half(line_u, f, at + 5);
        end

        // t's half on f is a duplicate
        default: begin
          send_line_half(line_t, f, at - 6);
          send_words(line_tag[line_t], line_words(LINE_CLEAN), f, at);
          send_line_half(line_u, s, at + 1);
          send_line_half(line_t, s, at + 4);
          send_line_half(line_u, f, at + 8);
        end
      endcase
      want(line_t, KIND_DECODED);
      want(line_u, KIND_DECODED);
      check_case();
    endtask

    task test_overlap();
      string order;
      string name;

      for (int f = 0; f < 2; f++) begin
        order = (f == 0) ? "a_then_b" : "b_then_a";
        name  = {"overlap_", order};
        overlap_case({name, "_t_good_u_good"}, f, HALF_GOOD, HALF_GOOD);
        overlap_case({name, "_t_good_u_good_u_partner_first"}, f, HALF_GOOD, HALF_GOOD, 1, LINE_CORRECTED,
                     LINE_CORRECTED);
        overlap_case({name, "_t_good_u_good_poisoned"}, f, HALF_GOOD, HALF_GOOD, f, LINE_POISONED, LINE_POISONED);
        overlap_case({name, "_t_good_u_lost_second"}, f, HALF_GOOD, HALF_LOST_SECOND);
        overlap_case({name, "_t_good_u_bad_tag"}, f, HALF_GOOD, HALF_BAD_TAG, 1);

        // t breaks in the cycle in which u starts and still writes group 1
        overlap_case({name, "_t_lost_second_u_good"}, f, HALF_LOST_SECOND, HALF_GOOD, 0, LINE_CLEAN,
                     LINE_CORRECTED);
        overlap_case({name, "_t_lost_second_u_good_u_partner_first"}, f, HALF_LOST_SECOND, HALF_GOOD, 1);
        overlap_case({name, "_t_bad_tag_u_good"}, f, HALF_BAD_TAG, HALF_GOOD, 0, LINE_CORRECTED, LINE_CLEAN);
        overlap_case({name, "_t_bad_tag_u_good_u_partner_first"}, f, HALF_BAD_TAG, HALF_GOOD, 1);
        overlap_case({name, "_t_bad_tag_is_u_u_good"}, f, HALF_BAD_TAG, HALF_GOOD, 0, LINE_CLEAN, LINE_POISONED, 1);
        overlap_case({name, "_t_lost_second_u_bad_tag"}, f, HALF_LOST_SECOND, HALF_BAD_TAG, 1);
        overlap_case({name, "_t_bad_tag_u_lost_second"}, f, HALF_BAD_TAG, HALF_LOST_SECOND, 0);

        overlap_chain({name, "_chain"}, f);
        overlap_control({name, "_control_two_cycles"}, f, 0);
        overlap_control({name, "_control_later_half"}, f, 1);
        overlap_control({name, "_control_duplicate"}, f, 2);
      end
    endtask

    // -------------------------------------------------------------------------
    // test=lost_half
    // -------------------------------------------------------------------------

    task test_lost_half();
      longint at;
      int     line_t;
      int     line_u;
      int     line_v;
      int     line_w;
      int     line_p;
      int     line_q;
      int     left [$];
      string  order;
      int     s;

      for (int f = 0; f < 2; f++) begin
        s     = 1 - f;
        order = (f == 0) ? "a_then_b" : "b_then_a";

        // Both cycles of v's half on s lost: v stays pending, and its stored
        // half writes group 1 as u starts on s
        case_name = {"lost_half_", order, "_both_cycles_lost"};
        at = next_start();
        line_v = new_line(pick_tag());
        line_u = new_line(pick_tag());
        send_line_half(line_v, f, at);
        send_line_half(line_u, s, at + 1);
        send_line_half(line_u, f, at + 5);
        want(line_v, KIND_NONE);
        want(line_u, KIND_REPLAY, KIND_DECODED);
        left.push_back(line_tag[line_v]);
        check_case();

        // Fourth framing row: t's first cycle, then a first = 0 cycle of u on
        // f as u starts on s. Group 1 of t is written, so u is not.
        case_name = {"lost_half_", order, "_fourth_row_overlap"};
        at = next_start();
        line_t = new_line(pick_tag());
        line_u = new_line(pick_tag(), LINE_CORRECTED);
        send_line_half(line_t, f, at, HALF_BAD_TAG, line_tag[line_u]);
        send_line_half(line_u, s, at + 1);
        send_line_half(line_t, s, at + 4);
        send_line_half(line_u, f, at + 7);
        want(line_t, KIND_REPLAY);
        want(line_u, KIND_REPLAY, KIND_DECODED);
        check_case();

        // Fourth framing row: w's cycle after t's first cycle makes no event,
        // and w's half on s stays pending
        case_name = {"lost_half_", order, "_fourth_row_lost"};
        at = next_start();
        line_t = new_line(pick_tag());
        line_w = new_line(pick_tag());
        send_line_half(line_t, f, at, HALF_BAD_TAG, line_tag[line_w]);
        send_line_half(line_w, s, at + 3);
        send_line_half(line_t, s, at + 6);
        want(line_t, KIND_REPLAY);
        want(line_w, KIND_NONE);
        left.push_back(line_tag[line_w]);
        check_case();

        // Third framing row: u starts on f in t's second cycle as v starts
        // on s, two first-arriving halves in one cycle
        case_name = {"lost_half_", order, "_third_row_pair"};
        at = next_start();
        line_t = new_line(pick_tag());
        line_u = new_line(pick_tag());
        line_v = new_line(pick_tag());
        send_line_half(line_t, f, at, HALF_LOST_SECOND);
        send_line_half(line_u, f, at + 1);
        send_line_half(line_v, s, at + 1);
        send_line_half(line_t, s, at + 4);
        send_line_half(line_u, s, at + 7);
        send_line_half(line_v, f, at + 10);
        want(line_t, KIND_REPLAY);
        want(line_u, (f == 0) ? KIND_DECODED : KIND_REPLAY);
        want(line_v, (f == 0) ? KIND_REPLAY : KIND_DECODED);
        check_case();

        // Third framing row on a later half: u starts on f while w's stored
        // half on s writes group 1
        case_name = {"lost_half_", order, "_third_row_overlap"};
        at = next_start(10);
        line_t = new_line(pick_tag());
        line_u = new_line(pick_tag());
        line_w = new_line(pick_tag());
        send_line_half(line_t, s, at - 5);
        send_line_half(line_t, f, at, HALF_LOST_SECOND);
        send_line_half(line_w, s, at);
        send_line_half(line_u, f, at + 1);
        send_line_half(line_w, f, at + 4);
        send_line_half(line_u, s, at + 7);
        want(line_t, KIND_REPLAY);
        want(line_w, KIND_DECODED);
        want(line_u, KIND_REPLAY, KIND_DECODED);
        check_case();

        // A stored half that breaks in the cycle in which its partner starts
        // keeps the read port: q's stored half on s is broken by the first
        // cycle of p's later half, which starts with q's later half
        case_name = {"lost_half_", order, "_stored_breaks_at_partner"};
        at = next_start(10);
        line_p = new_line(pick_tag());
        line_q = new_line(pick_tag());
        send_line_half(line_p, f, at - 6);
        send_line_half(line_q, s, at, HALF_LOST_SECOND);
        send_line_half(line_p, s, at + 1);
        send_line_half(line_q, f, at + 1);
        want(line_q, KIND_REPLAY);
        want(line_p, (f == 0) ? KIND_REPLAY : KIND_DECODED);
        check_case();

        // A lone second cycle of u on s as t's stored half writes group 1
        case_name = {"lost_half_", order, "_lost_first_overlap"};
        at = next_start();
        line_t = new_line(pick_tag());
        line_u = new_line(pick_tag());
        send_line_half(line_t, f, at);
        send_line_half(line_u, s, at, HALF_LOST_FIRST);
        send_line_half(line_u, f, at + 4);
        send_line_half(line_t, s, at + 7);
        want(line_t, KIND_DECODED);
        want(line_u, KIND_REPLAY);
        check_case();

        // A lone second cycle of a later half as t's stored half writes
        // group 1
        case_name = {"lost_half_", order, "_lost_first_later"};
        at = next_start(10);
        line_t = new_line(pick_tag());
        line_u = new_line(pick_tag());
        send_line_half(line_u, f, at - 5);
        send_line_half(line_t, f, at);
        send_line_half(line_u, s, at, HALF_LOST_FIRST);
        send_line_half(line_t, s, at + 4);
        want(line_t, KIND_DECODED);
        want(line_u, KIND_REPLAY);
        check_case();
      end

      // Pending halves go at a core reset, and their tags work again
      case_name = "lost_half_reset";
      wait_cycles(4);
      core_reset(2);
      at = next_start(2);
      foreach (left[i]) begin
        line_v = new_line(left[i], LINE_CORRECTED);
        send_line_half(line_v, i % 2, at + 3 * i);
        send_line_half(line_v, 1 - i % 2, at + 3 * i + 1);
        want(line_v, KIND_DECODED);
      end
      check_case();
    endtask

    // -------------------------------------------------------------------------
    // test=failed_stored
    // -------------------------------------------------------------------------

    task test_failed_stored();
      longint at;
      longint c;
      int     lines [3];
      string  order;
      string  how_name;

      // Alone, with each way of breaking the stored half, the last by the
      // first cycle of the next half on the same channel
      for (int how = HALF_LOST_SECOND; how <= HALF_LOST_FIRST + 1; how++) begin
        for (int f = 0; f < 2; f++) begin
          case (how)
            HALF_LOST_SECOND: how_name = "lost_second";
            HALF_BAD_TAG:     how_name = "bad_tag";
            HALF_LOST_FIRST:  how_name = "lost_first";
            default:          how_name = "next_first";
          endcase
          case_name = {"failed_stored_alone_", how_name, (f == 0) ? "_a" : "_b"};
          at = next_start();
          lines[0] = new_line(pick_tag(), LINE_CORRECTED);
          if (how <= HALF_LOST_FIRST) begin
            send_line_half(lines[0], f, at, how);
          end else begin
            lines[1] = new_line(pick_tag());
            send_line_half(lines[0], f, at, HALF_LOST_SECOND);
            send_line_half(lines[1], f, at + 1);
            send_line_half(lines[1], 1 - f, at + 10);
            want(lines[1], KIND_DECODED);
          end
          send_line_half(lines[0], 1 - f, at + 4);
          want(lines[0], KIND_REPLAY);
          check_case();
        end
      end

      // Next to other completions; f is the channel of the first later half
      for (int f = 0; f < 2; f++) begin
        order = (f == 0) ? "a_then_b" : "b_then_a";

        // failed line completes, then a good one a cycle later
        case_name = {"failed_stored_", order, "_failed_then_good"};
        at = next_start();
        lines[0] = new_line(pick_tag());
        lines[1] = new_line(pick_tag(), LINE_CORRECTED);
        store(lines[0], f, at, HALF_LOST_SECOND);
        store(lines[1], 1 - f, at + 3);
        c = at + 10;
        send_line_half(lines[0], f, c - 1);
        send_line_half(lines[1], 1 - f, c);
        want(lines[0], KIND_REPLAY);
        want(lines[1], KIND_DECODED);
        check_case();

        // good line, then a failed one a cycle later
        case_name = {"failed_stored_", order, "_good_then_failed"};
        at = next_start();
        lines[0] = new_line(pick_tag());
        lines[1] = new_line(pick_tag());
        store(lines[0], f, at);
        store(lines[1], 1 - f, at + 3, HALF_BAD_TAG);
        c = at + 10;
        send_line_half(lines[0], f, c - 1);
        send_line_half(lines[1], 1 - f, c);
        want(lines[0], KIND_DECODED);
        want(lines[1], KIND_REPLAY);
        check_case();

        // later halves in one cycle, the failed line's on f: the port goes
        // to channel A's line unless its stored half failed before
        case_name = {"failed_stored_", order, "_same_cycle"};
        at = next_start();
        lines[0] = new_line(pick_tag());
        lines[1] = new_line(pick_tag(), LINE_CORRECTED);
        store(lines[0], f, at, HALF_LOST_SECOND);
        store(lines[1], 1 - f, at + 3);
        c = at + 10;
        send_line_half(lines[0], f, c - 1);
        send_line_half(lines[1], 1 - f, c - 1);
        want(lines[0], KIND_REPLAY);
        want(lines[1], KIND_DECODED);
        check_case();

        // good, failed, good on consecutive cycles
        case_name = {"failed_stored_", order, "_good_failed_good"};
        at = next_start();
        lines[0] = new_line(pick_tag());
        lines[1] = new_line(pick_tag());
        lines[2] = new_line(pick_tag(), LINE_POISONED);
        store(lines[0], f, at);
        store(lines[1], 1 - f, at + 3, HALF_LOST_FIRST);
        store(lines[2], f, at + 6);
        c = at + 12;
        send_line_half(lines[0], f, c - 1);
        send_line_half(lines[1], 1 - f, c);
        send_line_half(lines[2], f, c + 1);
        want(lines[0], KIND_DECODED);
        want(lines[1], KIND_REPLAY);
        want(lines[2], KIND_POISONED);
        check_case();

        // failed, good, good on consecutive cycles: the third completes a
        // cycle after a decoded line
        case_name = {"failed_stored_", order, "_failed_good_good"};
        at = next_start();
        lines[0] = new_line(pick_tag());
        lines[1] = new_line(pick_tag());
        lines[2] = new_line(pick_tag());
        store(lines[0], f, at, HALF_BAD_TAG);
        store(lines[1], 1 - f, at + 3);
        store(lines[2], f, at + 6);
        c = at + 12;
        send_line_half(lines[0], f, c - 1);
        send_line_half(lines[1], 1 - f, c);
        send_line_half(lines[2], f, c + 1);
        want(lines[0], KIND_REPLAY);
        want(lines[1], KIND_DECODED);
        want(lines[2], KIND_REPLAY);
        check_case();

        // A line whose stored half failed reads no group 1, even when its
        // later half breaks as the next later half starts
        case_name = {"failed_stored_", order, "_failed_broken_then_good"};
        at = next_start();
        lines[0] = new_line(pick_tag());
        lines[1] = new_line(pick_tag(), LINE_CORRECTED);
        store(lines[0], f, at, HALF_BAD_TAG);
        store(lines[1], 1 - f, at + 3);
        c = at + 10;
        send_line_half(lines[0], f, c - 1, HALF_LOST_SECOND);
        send_line_half(lines[1], 1 - f, c);
        want(lines[0], KIND_REPLAY);
        want(lines[1], KIND_DECODED);
        check_case();

        // The stored half of lines[0] breaks in the cycle in which its later
        // half starts, so the later half reads no group 1 when it breaks in
        // turn, and the later half of lines[1] reads
        case_name = {"failed_stored_", order, "_breaks_at_partner_then_good"};
        at = next_start();
        lines[0] = new_line(pick_tag());
        lines[1] = new_line(pick_tag());
        store(lines[1], 1 - f, at);
        c = at + 8;
        store(lines[0], f, c - 2, HALF_LOST_SECOND);
        send_line_half(lines[0], f, c - 1, HALF_BAD_TAG);
        send_line_half(lines[1], 1 - f, c);
        want(lines[0], KIND_REPLAY);
        want(lines[1], KIND_DECODED);
        check_case();
      end
    endtask

    // -------------------------------------------------------------------------
    // test=completions
    // -------------------------------------------------------------------------

    // Lines whose later halves start one cycle apart on alternate channels
    // from f, or all in one cycle; the later half of line broken is sent as
    // how. file and sram give the responses, a letter a line.
    task completion_case(string name, int f, int how, int broken, string file, string sram, bit same_cycle = 0);
      longint at;
      longint c;
      int     count;
      int     lines [$];
      int     channels [$];

      case_name = name;
      count     = file.len();
      at        = next_start();
      lines.delete();
      channels.delete();
      for (int i = 0; i < count; i++) begin
        lines.push_back(new_line(pick_tag(), (i % 3 == 1) ? LINE_CORRECTED : LINE_CLEAN));
        channels.push_back(same_cycle ? i % 2 : (f + i) % 2);
        store(lines[i], channels[i], at + 3 * i);
      end
      c = at + 3 * count + 2;
      for (int i = 0; i < count; i++) begin
        send_line_half(lines[i], channels[i], same_cycle ? c : c + i, (i == broken) ? how : HALF_GOOD);
      end
      want_letters(lines, file, sram);
      check_case();
    endtask

    // The later half of t starts on f in cycle l, and the first cycle of a
    // new half on f breaks it in l + 1, as the later half of u starts on the
    // other channel. The new half is first-arriving (variant 0), the later
    // half of v (1), or that of v broken in turn by the later half of x in
    // l + 2 (2). Lines are t, u, v, x.
    task restart_case(string name, int f, int variant, string file);
      longint at;
      longint l;
      int     s;
      int     lines [$];

      case_name = name;
      s  = 1 - f;
      at = next_start();
      lines.delete();
      for (int i = 0; i < variant + 2; i++) begin
        lines.push_back(new_line(pick_tag(), (i == 1) ? LINE_CORRECTED : LINE_CLEAN));
      end
      store(lines[0], f, at);
      store(lines[1], s, at + 3);
      if (variant >= 1) store(lines[2], f, at + 6);
      if (variant >= 2) store(lines[3], f, at + 9);
      l = at + 3 * variant + 8;
      send_line_half(lines[0], f, l, HALF_LOST_SECOND);
      send_line_half(lines[1], s, l + 1);
      case (variant)
        0: begin
          lines.push_back(new_line(pick_tag()));
          send_line_half(lines[2], f, l + 1);
          send_line_half(lines[2], s, l + 8);
        end
        1: send_line_half(lines[2], f, l + 1);
        default: begin
          send_line_half(lines[2], f, l + 1, HALF_LOST_SECOND);
          send_line_half(lines[3], f, l + 2);
        end
      endcase
      want_letters(lines, file, file);
      check_case();
    endtask

    task test_completions();
      string order;
      string name;

      for (int f = 0; f < 2; f++) begin
        order = (f == 0) ? "a_then_b" : "b_then_a";
        name  = {"completions_", order};
        completion_case({name, "_two"}, f, HALF_GOOD, 0, "dr", "dr");
        completion_case({name, "_three"}, f, HALF_GOOD, 0, "drd", "drd");
        completion_case({name, "_four"}, f, HALF_GOOD, 0, "drdr", "drdr");

        // The first later half breaks in its second cycle, which still reads
        // group 1 on the derivative
        completion_case({name, "_two_first_lost_second"}, f, HALF_LOST_SECOND, 0, "rr", "rd");
        completion_case({name, "_two_first_bad_tag"}, f, HALF_BAD_TAG, 0, "rr", "rd");
        completion_case({name, "_three_first_lost_second"}, f, HALF_LOST_SECOND, 0, "rrd", "rdr");
        completion_case({name, "_three_first_bad_tag"}, f, HALF_BAD_TAG, 0, "rrd", "rdr");
        completion_case({name, "_three_second_lost_second"}, f, HALF_LOST_SECOND, 1, "drd", "drd");
        completion_case({name, "_three_second_bad_tag"}, f, HALF_BAD_TAG, 1, "drd", "drd");

        // Same-channel restarts keep the ten-SRAM outcome
        restart_case({name, "_restart_first_arriving"}, f, 0, "rdd");
        restart_case({name, "_restart_later"}, f, 1, (f == 0) ? "rrd" : "rdr");
        restart_case({name, "_restart_twice"}, f, 2, (f == 0) ? "rrrd" : "rdrr");
      end
      completion_case("completions_same_cycle", 0, HALF_GOOD, 0, "dr", "dr", 1);
    endtask

    // -------------------------------------------------------------------------
    // test=chains
    // -------------------------------------------------------------------------

    // Row 1: first-arriving halves of t on f in cycle at and of u on the
    // other channel in at + 1, so u is not written. The later half of u
    // starts in at + 4 and that of x one cycle later (variant 0), the same
    // with u's first-arriving half broken (1), or the later halves of t and
    // u start together in at + 5 (2). Lines are t, u, x.
    task row1_case(string name, int f, int variant, string file, string sram);
      longint at;
      int     s;
      int     lines [$];

      case_name = name;
      s  = 1 - f;
      at = next_start(10);
      lines.delete();
      lines.push_back(new_line(pick_tag()));
      lines.push_back(new_line(pick_tag(), LINE_CORRECTED));
      send_line_half(lines[0], f, at);
      send_line_half(lines[1], s, at + 1, (variant == 1) ? HALF_LOST_SECOND : HALF_GOOD);
      if (variant == 2) begin
        send_line_half(lines[0], s, at + 5);
        send_line_half(lines[1], f, at + 5);
      end else begin
        lines.push_back(new_line(pick_tag()));
        store(lines[2], s, at - 6);
        send_line_half(lines[1], f, at + 4);
        send_line_half(lines[2], s, at + 5);
        send_line_half(lines[0], s, at + 10);
      end
      want_letters(lines, file, sram);
      check_case();
    endtask

    task test_chains();
      string order;
      string name;

      for (int f = 0; f < 2; f++) begin
        order = (f == 0) ? "a_then_b" : "b_then_a";
        name  = {"chains_", order};

        // Rows 2 and 3, then outcomes that alternate down the chain
        completion_case({name, "_five_first_lost_second"}, f, HALF_LOST_SECOND, 0, "rrdrd", "rdrdr");
        completion_case({name, "_six_first_bad_tag"}, f, HALF_BAD_TAG, 0, "rrdrdr", "rdrdrd");

        row1_case({name, "_row1_next"}, f, 0, "drd", "ddr");
        row1_case({name, "_row1_next_u_broken"}, f, 1, "drd", "drd");

        // With f = B the later half of t is on channel A, which gets the
        // port in both designs, so only f = A differs
        row1_case({name, "_row1_same_cycle"}, f, 2, "dr", (f == 0) ? "rd" : "dr");
      end
    endtask

    // -------------------------------------------------------------------------
    // test=resets
    // -------------------------------------------------------------------------

    // Overlapping first-arriving halves of t on f and u on the other channel
    // one cycle later; rst_n low for length cycles from cycle at + skew. The
    // halves run on through the reset, and new lines follow from the first
    // cycle after the release edge.
    task reset_case(int f, int skew, int length);
      longint at;
      longint release_cycle;
      longint start;
      int     s;
      int     line_t;
      int     line_u;
      int     fresh [3];

      s = 1 - f;
      case_name = $sformatf("resets_%s_skew_%0d_length_%0d", (f == 0) ? "a_then_b" : "b_then_a", skew, length);
      at = next_start(RESET_SHADOW + 4);
      line_t = new_line(pick_tag(), LINE_CORRECTED);
      line_u = new_line(pick_tag());
      send_line_half(line_t, f, at);
      send_line_half(line_u, s, at + 1);
      core_reset_at(at + skew, length);
      want(line_t, KIND_NONE);
      want(line_u, KIND_NONE);

      // Up to the last cycle of the internal reset
      release_cycle = at + skew + length + 1;
      while (cycle < release_cycle - 1) @(cycle_done);

      // A line whose stored half starts in the first cycle after the
      // release edge where a channel is free, else a bypass after the
      // halves; then an overlapping pair
      start = release_cycle;
      for (int i = 0; i < 3; i++) fresh[i] = new_line(pick_tag(), (i == 1) ? LINE_CORRECTED : LINE_CLEAN);
      if (busy_a < start) begin
        send_line_half(fresh[0], 0, start);
        send_line_half(fresh[0], 1, (busy_b < start + 1) ? start + 1 : busy_b + 1);
      end else if (busy_b < start) begin
        send_line_half(fresh[0], 1, start);
        send_line_half(fresh[0], 0, busy_a + 1);
      end else begin
        start = (busy_a > busy_b) ? busy_a + 1 : busy_b + 1;
        send_line_half(fresh[0], 0, start);
        send_line_half(fresh[0], 1, start);
      end
      start = next_start(2);
      send_line_half(fresh[1], f, start);
      send_line_half(fresh[2], s, start + 1);
      send_line_half(fresh[1], s, start + 4);
      send_line_half(fresh[2], f, start + 8);
      want(fresh[0], KIND_DECODED);
      want(fresh[1], KIND_DECODED);
      want(fresh[2], KIND_REPLAY, KIND_DECODED);
      check_case();

      // Halves left pending by the reset go at a second one
      core_reset(2);
      wait_cycles(4);
    endtask

    task test_resets();
      for (int f = 0; f < 2; f++) begin
        for (int skew = -1; skew <= 3; skew++) begin
          for (int length = 1; length <= 3; length++) begin
            reset_case(f, skew, length);
          end
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // test=random
    // -------------------------------------------------------------------------

    // In-order lockstep traffic: both channels carry the tags in one order,
    // at a random skew of either sign and with random gaps
    task test_random();
      int     order [64];
      int     swap;
      int     index;
      int     tag;
      int     line;
      int     skew;
      int     pick;
      longint start_a;
      longint start_b;
      longint last_a;
      longint last_b;

      case_name     = "random";
      ready_random  = 1;
      ready_percent = 15;
      for (int t = 0; t < 64; t++) order[t] = t;
      last_a = cycle + 4;
      last_b = cycle + 4;
      index  = 0;
      for (int i = 0; i < 700; i++) begin
        if (index == 0) begin
          for (int t = 63; t > 0; t--) begin
            swap = random_range(0, t);
            pick = order[t];
            order[t] = order[swap];
            order[swap] = pick;
          end
        end
        tag   = order[index];
        index = (index + 1) % 64;

        // Far enough ahead, and the tag answered
        while (last_a > cycle + 30 || last_b > cycle + 30 || line_of_tag[tag] >= 0) @(cycle_done);

        pick = random_range(0, 99);
        line = new_line(tag, (pick < 80) ? LINE_CLEAN : ((pick < 95) ? LINE_CORRECTED : LINE_POISONED));
        case (random_range(0, 9))
          0, 1:    skew = 0;
          2, 3, 4: skew = random_range(1, 4);
          5, 6:    skew = -random_range(1, 4);
          7:       skew = random_range(5, 14);
          default: skew = -random_range(5, 14);
        endcase
        start_a = last_a + 2 + (chance(65) ? 0 : random_range(1, 5));
        start_b = last_b + 2 + (chance(65) ? 0 : random_range(1, 5));
        if (start_a < cycle + 2) start_a = cycle + 2;
        if (start_b < cycle + 2) start_b = cycle + 2;
        if (start_b - start_a < skew) start_b = start_a + skew;
        else start_a = start_b - skew;
        send_line_half(line, 0, start_a);
        send_line_half(line, 1, start_b);
        want(line, decoded_kind(line));
        last_a = start_a;
        last_b = start_b;
      end
      wait_settled(3000);
      ready_random = 0;
      if (explained_count != 0) fail($sformatf("random: %0d lines differ between the rules", explained_count));
      $display("BENCH SUMMARY random: %0d stall cycles", stall_count);
      check_case();
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    task run();
      string rules;

      if (!$value$plusargs("test=%s", test_name)) test_name = "overlap";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("rules=%s", rules)) rules = "register_file";
      sram_rules = (rules == "ten_sram");
      trace      = $test$plusargs("trace");
      if (rules != "ten_sram" && rules != "register_file") begin
        fail($sformatf("bench: unknown rules %s", rules));
      end
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(test_name.len());
      for (int i = 0; i < test_name.len(); i++) begin
        random_state = random_state ^ (longint'(test_name.getc(i)) << (8 * (i % 7)));
      end
      noise_state = random_state ^ 64'h5851_F42D_4C95_7F2D;
      void'(random64());
      void'(noise64());
      niort_codec::codec_init();

      watchdog_cycles = 40000;
      case_name       = "start";
      ready_random    = 0;
      busy_a          = 0;
      busy_b          = 0;
      last_reset_edge = -1000;
      for (int i = 1; i <= 8; i++) core_reset_low[i] = 1;
      running = 1;

      wait_cycles(6);
      reg_cycle_start();
      reg_rst_n = 1;
      wait_cycles(12);

      case (test_name)
        "overlap":       test_overlap();
        "lost_half":     test_lost_half();
        "failed_stored": test_failed_stored();
        "completions":   test_completions();
        "chains":        test_chains();
        "resets":        test_resets();
        "random":        test_random();
        default:         fail($sformatf("unknown test %s", test_name));
      endcase

      // Lines still open get no response: their tags are pending
      wait_settled();
      case_name = "end";
      for (int line = 0; line < line_count; line++) begin
        if (line_open[line]) resolve(line, KIND_NONE, '0);
      end
      $display("BENCH SUMMARY test %s rules %s: %0d cycles, %0d lines, %0d differ between the rules", test_name,
               rules, cycle, line_count, explained_count);
      // The failure line comes first, since one simulator stops at $error
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures", failures);
        $error("niort_collision_tb: %0d failures", failures);
      end
      $finish;
    endtask

  endclass

endpackage
