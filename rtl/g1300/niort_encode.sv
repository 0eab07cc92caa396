// ----------------------------------------------------------------------------
// niort_encode.sv: write-path check encoder and PHY write ports
// ----------------------------------------------------------------------------

module niort_encode
  import niort_gf::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 port_reset,
  input  logic                 reg_reset,
  input  logic                 scan_en,

  input  logic                 host_wr_valid,
  output logic                 host_wr_ready,
  input  logic [BEAT_BITS-1:0] host_wr_data,
  input  logic                 host_wr_last,

  output logic                 phy_a_wr_valid,
  output logic                 phy_a_wr_first,
  output logic [WORD_BITS-1:0] phy_a_wr_data,
  output logic                 phy_b_wr_valid,
  output logic                 phy_b_wr_first,
  output logic [WORD_BITS-1:0] phy_b_wr_data,

  output logic                 event_write_framing,

  input  logic                 inject_arm,
  input  logic [SYMBOLS-1:0]   inject_select,
  input  logic [7:0]           inject_pattern,
  output logic                 inject_taken
);

  localparam int BEAT_CODEWORDS     = 4;
  localparam int CODEWORD_DATA_BITS = 8 * DATA_SYMBOLS;
  localparam int CHECK_BITS         = 8 * CHECK_SYMBOLS;
  localparam int INPUT_SLICE_BITS   = 64;
  localparam int OUTPUT_SLICE_BITS  = 40;

  // Row 8m+b selects the data bits (data byte i on bits 8i+7..8i) that sum
  // into bit b of check symbol c_m, the remainder of the data polynomial
  // (byte i at x^(4+i)) divided by g(x) = (x+1)(x+a)(x+a^2)(x+a^3).
  function automatic logic [CHECK_BITS-1:0][CODEWORD_DATA_BITS-1:0] check_matrix();
    logic [CHECK_BITS-1:0][CODEWORD_DATA_BITS-1:0] matrix;
    logic [CHECK_SYMBOLS:0][7:0]                   generator;
    logic [CHECK_SYMBOLS-1:0][7:0]                 remainder;
    logic [7:0]                                    root;
    logic [7:0]                                    carry;
    logic [7:0]                                    column;

    generator = '0;
    generator[0] = 8'h01;
    root = 8'h01;
    for (int r = 0; r < CHECK_SYMBOLS; r++) begin
      for (int k = CHECK_SYMBOLS; k > 0; k--) begin
        generator[k] = generator[k-1] ^ gf_multiply(generator[k], root);
      end
      generator[0] = gf_multiply(generator[0], root);
      root = gf_times_alpha(root);
    end

    // x^4 mod g(x), then one power of x per data byte
    remainder = generator[CHECK_SYMBOLS-1:0];
    for (int i = 0; i < DATA_SYMBOLS; i++) begin
      for (int m = 0; m < CHECK_SYMBOLS; m++) begin
        for (int k = 0; k < 8; k++) begin
          column = gf_multiply(remainder[m], 8'(1 << k));
          for (int b = 0; b < 8; b++) begin
            matrix[8*m+b][8*i+k] = column[b];
          end
        end
      end
      carry = remainder[CHECK_SYMBOLS-1];
      for (int m = CHECK_SYMBOLS - 1; m > 0; m--) begin
        remainder[m] = remainder[m-1] ^ gf_multiply(carry, generator[m]);
      end
      remainder[0] = gf_multiply(carry, generator[0]);
    end
    return matrix;
  endfunction

  localparam logic [CHECK_BITS-1:0][CODEWORD_DATA_BITS-1:0] CHECK_MATRIX = check_matrix();

  // --------------------------------------------------------------------------
  // Beat framing
  // --------------------------------------------------------------------------

  logic accept;
  logic launch_ready;
  logic launch;
  logic beat_held_q;
  logic follow_q;
  logic output_valid_q;
  logic output_first_q;
  logic framing_q;

  assign host_wr_ready = !port_reset;
  // host_wr_valid and host_wr_last arrive late, so the register terms of a
  // launch are gathered ahead of them.
  assign accept = host_wr_valid && !core_reset;
  assign launch_ready = beat_held_q && !core_reset;
  assign launch = host_wr_valid && host_wr_last && launch_ready;

  // The input register keeps beat 0 through a gap, so it doubles as the
  // group 0 hold register.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_held_q <= 1'b0;
    end else if (accept) begin
      beat_held_q <= !host_wr_last;
    end
  end

  // No reset on these: group 1 of a burst launched at the reset edge must
  // still leave on the next cycle. launch is low during reset, so they settle
  // to zero by the second edge of a reset.
  always_ff @(posedge clk) begin
    follow_q <= launch;
    output_valid_q <= launch || follow_q;
    output_first_q <= launch;
  end

  // Beat 0 over a held beat 0, or beat 1 without one
  always_ff @(posedge clk) begin
    framing_q <= accept && (host_wr_last != beat_held_q);
  end

  assign event_write_framing = framing_q;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The gates open on host_wr_valid alone. A beat taken in during a core
  // reset is never used, since beat_held_q is clear after the reset and the
  // output register loads only behind a held beat 0 or in a follow cycle.

  logic [BEAT_BITS-1:0] beat_q;

  for (genvar s = 0; s < BEAT_BITS / INPUT_SLICE_BITS; s++) begin : g_input
    logic                        slice_clk;
    logic [INPUT_SLICE_BITS-1:0] slice_q;

    niort_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (host_wr_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_q <= host_wr_data[INPUT_SLICE_BITS*s +: INPUT_SLICE_BITS];
    end

    assign beat_q[INPUT_SLICE_BITS*s +: INPUT_SLICE_BITS] = slice_q;
  end

  // --------------------------------------------------------------------------
  // Check symbols and port layout
  // --------------------------------------------------------------------------

  // Channel A word on bits 319..0, channel B word on bits 639..320
  logic [2*WORD_BITS-1:0] encoded;

  for (genvar j = 0; j < BEAT_CODEWORDS; j++) begin : g_codeword
    logic [CODEWORD_DATA_BITS-1:0] data;
    logic [CHECK_BITS-1:0]         check;
    logic [8*SYMBOLS-1:0]          symbols;

    assign data = beat_q[CODEWORD_DATA_BITS*j +: CODEWORD_DATA_BITS];

    for (genvar row = 0; row < CHECK_BITS; row++) begin : g_check
      assign check[row] = ^(data & CHECK_MATRIX[row]);
    end

    assign symbols = {data, check};

    for (genvar p = 0; p < SYMBOLS; p++) begin : g_symbol
      localparam int LOW = WORD_BITS * position_channel(p) + CODEWORD_FIELD_BITS * j + 4 * position_lane(p);

      assign encoded[LOW +: 4] = symbols[8*p +: 4];
      assign encoded[LOW + 40 +: 4] = symbols[8*p + 4 +: 4];
    end
  end

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  // The arm is taken only at a launch edge after a cycle without register
  // reset: the taken toggle clears one core cycle before the arm toggle, and
  // the pair would otherwise look pending in that cycle.
  logic               inject_ready;
  logic               take;
  logic               taken_clk;
  logic               held_clk;
  logic               taken_toggle_q;
  logic               follow_inject_q;
  logic [SYMBOLS-1:0] held_select_q;
  logic [7:0]         held_pattern_q;
  logic [SYMBOLS-1:0] mask_select;
  logic [7:0]         mask_pattern;
  logic [2*WORD_BITS-1:0] mask;

  logic               take_ready;

  assign inject_ready = (inject_arm != taken_toggle_q) && !reg_reset;
  assign take_ready = launch_ready && inject_ready;
  assign take = host_wr_valid && host_wr_last && take_ready;

  // No reset, like follow_q: group 1 of an injected line keeps its mask
  // through a core reset. No clock gate either: a gate in front of one flop
  // clocks it ahead of the tree's leaves, which costs the port path the
  // difference.
  always_ff @(posedge clk) begin
    follow_inject_q <= take;
  end

  // The toggle moves in the follow cycle, so that no port input reaches it
  niort_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (follow_inject_q || reg_reset),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_toggle_q <= !reg_reset && !taken_toggle_q;
  end

  assign inject_taken = taken_toggle_q;

  // Loaded at every edge but the follow one while an arm is ready, so that a
  // launch edge loads the mask that group 1 uses
  niort_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (inject_ready && !follow_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_select_q <= inject_select;
    held_pattern_q <= inject_pattern;
  end

  // Group 0 takes the registers' mask while an arm is ready, group 1 the
  // held one
  assign mask_select = follow_q ? (held_select_q & {SYMBOLS{follow_inject_q}}) : (inject_select & {SYMBOLS{inject_ready}});
  assign mask_pattern = follow_q ? held_pattern_q : inject_pattern;

  for (genvar b = 0; b < 2 * WORD_BITS; b++) begin : g_mask
    localparam int CHANNEL = b / WORD_BITS;
    localparam int FIELD   = b % CODEWORD_FIELD_BITS;
    localparam int DEVICE  = 10 * CHANNEL + (FIELD % 40) / 4;
    localparam int BIT     = 4 * (FIELD / 40) + FIELD % 4;

    assign mask[b] = mask_select[DEVICE] && mask_pattern[BIT];
  end

  // --------------------------------------------------------------------------
  // PHY output register
  // --------------------------------------------------------------------------

  // Loaded while a beat 0 waits, so group 0 is in place at the launch edge,
  // and in the follow cycle for group 1. Between lines the data pins may
  // change while valid is low.
  logic                   output_load;
  logic [2*WORD_BITS-1:0] group_q;

  assign output_load = beat_held_q || follow_q;

  for (genvar s = 0; s < 2 * WORD_BITS / OUTPUT_SLICE_BITS; s++) begin : g_output
    logic                         slice_clk;
    logic [OUTPUT_SLICE_BITS-1:0] slice_q;

    niort_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_q <= encoded[OUTPUT_SLICE_BITS*s +: OUTPUT_SLICE_BITS] ^ mask[OUTPUT_SLICE_BITS*s +: OUTPUT_SLICE_BITS];
    end

    assign group_q[OUTPUT_SLICE_BITS*s +: OUTPUT_SLICE_BITS] = slice_q;
  end

  assign phy_a_wr_valid = output_valid_q;
  assign phy_a_wr_first = output_first_q;
  assign phy_a_wr_data = group_q[WORD_BITS-1:0];
  assign phy_b_wr_valid = output_valid_q;
  assign phy_b_wr_first = output_first_q;
  assign phy_b_wr_data = group_q[2*WORD_BITS-1:WORD_BITS];

endmodule
