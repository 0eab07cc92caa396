diff --git a/tb/niort_bench_tb_pkg.sv b/tb/niort_bench_tb_pkg.sv
index 2414f6d..e207f46 100644
--- a/tb/niort_bench_tb_pkg.sv
+++ b/tb/niort_bench_tb_pkg.sv
@@ -1745,6 +1745,7 @@ package niort_bench_tb_pkg;
       axi_result_t result;
 
       write_register(12'h008, 32'h7F);
+      write_register(12'h008, 32'hFF);
 
       // Core reset alone with nothing in flight: registers kept
       full_traffic(cycle + 6, 40, 0, 2);
@@ -1758,6 +1759,7 @@ package niort_bench_tb_pkg;
           bench_fail($sformatf("core reset alone changed register %0d: 0x%08h to 0x%08h", i, saved[i], after[i]));
         end
       end
+      if (after[2] !== 32'hFF) bench_fail($sformatf("IRQ_ENABLE 0x%02h after a core reset alone, expected 0xFF", after[2]));
 
       // Core reset in mid-traffic with continuous PHY valid. The PHY keeps
       // returning halves through the reset, and channel B's half that starts
@@ -1809,6 +1811,7 @@ package niort_bench_tb_pkg;
       // Register reset alone in mid-traffic: reads and writes carry on
       clear_responses();
       write_register(12'h008, 32'h7F);
+      write_register(12'h008, 32'hFF);
       start = aligned(6);
       full_traffic(start, 60, 0, 3);
       wait_until(start + 40);
@@ -1847,6 +1850,8 @@ package niort_bench_tb_pkg;
       end
 
       // Register reset with nothing in flight clears everything
+      write_register(12'h008, 32'hFF);
+      expect_register(12'h008, 32'hFF, "IRQ_ENABLE before the register reset");
       schedule_reg_reset(reg_cycle + 2, 3);
       wait_cycles(12);
       expect_register(12'h008, 0, "enable after register reset");
@@ -1979,7 +1984,7 @@ package niort_bench_tb_pkg;
 
       // Writable bits, read-only registers
       write_register(12'h008, 32'hFFFF_FFFF);
-      expect_register(12'h008, 32'h7F, "IRQ_ENABLE width");
+      expect_register(12'h008, 32'hFF, "IRQ_ENABLE width");
       write_register(12'h008, 32'h2A);
       expect_register(12'h008, 32'h2A, "IRQ_ENABLE");
       write_register(12'h000, 32'h1234_5678);
@@ -2134,13 +2139,51 @@ package niort_bench_tb_pkg;
       wait_until(at + 13210);
       read_register(12'h010, data);
       if (data !== 32'hFFFF) bench_fail($sformatf("protocol count 0x%04h past saturation, expected 0xFFFF", data));
-      expect_register(12'h004, 32'h4C, "status after the error storm");
+      expect_register(12'h004, 32'hCC, "status after the error storm");
       // Give tags 50 and 51 their partners
       schedule_half(1, cycle + 4, 50, '0, '0);
       schedule_half(0, cycle + 4, 51, '0, '0);
       expect_replay(50);
       expect_replay(51);
       wait_quiet();
+
+      // Driver of release 1.1: ones in the upper bits of IRQ_ENABLE and a
+      // status clear of bits 6:0 leave reg_irq high on SATURATED
+      write_register(12'h008, 32'hFFFF_FFFF);
+      write_register(12'h004, 32'h7F);
+      expect_register(12'h004, 32'h80, "SATURATED after a status clear with 0x7F");
+      expect_register(12'h008, 32'hFF, "IRQ_ENABLE written as all ones");
+      wait_cycles(4);
+      if (reg_seen.irq !== 1'b1) bench_fail($sformatf("SATURATED with IRQ_ENABLE all ones: reg_irq %b", reg_seen.irq));
+
+      // reg_irq without and with IRQ_ENABLE bit 7
+      write_register(12'h008, 32'h7F);
+      wait_cycles(4);
+      if (reg_seen.irq !== 1'b0) bench_fail($sformatf("SATURATED with IRQ_ENABLE 0x7F: reg_irq %b", reg_seen.irq));
+      write_register(12'h008, 32'h80);
+      expect_register(12'h008, 32'h80, "IRQ_ENABLE bit 7 alone");
+      wait_cycles(4);
+      if (reg_seen.irq !== 1'b1) bench_fail($sformatf("SATURATED with IRQ_ENABLE 0x80: reg_irq %b", reg_seen.irq));
+
+      // SATURATED held by writes of 0, cleared by a write of 1
+      write_register(12'h004, 32'h0);
+      write_register(12'h004, 32'hFFFF_FF7F);
+      expect_register(12'h004, 32'h80, "SATURATED after writes with bit 7 at 0");
+      write_register(12'h004, 32'h80);
+      expect_register(12'h004, 32'h00, "SATURATED after a write of 1");
+      wait_cycles(4);
+      if (reg_seen.irq !== 1'b0) bench_fail($sformatf("SATURATED cleared: reg_irq %b", reg_seen.irq));
+
+      // One more error into the saturated count sets it again
+      schedule_beat(cycle + 4, 1, '0);
+      wait_quiet();
+      expect_register(12'h010, 32'hFFFF, "one error past saturation, protocol count");
+      expect_register(12'h004, 32'hC0, "one error past saturation, status");
+      wait_cycles(4);
+      if (reg_seen.irq !== 1'b1) bench_fail($sformatf("SATURATED set again: reg_irq %b", reg_seen.irq));
+      write_register(12'h004, 32'hFF);
+      write_register(12'h008, 32'h7F);
+
       write_register(12'h010, 0);
       expect_register(12'h010, 0, "protocol count after clear");
     endtask
@@ -2229,6 +2272,28 @@ package niort_bench_tb_pkg;
       if (reg_seen.irq !== (status != 0)) bench_fail($sformatf("%s: reg_irq %b, status 0x%02h", name, reg_seen.irq, status));
     endtask
 
+    // The same with SATURATED in status and reg_irq from both registers
+    task saturated_close(string name, int device_count, int uncorrectable_count, logic [7:0] status,
+                         logic [7:0] enable);
+      wait_quiet();
+      expect_register(12'h040 + 4 * saturate_device, device_count, {name, ", device count"});
+      expect_register(12'h00C, uncorrectable_count, {name, ", uncorrectable count"});
+      expect_register(12'h004, status, {name, ", status"});
+      if (reg_seen.irq !== |(status & enable)) begin
+        bench_fail($sformatf("%s: reg_irq %b, status 0x%02h, enable 0x%02h", name, reg_seen.irq, status, enable));
+      end
+    endtask
+
+    // One line after the stream, both halves in one cycle
+    function void saturate_line(phy_line_t words);
+      longint start;
+
+      start = (busy_until_a > busy_until_b) ? busy_until_a : busy_until_b;
+      if (start < cycle) start = cycle;
+      schedule_line(saturate_lines % 64, words, start + 4, start + 4);
+      saturate_lines++;
+    endfunction
+
     // One device counter and the uncorrectable counter to 0xFFFF and past
     // it at full load, then each cleared alone and counting again
     task test_saturate();
@@ -2238,6 +2303,11 @@ package niort_bench_tb_pkg;
       int          device;
       int          done;
       int          skews [] = '{1, 0, -1, 2, -3, 5, -17, 40};
+      logic [31:0] count;
+      longint      at;
+      longint      start;
+      longint      line_at;
+      longint      landing;
 
       saturate_device = 11;
       saturate_lines  = 0;
@@ -2285,10 +2355,25 @@ package niort_bench_tb_pkg;
       saturate_pairs(1, 1);
       saturate_close("at the maximum", 'hFFFF, 'hFFFF, 7'h03);
 
+      // One line into each count at 0xFFFF sets SATURATED
+      write_register(12'h004, 32'h03);
+      write_register(12'h008, 32'h80);
+      saturate_line(corrected_pool[5]);
+      saturated_close("one corrected line past the maximum", 'hFFFF, 'hFFFF, 8'h81, 8'h80);
+      write_register(12'h004, 32'h01);
+      saturated_close("bit 0 cleared after saturation", 'hFFFF, 'hFFFF, 8'h80, 8'h80);
+      write_register(12'h008, 32'h03);
+      saturated_close("IRQ_ENABLE bit 7 clear", 'hFFFF, 'hFFFF, 8'h80, 8'h03);
+      write_register(12'h008, 32'h83);
+      write_register(12'h004, 32'h80);
+      saturated_close("SATURATED cleared", 'hFFFF, 'hFFFF, 8'h00, 8'h83);
+      saturate_line(poisoned_pool[6]);
+      saturated_close("one poisoned line past the maximum", 'hFFFF, 'hFFFF, 8'h82, 8'h83);
+
       // Further events: the counters hold, status and log still follow
       write_register(12'h004, 32'h03);
       saturate_pairs(64, 3);
-      saturate_close("64 lines of each kind past the maximum", 'hFFFF, 'hFFFF, 7'h03);
+      saturated_close("64 lines of each kind past the maximum", 'hFFFF, 'hFFFF, 8'h83, 8'h83);
       expect_register(12'h014, {1'b1, 18'd0, 5'(saturate_device), 2'd0, 6'((saturate_lines - 2) % 64)},
                       "past the maximum, last corrected");
       expect_register(12'h018, {1'b1, 25'd0, 6'((saturate_lines - 1) % 64)}, "past the maximum, last poisoned");
@@ -2297,16 +2382,112 @@ package niort_bench_tb_pkg;
         if (d != saturate_device) expect_register(12'h040 + 4 * d, 0, "past the maximum, other device count");
       end
 
+      // Landing edge of a same-cycle line, for the collisions below
+      measure_landing(0, landing);
+      write_register(12'h04C, 0);
+
+      // Write of 1 to SATURATED one edge before, at and one edge after a
+      // poisoned line steps UNCORRECTABLE_COUNT past 0xFFFF
+      for (int shift = -2; shift <= 2; shift += 2) begin
+        wait_quiet();
+        line_at = aligned(10);
+        corrected_line(line_at, 20, 1);
+        void'(axi_post(1, 12'h004, 32'h80, 0, 0, 0, reg_cycle_of(line_at + landing + shift - 4)));
+        wait_quiet();
+        expect_register(12'h00C, 'hFFFF, $sformatf("W1C of SATURATED %0d cycles from its set, uncorrectable count",
+                                                    shift));
+        expect_register(12'h004, (shift <= 0) ? 32'h83 : 32'h03, $sformatf("W1C of SATURATED %0d cycles from its set",
+                                                                         shift));
+      end
+
+      // DEVICE_COUNT at 0xFFFF cleared at the edge of its step ends at 1
+      // and leaves SATURATED clear
+      wait_quiet();
+      line_at = aligned(10);
+      schedule_line(21, corrected_pool[7], line_at, line_at);
+      void'(axi_post(1, 12'h040 + 4 * saturate_device, 0, 0, 0, 0, reg_cycle_of(line_at + landing - 4)));
+      wait_quiet();
+      expect_register(12'h040 + 4 * saturate_device, 1, "count at 0xFFFF cleared at the edge of its step");
+      expect_register(12'h004, 32'h03, "count at 0xFFFF cleared at the edge of its step, status");
+
       // Each counter cleared alone by a write of any data, then counting
       write_register(12'h040 + 4 * saturate_device, 32'hFFFF_FFFF);
       write_register(12'h004, 32'h03);
       saturate_close("device count cleared", 0, 'hFFFF, 7'h00);
       saturate_pairs(3, 1);
+      wait_quiet();
+      expect_register(12'h004, 32'h83, "3 lines into the saturated uncorrectable count, status");
+      write_register(12'h004, 32'h80);
       saturate_close("device count cleared, 3 lines of each kind", 3, 'hFFFF, 7'h03);
       write_register(12'h00C, 32'h0000_FFFF);
       saturate_close("uncorrectable count cleared", 3, 0, 7'h03);
       saturate_pairs(5, 0);
       saturate_close("both cleared, 5 more lines of each kind", 8, 5, 7'h03);
+
+      // PROTOCOL_COUNT to 0xFFFD with the error storm of test=axi and lone
+      // write beats
+      write_register(12'h004, 32'hFF);
+      at = cycle + 4;
+      for (int i = 0; i < 13100; i++) begin
+        send_second_only(0, at + i, 50, '0);
+        if (i > 0) send_second_only(1, at + i, 51, '1);
+        schedule_beat(at + i, 1, '0);
+        if (i % 500 == 499) wait_until(at + i - 200);
+      end
+      schedule_half(1, at + 13104, 50, '0, '0);
+      schedule_half(0, at + 13104, 51, '0, '0);
+      expect_replay(50);
+      expect_replay(51);
+      wait_quiet();
+      read_register(12'h010, count);
+      if (count > 'hFFFD) bench_fail($sformatf("bench: storm took the protocol count to 0x%04h", count));
+      at = cycle + 4;
+      for (int i = count; i < 'hFFFD; i++) schedule_beat(at + 4 * (i - count), 1, '0);
+      wait_quiet();
+      expect_register(12'h010, 'hFFFD, "protocol count below the maximum");
+      expect_register(12'h004, 32'h4C, "protocol count below the maximum, status");
+
+      // Three errors in one cycle: a single step from 0xFFFD past 0xFFFF
+      at = cycle + 4;
+      send_second_only(0, at, 52, '0);
+      send_second_only(1, at, 53, '1);
+      schedule_beat(at, 1, '0);
+      schedule_half(1, at + 4, 52, '0, '0);
+      schedule_half(0, at + 4, 53, '0, '0);
+      expect_replay(52);
+      expect_replay(53);
+      wait_quiet();
+      expect_register(12'h010, 'hFFFF, "three errors from 0xFFFD, protocol count");
+      expect_register(12'h004, 32'hCC, "three errors from 0xFFFD, status");
+
+      // Core reset alone in mid-traffic keeps SATURATED and IRQ_ENABLE bit 7.
+      // PROTOCOL_COUNT is cleared first, so the errors of the cut halves
+      // cannot set SATURATED again.
+      write_register(12'h010, 0);
+      clear_responses();
+      start = aligned(6);
+      full_traffic(start, 24, 0, 1);
+      schedule_core_reset(start + 17, 4);
+      wait_until(start + 60);
+      clear_responses();
+      wait_quiet();
+      write_register(12'h004, 32'h7F);
+      expect_register(12'h004, 32'h80, "SATURATED after a core reset alone");
+      expect_register(12'h008, 32'h83, "IRQ_ENABLE after a core reset alone");
+      wait_cycles(4);
+      if (reg_seen.irq !== 1'b1) bench_fail($sformatf("SATURATED after a core reset alone: reg_irq %b", reg_seen.irq));
+
+      // Register reset alone in mid-traffic clears both
+      clear_responses();
+      start = aligned(6);
+      full_traffic(start, 24, 24, 2);
+      wait_until(start + 16);
+      schedule_reg_reset(reg_cycle + 2, 3);
+      wait_until(start + 60);
+      wait_quiet();
+      read_register(12'h004, count);
+      if (count[7] !== 1'b0) bench_fail($sformatf("SATURATED after a register reset: status 0x%02h", count));
+      expect_register(12'h008, 0, "IRQ_ENABLE after a register reset");
     endtask
 
     // ------------------------------------------------------------------------
diff --git a/tb/niort_predict_tb_pkg.sv b/tb/niort_predict_tb_pkg.sv
index b53054a..08bb3c0 100644
--- a/tb/niort_predict_tb_pkg.sv
+++ b/tb/niort_predict_tb_pkg.sv
@@ -123,6 +123,8 @@ package niort_predict_tb_pkg;
     int          high;
     logic [6:0]  must;
     logic [6:0]  may;
+    bit          saturated_must;
+    bit          saturated_may;
     int          log_kind;
     logic [31:0] candidates [$];
     bit          quiet;
@@ -143,7 +145,7 @@ package niort_predict_tb_pkg;
   localparam int LOG_CORRECTED = 1;
   localparam int LOG_POISONED  = 2;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E45_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4E45_0002;
 
   // --------------------------------------------------------------------------
   // Predictor
@@ -214,6 +216,10 @@ package niort_predict_tb_pkg;
     logic [6:0]     status_must;
     logic [6:0]     status_may;
     logic [6:0]     enable;
+    bit             saturated_must;
+    bit             saturated_may;
+    bit             saturated_enable;
+    longint         saturated_clear_order;
     log_candidate_t corrected_log [$];
     log_candidate_t poisoned_log [$];
     reg_event_t     events [$];
@@ -242,6 +248,7 @@ package niort_predict_tb_pkg;
       reg_reset     = 1;
       reg_release   = 0;
       event_order   = 0;
+      saturated_clear_order = 0;
       change_marker = 0;
       overflows     = 0;
       clear_core();
@@ -701,6 +708,9 @@ package niort_predict_tb_pkg;
       status_must = '0;
       status_may  = '0;
       enable      = '0;
+      saturated_must   = 0;
+      saturated_may    = 0;
+      saturated_enable = 0;
       corrected_log.delete();
       poisoned_log.delete();
       corrected_log.push_back('{order: event_order, value: '0});
@@ -743,6 +753,7 @@ package niort_predict_tb_pkg;
       item.log_kind   = log_kind;
       item.log_value  = log_value;
       events.push_back(item);
+      if (count_high[counter] == 'hFFFF) saturated_may = 1;
       count_high[counter] = saturate(count_high[counter] + 1);
       status_may[status_bit] = 1;
       add_candidate(log_kind, item.order, log_value);
@@ -756,6 +767,7 @@ package niort_predict_tb_pkg;
       while (events.size() > 0 && events[0].ts + landing_cycles <= edge_cycle) begin
         item = events.pop_front();
         if (!item.maybe) begin
+          if (count_low[item.counter] == 'hFFFF && item.order > saturated_clear_order) saturated_must = 1;
           count_low[item.counter] = saturate(count_low[item.counter] + 1);
           status_must[item.status_bit] = 1;
           if (item.log_kind == LOG_CORRECTED) begin
@@ -793,6 +805,18 @@ package niort_predict_tb_pkg;
       change_marker++;
     endfunction
 
+    // Events already in flight may still carry a counter past 0xFFFF, but
+    // none of them has to set SATURATED again.
+    function void clear_saturated();
+      saturated_must        = 0;
+      saturated_may         = 0;
+      saturated_clear_order = event_order;
+      foreach (events[i]) begin
+        if (count_high[events[i].counter] == 'hFFFF) saturated_may = 1;
+      end
+      change_marker++;
+    endfunction
+
     function void reset_registers();
       clear_registers();
       foreach (events[i]) begin
@@ -838,6 +862,8 @@ package niort_predict_tb_pkg;
           item.exact = 0;
           item.must  = status_must;
           item.may   = status_may;
+          item.saturated_must = saturated_must;
+          item.saturated_may  = saturated_may;
         end
         12'h008: item.value = {25'd0, enable};
         12'h014: begin
@@ -857,6 +883,7 @@ package niort_predict_tb_pkg;
           item.high    = count_high[item.counter];
         end
       endcase
+      if (address == 12'h008) item.value[7] = saturated_enable;
       return item;
     endfunction
 
@@ -865,6 +892,7 @@ package niort_predict_tb_pkg;
       read_expect_t item;
       bit           good;
       string        text;
+      bit           saturated_seen;
 
       item = read_expect;
       text = $sformatf("read of 0x%03h returned 0x%08h resp %b", item.address, data, resp);
@@ -901,6 +929,12 @@ package niort_predict_tb_pkg;
           end
         end
       end else begin
+        // SATURATED is checked alone, then masked for bits 6:0
+        if ($isunknown(data[7])) fail($sformatf("%s, SATURATED unknown", text));
+        else if (data[7] && !item.saturated_may) fail($sformatf("%s, no counter can have saturated", text));
+        else if (!data[7] && item.saturated_must) fail($sformatf("%s, expected SATURATED set", text));
+        saturated_seen = data[7];
+        data[7]        = 1'b0;
         good = (data[31:7] === 25'd0) && ((data[6:0] & item.must) === item.must)
                && ((data[6:0] & ~item.may) === 7'd0);
         if (!good) begin
@@ -908,6 +942,8 @@ package niort_predict_tb_pkg;
         end else if (item.quiet && item.marker == change_marker) begin
           status_must = data[6:0];
           status_may  = data[6:0];
+          saturated_must = saturated_seen;
+          saturated_may  = saturated_seen;
         end
       end
     endfunction
@@ -920,6 +956,8 @@ package niort_predict_tb_pkg;
         12'h000, 12'h014, 12'h018: ;
         default: clear_counter(counter_of(address));
       endcase
+      if (address == 12'h004 && data[7]) clear_saturated();
+      if (address == 12'h008) saturated_enable = data[7];
     endfunction
 
     // Outputs seen in the current register cycle
@@ -981,6 +1019,8 @@ package niort_predict_tb_pkg;
 
         irq_must = |(status_must & enable);
         irq_may  = |(status_may & enable);
+        irq_must = irq_must || (saturated_must && saturated_enable);
+        irq_may  = irq_may || (saturated_may && saturated_enable);
 
         if (ar_held) begin
           read_expect = capture_read(ar_address);
