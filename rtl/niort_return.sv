// ----------------------------------------------------------------------------
// niort_return.sv: read return queue, replay list and host port
// ----------------------------------------------------------------------------

module niort_return (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [5:0]   beat_tag,
  input  logic         beat_poison,
  input  logic [511:0] beat_data,

  input  logic [1:0]   replay_set_valid,
  input  logic [5:0]   replay_set_tag_0,
  input  logic [5:0]   replay_set_tag_1,

  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [511:0] host_rd_data,
  output logic [5:0]   host_rd_tag,
  output logic         host_rd_last,
  output logic         host_rd_poison,
  output logic         host_rd_replay,

  output logic         event_overflow
);

  localparam int SLICES = 8;
  localparam int ENTRIES = 5;
  localparam int TAGS = 64;

  // --------------------------------------------------------------------------
  // Port state
  // --------------------------------------------------------------------------

  // The head entry drives the port, and a replay response waits in a
  // register of its own in front of the entries.
  logic               output_valid;
  logic               replay_held;
  logic [5:0]         replay_held_tag;
  logic [2:0]         entry_count;
  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] read_pointer;
  logic               head_valid;
  logic               output_free;

  assign head_valid = !replay_held && (entry_count != 3'd0);
  assign output_free = !host_rd_valid || host_rd_ready;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // host_rd_ready arrives late, so every next state that depends on it is
  // formed for both of its values, and the input only picks one in front of
  // the flops.
  logic [2:0] queue_count;
  logic       queue_empty;
  logic       beat_first;
  logic       beat_follow;
  logic       admit_if_ready;
  logic       admit_if_not_ready;
  logic       admit;
  logic       admitted;
  logic       overflow;
  logic       accept_if_ready;
  logic       accept_if_not_ready;
  logic       beat_accept;

  // The rule counts the beats behind the response on the port, so the head
  // entry counts only while a replay response is held in front of it.
  assign queue_count = replay_held ? entry_count : (entry_count - 3'(head_valid));
  assign queue_empty = (queue_count == 3'd0);

  // A line is admitted with two entries free for its two beats. At full load
  // each stall cycle leaves one more beat in the queue, so three stall cycles
  // still admit every line and a fourth turns exactly one line away.
  assign beat_first = beat_valid && !beat_last;
  assign beat_follow = beat_valid && beat_last && admitted;
  assign admit_if_ready = beat_first && ((queue_count - 3'(!queue_empty)) <= 3'd2);
  assign admit_if_not_ready = beat_first && (queue_count <= 3'd2);
  assign admit = host_rd_ready ? admit_if_ready : admit_if_not_ready;
  assign overflow = beat_first && !admit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      admitted <= 1'b0;
    end else begin
      admitted <= admit;
    end
  end

  assign accept_if_ready = admit_if_ready || beat_follow;
  assign accept_if_not_ready = admit_if_not_ready || beat_follow;
  assign beat_accept = admit || beat_follow;

  // The overflow leaves through a register, because host_rd_ready arrives
  // late and would otherwise reach the replay list and the event counters.
  logic       overflow_q;
  logic [5:0] overflow_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= overflow;
    end
  end

  always_ff @(posedge clk) begin
    overflow_tag <= beat_tag;
  end

  assign event_overflow = overflow_q;

  // --------------------------------------------------------------------------
  // Replay list
  // --------------------------------------------------------------------------

  logic [TAGS-1:0] replay_list;
  logic [TAGS-1:0] replay_set;
  logic [TAGS-1:0] replay_clear;
  logic [5:0]      replay_tag;
  logic            replay_ready;
  logic            replay_send;
  logic            replay_enable;
  logic            replay_clk;

  // Lowest pending tag, as a six-level tree with the lower half first
  logic [TAGS-1:0]      level_any   [7];
  logic [TAGS-1:0][5:0] level_index [7];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      level_any[k] = '0;
      level_index[k] = '0;
    end
    level_any[0] = replay_list;
    for (int k = 1; k < 7; k++) begin
      for (int n = 0; n < (TAGS >> k); n++) begin
        level_any[k][n] = level_any[k-1][2*n] || level_any[k-1][2*n+1];
        level_index[k][n] = level_any[k-1][2*n] ? level_index[k-1][2*n] : (level_index[k-1][2*n+1] | (6'd1 << (k-1)));
      end
    end
  end

  assign replay_tag = level_index[6][0];

  // A replay is taken in a cycle in which no decoded beat enters.
  assign replay_ready = level_any[6][0] && queue_empty && !beat_valid;
  assign replay_send = replay_ready && output_free;

  assign replay_set = (replay_set_valid[0] ? (TAGS'(1) << replay_set_tag_0) : '0) | (replay_set_valid[1] ? (TAGS'(1) << replay_set_tag_1) : '0) | (overflow_q ? (TAGS'(1) << overflow_tag) : '0);
  assign replay_clear = replay_send ? (TAGS'(1) << replay_tag) : '0;
  assign replay_enable = core_reset || replay_ready || (|replay_set_valid) || overflow_q;

  niort_clock_gate u_replay_clock_gate (
    .clk         (clk),
    .enable      (replay_enable),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  // A tag set again in the cycle its response leaves stays listed.
  always_ff @(posedge replay_clk) begin
    if (core_reset) begin
      replay_list <= '0;
    end else begin
      replay_list <= (replay_list & ~replay_clear) | replay_set;
    end
  end

  // The gate opens on replay_ready, which a held response can see for many
  // cycles, so the held tag changes only on a send.
  always_ff @(posedge replay_clk) begin
    replay_held_tag <= replay_send ? replay_tag : replay_held_tag;
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic               replay_if_ready;
  logic               replay_if_not_ready;
  logic               replay_next;
  logic [2:0]         count_if_ready;
  logic [2:0]         count_if_not_ready;
  logic [2:0]         count_next;
  logic [ENTRIES-1:0] read_pointer_if_ready;
  logic [ENTRIES-1:0] read_pointer_next;
  logic               queue_full;

  assign replay_if_ready = replay_ready;
  assign replay_if_not_ready = replay_held || (replay_ready && !host_rd_valid);
  assign replay_next = host_rd_ready ? replay_if_ready : replay_if_not_ready;

  assign count_if_ready = entry_count + 3'(accept_if_ready) - 3'(head_valid);
  assign count_if_not_ready = entry_count + 3'(accept_if_not_ready);
  assign count_next = host_rd_ready ? count_if_ready : count_if_not_ready;

  assign read_pointer_if_ready = head_valid ? {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]} : read_pointer;
  assign read_pointer_next = host_rd_ready ? read_pointer_if_ready : read_pointer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_valid <= 1'b0;
      replay_held <= 1'b0;
      entry_count <= '0;
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
    end else begin
      output_valid <= replay_next || (count_next != 3'd0);
      replay_held <= replay_next;
      entry_count <= count_next;
      write_pointer <= beat_accept ? {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]} : write_pointer;
      read_pointer <= read_pointer_next;
    end
  end

  // Every beat is written at the write pointer while an entry is free, and
  // the pointer moves only for an accepted beat. The gate enables therefore
  // never see host_rd_ready, and a beat that is turned away lands in a free
  // entry.
  assign queue_full = (entry_count == 3'(ENTRIES));

  logic [511:0] entry_data   [ENTRIES];
  logic [5:0]   entry_tag    [ENTRIES];
  logic         entry_last   [ENTRIES];
  logic         entry_poison [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_write;

    assign entry_write = beat_valid && !queue_full && write_pointer[e];

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic        slice_clk;
      logic [63:0] data_q;

      niort_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        data_q <= beat_data[64*s +: 64];
      end

      assign entry_data[e][64*s +: 64] = data_q;

      if (s == 0) begin : g_side_band
        logic [5:0] tag_q;
        logic       last_q;
        logic       poison_q;

        always_ff @(posedge slice_clk) begin
          tag_q <= beat_tag;
          last_q <= beat_last;
          poison_q <= beat_poison;
        end

        assign entry_tag[e] = tag_q;
        assign entry_last[e] = last_q;
        assign entry_poison[e] = poison_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head select
  // --------------------------------------------------------------------------

  // The select is a one-hot of the head entry, and 0 while a replay response
  // or nothing is offered, so the data reads 0 then. Every data slice and the
  // side band has its own copy, to keep each select net near 64 mux bits.
  logic [ENTRIES-1:0] select_if_ready;
  logic [ENTRIES-1:0] select_if_not_ready;
  logic [ENTRIES-1:0] select_next;

  assign select_if_ready = (replay_if_ready || (count_if_ready == 3'd0)) ? '0 : read_pointer_if_ready;
  assign select_if_not_ready = (replay_if_not_ready || (count_if_not_ready == 3'd0)) ? '0 : read_pointer;
  assign select_next = host_rd_ready ? select_if_ready : select_if_not_ready;

  for (genvar s = 0; s < SLICES; s++) begin : g_output_slice
    logic [ENTRIES-1:0] head_select_copy;
    logic [63:0]        data_mux;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        head_select_copy <= '0;
      end else begin
        head_select_copy <= select_next;
      end
    end

    always_comb begin
      data_mux = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        data_mux = data_mux | ({64{head_select_copy[e]}} & entry_data[e][64*s +: 64]);
      end
    end

    assign host_rd_data[64*s +: 64] = data_mux;
  end

  logic [ENTRIES-1:0] side_band_select_copy;
  logic [5:0]         tag_mux;
  logic               last_mux;
  logic               poison_mux;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      side_band_select_copy <= '0;
    end else begin
      side_band_select_copy <= select_next;
    end
  end

  always_comb begin
    tag_mux = {6{replay_held}} & replay_held_tag;
    last_mux = replay_held;
    poison_mux = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      tag_mux = tag_mux | ({6{side_band_select_copy[e]}} & entry_tag[e]);
      last_mux = last_mux | (side_band_select_copy[e] & entry_last[e]);
      poison_mux = poison_mux | (side_band_select_copy[e] & entry_poison[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // The reset register masks the port for the cycle before the state clears,
  // one gate in front of each port.
  assign host_rd_valid = output_valid && !port_reset;
  assign host_rd_tag = port_reset ? 6'd0 : tag_mux;
  assign host_rd_last = last_mux && !port_reset;
  assign host_rd_poison = poison_mux && !port_reset;
  assign host_rd_replay = replay_held && !port_reset;

endmodule
