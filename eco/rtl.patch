--- a/rtl/niort_ecc.sv
+++ b/rtl/niort_ecc.sv
@@ -281,12 +281,17 @@
   // Write path
   // --------------------------------------------------------------------------
 
-  logic event_write_framing;
+  logic        event_write_framing;
+  logic        inject_arm;
+  logic [19:0] inject_select;
+  logic [7:0]  inject_pattern;
+  logic        inject_taken;
 
   niort_encode u_encode (
     .clk                 (clk),
     .core_reset          (core_reset),
     .port_reset          (port_reset),
+    .reg_reset           (reg_reset),
     .scan_en             (scan_en),
     .host_wr_valid       (host_wr_valid),
     .host_wr_ready       (host_wr_ready),
@@ -298,7 +303,11 @@
     .phy_b_wr_valid      (phy_b_wr_valid),
     .phy_b_wr_first      (phy_b_wr_first),
     .phy_b_wr_data       (phy_b_wr_data),
-    .event_write_framing (event_write_framing)
+    .event_write_framing (event_write_framing),
+    .inject_arm          (inject_arm),
+    .inject_select       (inject_select),
+    .inject_pattern      (inject_pattern),
+    .inject_taken        (inject_taken)
   );
 
   // --------------------------------------------------------------------------
@@ -322,6 +331,10 @@
     .event_order         (event_order),
     .event_overflow      (event_overflow),
     .event_write_framing (event_write_framing),
+    .inject_taken        (inject_taken),
+    .inject_arm          (inject_arm),
+    .inject_select       (inject_select),
+    .inject_pattern      (inject_pattern),
     .axi_awvalid         (axi_awvalid),
     .axi_awready         (axi_awready),
     .axi_awaddr          (axi_awaddr),
--- a/rtl/niort_encode.sv
+++ b/rtl/niort_encode.sv
@@ -8,6 +8,7 @@
   input  logic                 clk,
   input  logic                 core_reset,
   input  logic                 port_reset,
+  input  logic                 reg_reset,
   input  logic                 scan_en,
 
   input  logic                 host_wr_valid,
@@ -22,7 +23,12 @@
   output logic                 phy_b_wr_first,
   output logic [WORD_BITS-1:0] phy_b_wr_data,
 
-  output logic                 event_write_framing
+  output logic                 event_write_framing,
+
+  input  logic                 inject_arm,
+  input  logic [SYMBOLS-1:0]   inject_select,
+  input  logic [7:0]           inject_pattern,
+  output logic                 inject_taken
 );
 
   localparam int BEAT_CODEWORDS     = 4;
@@ -170,6 +176,84 @@
   end
 
   // --------------------------------------------------------------------------
+  // Error injection
+  // --------------------------------------------------------------------------
+
+  // The arm is taken only at a launch edge after a cycle without register
+  // reset: the taken toggle clears one core cycle before the arm toggle, and
+  // the pair would otherwise look pending in that cycle.
+  logic               inject_ready;
+  logic               take;
+  logic               taken_clk;
+  logic               follow_inject_clk;
+  logic               held_clk;
+  logic               taken_toggle_q;
+  logic               follow_inject_q;
+  logic [SYMBOLS-1:0] held_select_q;
+  logic [7:0]         held_pattern_q;
+  logic [SYMBOLS-1:0] mask_select;
+  logic [7:0]         mask_pattern;
+  logic [2*WORD_BITS-1:0] mask;
+
+  assign inject_ready = (inject_arm != taken_toggle_q) && !reg_reset;
+  assign take = launch && inject_ready;
+
+  // No reset, like follow_q: group 1 of an injected line keeps its mask
+  // through a core reset.
+  niort_clock_gate u_follow_inject_gate (
+    .clk         (clk),
+    .enable      (inject_ready || follow_inject_q),
+    .test_enable (scan_en),
+    .gated_clk   (follow_inject_clk)
+  );
+
+  always_ff @(posedge follow_inject_clk) begin
+    follow_inject_q <= take;
+  end
+
+  // The toggle moves in the follow cycle, so that no port input reaches it
+  niort_clock_gate u_taken_gate (
+    .clk         (clk),
+    .enable      (follow_inject_q || reg_reset),
+    .test_enable (scan_en),
+    .gated_clk   (taken_clk)
+  );
+
+  always_ff @(posedge taken_clk) begin
+    taken_toggle_q <= !reg_reset && !taken_toggle_q;
+  end
+
+  assign inject_taken = taken_toggle_q;
+
+  // Loaded at every edge but the follow one while an arm is ready, so that a
+  // launch edge loads the mask that group 1 uses
+  niort_clock_gate u_held_gate (
+    .clk         (clk),
+    .enable      (inject_ready && !follow_q),
+    .test_enable (scan_en),
+    .gated_clk   (held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    held_select_q <= inject_select;
+    held_pattern_q <= inject_pattern;
+  end
+
+  // Group 0 takes the registers' mask while an arm is ready, group 1 the
+  // held one
+  assign mask_select = follow_q ? (held_select_q & {SYMBOLS{follow_inject_q}}) : (inject_select & {SYMBOLS{inject_ready}});
+  assign mask_pattern = follow_q ? held_pattern_q : inject_pattern;
+
+  for (genvar b = 0; b < 2 * WORD_BITS; b++) begin : g_mask
+    localparam int CHANNEL = b / WORD_BITS;
+    localparam int FIELD   = b % CODEWORD_FIELD_BITS;
+    localparam int DEVICE  = 10 * CHANNEL + (FIELD % 40) / 4;
+    localparam int BIT     = 4 * (FIELD / 40) + FIELD % 4;
+
+    assign mask[b] = mask_select[DEVICE] && mask_pattern[BIT];
+  end
+
+  // --------------------------------------------------------------------------
   // PHY output register
   // --------------------------------------------------------------------------
 
@@ -193,7 +277,7 @@
     );
 
     always_ff @(posedge slice_clk) begin
-      slice_q <= encoded[OUTPUT_SLICE_BITS*s +: OUTPUT_SLICE_BITS];
+      slice_q <= encoded[OUTPUT_SLICE_BITS*s +: OUTPUT_SLICE_BITS] ^ mask[OUTPUT_SLICE_BITS*s +: OUTPUT_SLICE_BITS];
     end
 
     assign group_q[OUTPUT_SLICE_BITS*s +: OUTPUT_SLICE_BITS] = slice_q;
--- a/rtl/niort_regs.sv
+++ b/rtl/niort_regs.sv
@@ -22,6 +22,11 @@
   input  logic        event_overflow,
   input  logic        event_write_framing,
 
+  input  logic        inject_taken,
+  output logic        inject_arm,
+  output logic [19:0] inject_select,
+  output logic [7:0]  inject_pattern,
+
   input  logic        axi_awvalid,
   output logic        axi_awready,
   input  logic [11:0] axi_awaddr,
@@ -44,7 +49,7 @@
 
   localparam int          DEVICES     = 20;
   localparam int          STATUS_BITS = 8;
-  localparam logic [31:0] ID_VALUE    = 32'h4E45_0002;
+  localparam logic [31:0] ID_VALUE    = 32'h4E45_0003;
 
   // Register word addresses (byte address / 4)
   localparam logic [9:0] ID_WORD             = 10'h000;
@@ -54,6 +59,10 @@
   localparam logic [9:0] PROTOCOL_WORD       = 10'h004;
   localparam logic [9:0] LAST_CORRECTED_WORD = 10'h005;
   localparam logic [9:0] LAST_POISONED_WORD  = 10'h006;
+  localparam logic [9:0] INJECT_CONTROL_WORD = 10'h008;
+  localparam logic [9:0] INJECT_DEVICE_A_WORD = 10'h009;
+  localparam logic [9:0] INJECT_DEVICE_B_WORD = 10'h00A;
+  localparam logic [9:0] INJECT_PATTERN_WORD = 10'h00B;
   localparam logic [9:0] DEVICE_COUNT_WORD   = 10'h010;
 
   localparam logic [1:0] OKAY   = 2'b00;
@@ -63,8 +72,12 @@
     return address[1:0] == 2'b00 && address[11:2] >= DEVICE_COUNT_WORD && address[11:2] < DEVICE_COUNT_WORD + 10'(DEVICES);
   endfunction
 
+  function automatic logic is_inject(input logic [11:0] address);
+    return address[1:0] == 2'b00 && address[11:2] >= INJECT_CONTROL_WORD && address[11:2] <= INJECT_PATTERN_WORD;
+  endfunction
+
   function automatic logic is_mapped(input logic [11:0] address);
-    return (address[1:0] == 2'b00 && address[11:2] <= LAST_POISONED_WORD) || is_device_count(address);
+    return (address[1:0] == 2'b00 && address[11:2] <= LAST_POISONED_WORD) || is_device_count(address) || is_inject(address);
   endfunction
 
   function automatic logic is_word(input logic [11:0] address, input logic [9:0] word);
@@ -338,6 +351,87 @@
   assign reg_irq = irq_q && !port_reg_reset;
 
   // --------------------------------------------------------------------------
+  // Error injection
+  // --------------------------------------------------------------------------
+
+  // An arm is pending while the arm toggle differs from the core's taken
+  // toggle. Both are cleared by the register reset only.
+  logic       inject_pending;
+  logic       arm_write;
+  logic       device_a_write;
+  logic       device_b_write;
+  logic       pattern_write;
+  logic       arm_clk;
+  logic       device_a_clk;
+  logic       device_b_clk;
+  logic       pattern_clk;
+  logic       arm_toggle_q;
+  logic       device_a_enable_q;
+  logic [4:0] device_a_index_q;
+  logic       device_b_enable_q;
+  logic [4:0] device_b_index_q;
+  logic [7:0] pattern_q;
+
+  assign inject_pending = arm_toggle_q != inject_taken;
+  assign arm_write = write_now && is_word(write_address_q, INJECT_CONTROL_WORD) && write_data_q[0] && !inject_pending;
+  assign device_a_write = write_now && is_word(write_address_q, INJECT_DEVICE_A_WORD);
+  assign device_b_write = write_now && is_word(write_address_q, INJECT_DEVICE_B_WORD);
+  assign pattern_write = write_now && is_word(write_address_q, INJECT_PATTERN_WORD);
+
+  niort_clock_gate u_arm_gate (
+    .clk         (reg_clk),
+    .enable      (reg_reset || arm_write),
+    .test_enable (scan_en),
+    .gated_clk   (arm_clk)
+  );
+
+  always_ff @(posedge arm_clk) begin
+    arm_toggle_q <= !reg_reset && !arm_toggle_q;
+  end
+
+  niort_clock_gate u_device_a_gate (
+    .clk         (reg_clk),
+    .enable      (reg_reset || device_a_write),
+    .test_enable (scan_en),
+    .gated_clk   (device_a_clk)
+  );
+
+  always_ff @(posedge device_a_clk) begin
+    device_a_enable_q <= !reg_reset && write_data_q[7];
+    device_a_index_q <= reg_reset ? 5'd0 : write_data_q[4:0];
+  end
+
+  niort_clock_gate u_device_b_gate (
+    .clk         (reg_clk),
+    .enable      (reg_reset || device_b_write),
+    .test_enable (scan_en),
+    .gated_clk   (device_b_clk)
+  );
+
+  always_ff @(posedge device_b_clk) begin
+    device_b_enable_q <= !reg_reset && write_data_q[7];
+    device_b_index_q <= reg_reset ? 5'd0 : write_data_q[4:0];
+  end
+
+  niort_clock_gate u_pattern_gate (
+    .clk         (reg_clk),
+    .enable      (reg_reset || pattern_write),
+    .test_enable (scan_en),
+    .gated_clk   (pattern_clk)
+  );
+
+  always_ff @(posedge pattern_clk) begin
+    pattern_q <= reg_reset ? 8'h00 : write_data_q;
+  end
+
+  assign inject_arm = arm_toggle_q;
+  assign inject_pattern = pattern_q;
+
+  for (genvar d = 0; d < DEVICES; d++) begin : g_inject_select
+    assign inject_select[d] = (device_a_enable_q && device_a_index_q == 5'(d)) || (device_b_enable_q && device_b_index_q == 5'(d));
+  end
+
+  // --------------------------------------------------------------------------
   // Counters
   // --------------------------------------------------------------------------
 
@@ -480,6 +574,10 @@
         PROTOCOL_WORD:       read_value = {16'h0000, protocol_count};
         LAST_CORRECTED_WORD: read_value = {last_corrected_valid_q, 18'h0, last_corrected_device_q, 2'b00, last_corrected_tag_q};
         LAST_POISONED_WORD:  read_value = {last_poisoned_valid_q, 25'h0, last_poisoned_tag_q};
+        INJECT_CONTROL_WORD: read_value = 32'(inject_pending);
+        INJECT_DEVICE_A_WORD: read_value = {24'h0, device_a_enable_q, 2'b00, device_a_index_q};
+        INJECT_DEVICE_B_WORD: read_value = {24'h0, device_b_enable_q, 2'b00, device_b_index_q};
+        INJECT_PATTERN_WORD: read_value = 32'(pattern_q);
         default:             read_value = '0;
       endcase
       for (int d = 0; d < DEVICES; d++) begin
