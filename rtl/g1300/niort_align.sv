// ----------------------------------------------------------------------------
// niort_align.sv: tag table, alignment SRAMs and align register
// ----------------------------------------------------------------------------

module niort_align (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic [1:0]            ingress_start,
  input  logic [1:0]            ingress_orphan,
  input  logic [1:0]            ingress_good_end,
  input  logic [1:0]            ingress_broken_end,
  input  logic [1:0][5:0]       ingress_tag,
  input  logic [1:0][63:0]      ingress_tag_hot,
  input  logic [1:0][319:0]     ingress_data,
  input  logic [1:0][5:0]       holding_tag,
  input  logic [1:0][319:0]     holding_data,

  output logic                  align_valid,
  output logic                  align_group,
  output logic [5:0]            align_tag,
  output logic [319:0]          align_data_a,
  output logic [319:0]          align_data_b,

  output logic [1:0]            replay_set_valid,
  output logic [5:0]            replay_set_tag_0,
  output logic [5:0]            replay_set_tag_1,

  output logic [1:0]            event_duplicate,
  output logic [1:0]            event_order
);

  localparam int SRAMS_PER_GROUP = 5;
  localparam int TAGS = 64;

  // --------------------------------------------------------------------------
  // Tag table lookup
  // --------------------------------------------------------------------------

  logic [TAGS-1:0] pending;
  logic [TAGS-1:0] owner;
  logic [TAGS-1:0] failed;

  logic [TAGS-1:0] held_by_a;
  logic [TAGS-1:0] held_by_b;

  logic [1:0] place;
  logic [1:0] pending_hit;
  logic [1:0] other_hit;
  logic [1:0] own_hit;
  logic [1:0] failed_hit;
  logic       same_tag;
  logic       pair;
  logic [1:0] first_arriving;
  logic [1:0] later;
  logic [1:0] later_start;
  logic [1:0] duplicate;
  logic       both_first;
  logic       lost_b;
  logic       store_a;
  logic       store_b;
  logic       read_a;
  logic       read_b;
  logic       candidate;

  // An orphan group-1 cycle is placed like a half, as a broken one.
  assign place = ingress_start | ingress_orphan;

  // Each hit is an AND-OR over the one-hot copy of the ingress tag, because
  // the lookup drives the SRAM enables, addresses and write data selects in
  // the same cycle. The binary tag's 64-to-1 select was two levels deeper.
  assign held_by_a = pending & ~owner;
  assign held_by_b = pending & owner;

  assign pending_hit[0] = |(pending & ingress_tag_hot[0]);
  assign other_hit[0] = |(held_by_b & ingress_tag_hot[0]);
  assign own_hit[0] = |(held_by_a & ingress_tag_hot[0]);

  assign pending_hit[1] = |(pending & ingress_tag_hot[1]);
  assign other_hit[1] = |(held_by_a & ingress_tag_hot[1]);
  assign own_hit[1] = |(held_by_b & ingress_tag_hot[1]);

  // The failed lookup includes the marks made at this edge, for a stored
  // half that breaks in the cycle its partner starts.
  logic [1:0] line_first_start;
  logic [1:0] mark_now;

  for (genvar c = 0; c < 2; c++) begin : g_failed_lookup
    assign mark_now[c] = line_first_start[c] && ingress_broken_end[c];
    assign failed_hit[c] = |(failed & ingress_tag_hot[c]) || (mark_now[0] && (holding_tag[0] == ingress_tag[c])) || (mark_now[1] && (holding_tag[1] == ingress_tag[c]));
  end

  assign same_tag = (ingress_tag[0] == ingress_tag[1]);

  for (genvar c = 0; c < 2; c++) begin : g_classify
    assign first_arriving[c] = place[c] && !pending_hit[c] && !pair;
    assign later[c] = place[c] && other_hit[c];
    assign duplicate[c] = place[c] && own_hit[c];
    assign later_start[c] = ingress_start[c] && other_hit[c];
  end

  // Both halves in one cycle with the tag free: bypass, no SRAM access
  assign pair = place[0] && place[1] && same_tag && !pending_hit[0];

  // One write port: when both channels start first-arriving halves, channel
  // A's is stored and channel B's is marked failed.
  assign both_first = first_arriving[0] && first_arriving[1] && ingress_start[0] && ingress_start[1];
  assign store_a = ingress_start[0] && !pending_hit[0] && !(place[1] && same_tag);
  assign store_b = ingress_start[1] && !pending_hit[1] && !(place[0] && same_tag) && !(ingress_start[0] && !pending_hit[0]);

  // One read port: when both channels complete lines, channel A's is read
  // unless its stored half has already failed, and channel B's is replayed.
  // The failed bit read here leaves out this cycle's marks, to keep the
  // address path short. Such a line is read and then replayed.
  assign read_a = later_start[0] && !(|(failed & ingress_tag_hot[0]));
  assign read_b = later_start[1] && !read_a;
  assign lost_b = later_start[1] && read_a;
  assign candidate = read_a || read_b || (pair && ingress_start[0] && ingress_start[1]);

  // --------------------------------------------------------------------------
  // Line stage, one cycle after the first cycle of the later half
  // --------------------------------------------------------------------------

  logic       line_pair;
  logic [1:0] line_later;
  logic       line_candidate;
  logic       line_read;
  logic       line_read_b;
  logic [1:0] line_store;
  logic       line_store_b;
  logic [1:0] line_from_sram;
  logic [1:0] line_failed;
  logic       line_both_first;
  logic       line_lost_b;
  logic       decoded_previous;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_pair <= 1'b0;
      line_later <= '0;
      line_candidate <= 1'b0;
      line_read <= 1'b0;
      line_read_b <= 1'b0;
      line_store <= '0;
      line_store_b <= 1'b0;
      line_first_start <= '0;
      line_from_sram <= '0;
      line_failed <= '0;
      line_both_first <= 1'b0;
      line_lost_b <= 1'b0;
    end else begin
      line_pair <= pair;
      line_later <= later;
      line_candidate <= candidate;
      line_read <= read_a || read_b;
      line_read_b <= read_b;
      line_store <= {store_b, store_a};
      line_store_b <= store_b;
      line_first_start <= first_arriving & ingress_start;
      line_from_sram <= {read_a, read_b};
      line_failed <= failed_hit;
      line_both_first <= both_first;
      line_lost_b <= lost_b;
    end
  end

  // The holding register now carries the tag of the first cycle.
  logic [5:0] line_tag;
  logic       line_good;
  logic       decode;

  assign line_tag = line_read_b ? holding_tag[1] : holding_tag[0];

  always_comb begin
    if (line_pair) begin
      line_good = ingress_good_end[0] && ingress_good_end[1];
    end else if (line_read_b) begin
      line_good = ingress_good_end[1] && !line_failed[1];
    end else begin
      line_good = ingress_good_end[0] && !line_failed[0];
    end
  end

  // Decoded lines complete at least two cycles apart
  assign decode = line_candidate && line_good && !decoded_previous;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decoded_previous <= 1'b0;
    end else begin
      decoded_previous <= decode;
    end
  end

  // --------------------------------------------------------------------------
  // Replay requests and events
  // --------------------------------------------------------------------------

  // Requests leave from registers, a cycle after the decision.
  logic [1:0] replay_next;

  assign replay_next[0] = (line_pair || line_later[0]) && !(decode && !line_read_b);
  assign replay_next[1] = line_later[1] && !(decode && line_read_b);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      replay_set_valid <= '0;
    end else begin
      replay_set_valid <= replay_next;
    end
  end

  always_ff @(posedge clk) begin
    replay_set_tag_0 <= holding_tag[0];
    replay_set_tag_1 <= holding_tag[1];
  end

  // ORDER counts a conflict once both halves are known good: bit 0 for a
  // line completing right after a decoded one, bit 1 for two first-arriving
  // halves or two completing lines in one cycle.
  logic [1:0] order_next;

  assign order_next[0] = line_candidate && line_good && decoded_previous;
  assign order_next[1] = (line_both_first && ingress_good_end[0] && ingress_good_end[1]) || (line_lost_b && ingress_good_end[1] && !line_failed[1]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_duplicate <= '0;
      event_order <= '0;
    end else begin
      event_duplicate <= duplicate;
      event_order <= order_next;
    end
  end

  // --------------------------------------------------------------------------
  // Tag table
  // --------------------------------------------------------------------------

  logic [TAGS-1:0] hit_a;
  logic [TAGS-1:0] hit_b;
  logic [TAGS-1:0] set_a;
  logic [TAGS-1:0] set_b;
  logic [TAGS-1:0] clear;
  logic [TAGS-1:0] mark_failed;
  logic [TAGS-1:0] set_failed;
  logic            table_enable;
  logic [2:0]      table_clk;

  // Each entry classifies the halves that hit it from its own bits, the
  // same result as the lookup above without its select in the path.
  assign hit_a = place[0] ? ingress_tag_hot[0] : '0;
  assign hit_b = place[1] ? ingress_tag_hot[1] : '0;
  assign set_a = hit_a & ~pending & ~hit_b;
  assign set_b = hit_b & ~pending & ~hit_a;
  assign clear = (hit_a & held_by_b) | (hit_b & held_by_a);

  // A broken half starts pending with failed set. A stored half that breaks
  // in its second cycle is marked failed in that cycle.
  assign set_failed = (ingress_orphan[0] ? set_a : '0) | ((ingress_orphan[1] || both_first) ? set_b : '0);
  assign mark_failed = (mark_now[0] ? (TAGS'(1) << holding_tag[0]) : '0) | (mark_now[1] ? (TAGS'(1) << holding_tag[1]) : '0);
  assign table_enable = core_reset || (|place) || (|line_first_start);

  for (genvar k = 0; k < 3; k++) begin : g_table_gate
    niort_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (table_enable),
      .test_enable (scan_en),
      .gated_clk   (table_clk[k])
    );
  end

  always_ff @(posedge table_clk[0]) begin
    if (core_reset) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~clear) | set_a | set_b;
    end
  end

  always_ff @(posedge table_clk[1]) begin
    if (core_reset) begin
      owner <= '0;
    end else begin
      owner <= (owner & ~(set_a | set_b)) | set_b;
    end
  end

  always_ff @(posedge table_clk[2]) begin
    if (core_reset) begin
      failed <= '0;
    end else begin
      failed <= ((failed | mark_failed) & ~(set_a | set_b)) | set_failed;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM access
  // --------------------------------------------------------------------------

  // SRAMs 0-4 hold group 0 and SRAMs 5-9 group 1 of a first-arriving half.
  // Group-0 accesses come from the lookup in the first cycle of a half and
  // group-1 accesses from the line stage one cycle later. A write goes to a
  // tag that was free at its lookup and a read to a tag that was pending at
  // the same lookup, and a free tag seen on both channels takes the bypass.
  // So one entry is never read and written at one edge, for any traffic.
  logic         write_enable_low;
  logic [5:0]   write_address_low;
  logic [319:0] write_data_low;
  logic         read_enable_low;
  logic [5:0]   read_address_low;
  logic         write_enable_high;
  logic [5:0]   write_address_high;
  logic [319:0] write_data_high;
  logic         read_enable_high;
  logic [5:0]   read_address_high;
  logic [319:0] read_data_low;
  logic [319:0] read_data_high;

  // The 320-bit write data selects are kept apart from the write enables
  // because of their fanout (line_store_b is a copy of line_store[1] for the
  // same reason). In the lookup cycle the select needs channel A's entry
  // only, since A's half or nothing is written when A starts on a free tag.
  logic write_select_b;

  assign write_select_b = !ingress_start[0] || pending_hit[0];
  assign write_enable_low = store_a || store_b;
  assign write_address_low = write_select_b ? ingress_tag[1] : ingress_tag[0];
  assign write_data_low = write_select_b ? ingress_data[1] : ingress_data[0];
  assign read_enable_low = read_a || read_b;
  assign read_address_low = read_a ? ingress_tag[0] : ingress_tag[1];

  assign write_enable_high = |(line_store & ingress_good_end);
  assign write_address_high = line_store_b ? holding_tag[1] : holding_tag[0];
  assign write_data_high = line_store_b ? ingress_data[1] : ingress_data[0];
  assign read_enable_high = line_read;
  assign read_address_high = line_tag;

  niort_sram u_sram_0 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_low),
    .write_address (write_address_low),
    .write_data    (write_data_low[63:0]),
    .read_enable   (read_enable_low),
    .read_address  (read_address_low),
    .read_data     (read_data_low[63:0])
  );

  niort_sram u_sram_1 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_low),
    .write_address (write_address_low),
    .write_data    (write_data_low[127:64]),
    .read_enable   (read_enable_low),
    .read_address  (read_address_low),
    .read_data     (read_data_low[127:64])
  );

  niort_sram u_sram_2 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_low),
    .write_address (write_address_low),
    .write_data    (write_data_low[191:128]),
    .read_enable   (read_enable_low),
    .read_address  (read_address_low),
    .read_data     (read_data_low[191:128])
  );

  niort_sram u_sram_3 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_low),
    .write_address (write_address_low),
    .write_data    (write_data_low[255:192]),
    .read_enable   (read_enable_low),
    .read_address  (read_address_low),
    .read_data     (read_data_low[255:192])
  );

  niort_sram u_sram_4 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_low),
    .write_address (write_address_low),
    .write_data    (write_data_low[319:256]),
    .read_enable   (read_enable_low),
    .read_address  (read_address_low),
    .read_data     (read_data_low[319:256])
  );

  niort_sram u_sram_5 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_high),
    .write_address (write_address_high),
    .write_data    (write_data_high[63:0]),
    .read_enable   (read_enable_high),
    .read_address  (read_address_high),
    .read_data     (read_data_high[63:0])
  );

  niort_sram u_sram_6 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_high),
    .write_address (write_address_high),
    .write_data    (write_data_high[127:64]),
    .read_enable   (read_enable_high),
    .read_address  (read_address_high),
    .read_data     (read_data_high[127:64])
  );

  niort_sram u_sram_7 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_high),
    .write_address (write_address_high),
    .write_data    (write_data_high[191:128]),
    .read_enable   (read_enable_high),
    .read_address  (read_address_high),
    .read_data     (read_data_high[191:128])
  );

  niort_sram u_sram_8 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_high),
    .write_address (write_address_high),
    .write_data    (write_data_high[255:192]),
    .read_enable   (read_enable_high),
    .read_address  (read_address_high),
    .read_data     (read_data_high[255:192])
  );

  niort_sram u_sram_9 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable_high),
    .write_address (write_address_high),
    .write_data    (write_data_high[319:256]),
    .read_enable   (read_enable_high),
    .read_address  (read_address_high),
    .read_data     (read_data_high[319:256])
  );

  // --------------------------------------------------------------------------
  // Align register
  // --------------------------------------------------------------------------

  // Group 1 of the line in the align register has priority over group 0 of
  // a new candidate, which cannot be decoded in that cycle.
  logic              group_one_next;
  logic              align_enable;
  logic [1:0]        align_from_sram;
  logic [1:0]        source_sram;
  logic [319:0]      stored_word;
  logic [1:0][319:0] align_next;

  assign group_one_next = align_valid && !align_group;
  assign align_enable = line_candidate || group_one_next;
  assign source_sram = group_one_next ? align_from_sram : line_from_sram;
  assign stored_word = group_one_next ? read_data_high : read_data_low;

  for (genvar c = 0; c < 2; c++) begin : g_align_source
    assign align_next[c] = source_sram[c] ? stored_word : holding_data[c];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= decode || group_one_next;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_align_channel
    for (genvar s = 0; s < SRAMS_PER_GROUP; s++) begin : g_slice
      logic        slice_clk;
      logic [63:0] data_q;

      niort_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (align_enable),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        data_q <= align_next[c][64*s +: 64];
      end

      if (c == 0) begin : g_data_a
        assign align_data_a[64*s +: 64] = data_q;
      end else begin : g_data_b
        assign align_data_b[64*s +: 64] = data_q;
      end

      if (c == 0 && s == 0) begin : g_side_band
        always_ff @(posedge slice_clk) begin
          align_group <= group_one_next;
          align_tag <= group_one_next ? align_tag : line_tag;
          align_from_sram <= source_sram;
        end
      end
    end
  end

endmodule
