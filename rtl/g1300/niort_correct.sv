// ----------------------------------------------------------------------------
// niort_correct.sv: data delay line and symbol correction (1.3 GHz grade)
// ----------------------------------------------------------------------------

module niort_correct
  import niort_gf::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 align_valid,
  input  logic [WORD_BITS-1:0] align_data_a,
  input  logic [WORD_BITS-1:0] align_data_b,

  input  logic [127:0]         syndrome_value,

  input  logic                 verdict_valid,
  input  logic [5:0]           verdict_tag,
  input  logic                 verdict_corrected,
  input  logic                 verdict_poisoned,
  input  logic [4:0]           verdict_position,

  output logic                 beat_valid,
  output logic                 beat_last,
  output logic [5:0]           beat_tag,
  output logic                 beat_poison,
  output logic [BEAT_BITS-1:0] beat_data
);

  // A group spends four cycles in the delay line between the align register
  // (cycle 2 or 3) and the correction (cycle 6 or 7). Each of its slots is
  // eight 64-bit slices, slice 2j+h holding data bytes 8h to 8h+7 of
  // codeword j.
  localparam int STAGES = 4;
  localparam int SLICES = 8;
  localparam int GROUP_CODEWORDS = 4;

  // --------------------------------------------------------------------------
  // Host beat layout
  // --------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] received;

  for (genvar j = 0; j < GROUP_CODEWORDS; j++) begin : g_codeword
    for (genvar i = 0; i < DATA_SYMBOLS; i++) begin : g_byte
      assign received[128*j+8*i +: 8] = codeword_symbol(align_data_a, align_data_b, j, CHECK_SYMBOLS + i);
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  // A group leaves the align register (cycle 2 or 3) and is corrected four
  // cycles later (cycle 6 or 7). Release 1.7 shifted it through four stages,
  // so every data bit was written four times on its way; here it is written
  // once, into one of four slots taken in turn, and read four cycles later
  // through a 4:1 select. stage_valid marks the cycles a group spends in the
  // line, as the stages' valid bits did: a group written in cycle c has its
  // S0 written in cycle c+1 (stage_valid[1]) and is read from cycle c+4,
  // after the read slot moves at the end of cycle c+3 (stage_valid[3]). At
  // most three later groups are written before it is read, so four slots
  // are never overwritten early. Between groups the read slot stays put, so
  // the line holds the last group it delivered, as the fourth stage did.
  localparam int SLOTS = 4;

  logic [STAGES-1:1] stage_valid;
  logic [SLOTS-1:0]  write_slot;
  logic [SLOTS-1:0]  s0_write_slot;
  logic [SLOTS-1:0]  read_slot;
  logic              pointer_clk;

  // With no group in the line every pointer holds and the valid bits stay 0
  niort_clock_gate u_pointer_clock_gate (
    .clk         (clk),
    .enable      (core_reset || align_valid || (|stage_valid)),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      write_slot <= SLOTS'(1);
      s0_write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1) << (SLOTS - 1);
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], align_valid};
      if (align_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (stage_valid[1]) begin
        s0_write_slot <= {s0_write_slot[SLOTS-2:0], s0_write_slot[SLOTS-1]};
      end
      if (stage_valid[STAGES-1]) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

  logic [63:0] slot_data [SLOTS][SLICES];
  logic [31:0] slot_s0   [SLOTS];
  logic [31:0] s0_in;

  // S0 joins the line one cycle after the data
  for (genvar j = 0; j < GROUP_CODEWORDS; j++) begin : g_s0_in
    assign s0_in[8*j +: 8] = syndrome_value[32*j +: 8];
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic        slice_clk;
      logic [63:0] data_q;

      niort_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (align_valid && write_slot[k]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        data_q <= received[64*s +: 64];
      end

      assign slot_data[k][s] = data_q;
    end

    logic        s0_clk;
    logic [31:0] s0_q;

    niort_clock_gate u_s0_clock_gate (
      .clk         (clk),
      .enable      (stage_valid[1] && s0_write_slot[k]),
      .test_enable (scan_en),
      .gated_clk   (s0_clk)
    );

    always_ff @(posedge s0_clk) begin
      s0_q <= s0_in;
    end

    assign slot_s0[k] = s0_q;
  end

  // Read select, one-hot
  logic [BEAT_BITS-1:0] delayed;
  logic [31:0]          delayed_s0;

  always_comb begin
    delayed = '0;
    delayed_s0 = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        delayed[64*s +: 64] = delayed[64*s +: 64] | ({64{read_slot[k]}} & slot_data[k][s]);
      end
      delayed_s0 = delayed_s0 | ({32{read_slot[k]}} & slot_s0[k]);
    end
  end

  // --------------------------------------------------------------------------
  // Group 1 marker
  // --------------------------------------------------------------------------

  // Only the verdict pulse is extended here. The verdict fields stay in the
  // locate unit's gated register until the next line's verdict loads, at the
  // earliest at the end of the group 1 cycle, so both beats read them.
  logic group1_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group1_valid <= 1'b0;
    end else begin
      group1_valid <= verdict_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------

  logic [DATA_SYMBOLS-1:0] byte_enable;

  for (genvar i = 0; i < DATA_SYMBOLS; i++) begin : g_byte_enable
    assign byte_enable[i] = verdict_corrected && (verdict_position == 5'(CHECK_SYMBOLS + i));
  end

  for (genvar j = 0; j < GROUP_CODEWORDS; j++) begin : g_correct
    for (genvar i = 0; i < DATA_SYMBOLS; i++) begin : g_byte
      assign beat_data[128*j+8*i +: 8] = delayed[128*j+8*i +: 8] ^ (byte_enable[i] ? delayed_s0[8*j +: 8] : 8'h00);
    end
  end

  assign beat_valid = verdict_valid || group1_valid;
  assign beat_last = group1_valid;
  assign beat_tag = verdict_tag;
  assign beat_poison = verdict_poisoned;

endmodule
