diff -ru a/rtl/niort_counter.sv b/rtl/niort_counter.sv
--- a/rtl/niort_counter.sv
+++ b/rtl/niort_counter.sv
@@ -10,7 +10,8 @@
   input  logic                 scan_en,
   input  logic                 clear,
   input  logic [STEP_BITS-1:0] step,
-  output logic [15:0]          count
+  output logic [15:0]          count,
+  output logic                 carry
 );
 
   logic        enable;
@@ -30,6 +31,7 @@
   // A clear and a step at one edge leave the step
   assign base = clear ? 16'h0000 : count;
   assign sum = {1'b0, base} + 17'(step);
+  assign carry = sum[16];
 
   always_ff @(posedge gated_clk) begin
     if (reset) begin
diff -ru a/rtl/niort_regs.sv b/rtl/niort_regs.sv
--- a/rtl/niort_regs.sv
+++ b/rtl/niort_regs.sv
@@ -43,8 +43,8 @@
 );
 
   localparam int          DEVICES     = 20;
-  localparam int          STATUS_BITS = 7;
-  localparam logic [31:0] ID_VALUE    = 32'h4E45_0001;
+  localparam int          STATUS_BITS = 8;
+  localparam logic [31:0] ID_VALUE    = 32'h4E45_0002;
 
   // Register word addresses (byte address / 4)
   localparam logic [9:0] ID_WORD             = 10'h000;
@@ -190,7 +190,7 @@
   logic                   sample_corrected_q;
   logic                   sample_poisoned_q;
   logic [4:0]             sample_count_q;
-  logic [STATUS_BITS-1:0] sample_status_q;
+  logic [STATUS_BITS-2:0] sample_status_q;
   logic [4:0]             sample_device_q;
   logic [5:0]             sample_tag_q;
 
@@ -309,12 +309,13 @@
   logic [STATUS_BITS-1:0] status_q;
   logic [STATUS_BITS-1:0] irq_enable_q;
   logic                   irq_q;
+  logic                   saturated_step;
 
   always_ff @(posedge reg_clk) begin
     if (reg_reset) begin
       status_q <= '0;
     end else begin
-      status_q <= (status_q & ~status_clear) | sample_status_q;
+      status_q <= (status_q & ~status_clear) | {saturated_step, sample_status_q};
     end
   end
 
@@ -343,6 +344,11 @@
   logic [15:0] uncorrectable_count;
   logic [15:0] protocol_count;
   logic [15:0] device_count [DEVICES];
+  logic        uncorrectable_carry;
+  logic        protocol_carry;
+  logic [DEVICES-1:0] device_carry;
+
+  assign saturated_step = uncorrectable_carry || protocol_carry || (device_carry != '0);
 
   niort_counter #(
     .STEP_BITS (1)
@@ -352,7 +358,8 @@
     .scan_en (scan_en),
     .clear   (uncorrectable_clear),
     .step    (sample_poisoned_q),
-    .count   (uncorrectable_count)
+    .count   (uncorrectable_count),
+    .carry   (uncorrectable_carry)
   );
 
   niort_counter #(
@@ -363,7 +370,8 @@
     .scan_en (scan_en),
     .clear   (protocol_clear),
     .step    (sample_count_q),
-    .count   (protocol_count)
+    .count   (protocol_count),
+    .carry   (protocol_carry)
   );
 
   for (genvar d = 0; d < DEVICES; d++) begin : g_device
@@ -375,7 +383,8 @@
       .scan_en (scan_en),
       .clear   (device_clear[d]),
       .step    (sample_corrected_q && sample_device_q == 5'(d)),
-      .count   (device_count[d])
+      .count   (device_count[d]),
+      .carry   (device_carry[d])
     );
   end
 
@@ -465,8 +474,8 @@
     if (read_address_q[1:0] == 2'b00) begin
       case (read_address_q[11:2])
         ID_WORD:             read_value = ID_VALUE;
-        STATUS_WORD:         read_value = {25'h0, status_q};
-        IRQ_ENABLE_WORD:     read_value = {25'h0, irq_enable_q};
+        STATUS_WORD:         read_value = 32'(status_q);
+        IRQ_ENABLE_WORD:     read_value = 32'(irq_enable_q);
         UNCORRECTABLE_WORD:  read_value = {16'h0000, uncorrectable_count};
         PROTOCOL_WORD:       read_value = {16'h0000, protocol_count};
         LAST_CORRECTED_WORD: read_value = {last_corrected_valid_q, 18'h0, last_corrected_device_q, 2'b00, last_corrected_tag_q};
