--- a/tb/niort_bench_tb_pkg.sv
+++ b/tb/niort_bench_tb_pkg.sv
@@ -739,6 +739,7 @@
         if (resp !== 2'b10) bench_fail($sformatf("unaligned write of 0x%03h: resp %b", a + (a / 4) % 3, resp));
       end
       axi_write(12'h020, 32'hFFFF_FFFF, resp);
+      for (int a = 'h20; a <= 'h2C; a += 4) read_register(a, data);
 
       for (int a = 0; a <= 'h18; a += 4) read_register(a, data);
       for (int d = 0; d < 20; d++) read_register(12'h040 + 4 * d, data);
@@ -1974,7 +1975,7 @@
       longint      at;
       longint      landing;
 
-      logic [11:0] unmapped [] = '{12'h01C, 12'h020, 12'h03C, 12'h090, 12'h094, 12'h100, 12'h800, 12'hFFC,
+      logic [11:0] unmapped [] = '{12'h01C, 12'h030, 12'h03C, 12'h090, 12'h094, 12'h100, 12'h800, 12'hFFC,
                                    12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h041, 12'h08D, 12'h08F};
 
       // Every register after reset
@@ -2491,6 +2492,653 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // test=inject
+    // ------------------------------------------------------------------------
+
+    typedef struct {
+      host_line_t  data;
+      logic [19:0] devices;
+      logic [7:0]  pattern;
+    } sent_line_t;
+
+    sent_line_t sent [$];
+    int         inject_tag;
+    int         device_total [20];
+    int         poisoned_total;
+    int         case_count;
+    int         line_count;
+    int         injected_count;
+    int         readback_count;
+
+    function logic [7:0] selected(int device);
+      return 8'h80 | device[4:0];
+    endfunction
+
+    // Mask bits of the given devices in every codeword, from the bit mapping
+    // of the specification, section 2.2
+    function phy_line_t device_mask(logic [19:0] devices, logic [7:0] pattern);
+      phy_line_t mask;
+      int        base;
+
+      mask = '0;
+      for (int d = 0; d < 20; d++) begin
+        if (devices[d]) begin
+          for (int k = 0; k < 8; k++) begin
+            base = 320 * (2 * (k / 4) + d / 10) + 80 * (k % 4) + 4 * (d % 10);
+            mask[base +: 4]      = pattern[3:0];
+            mask[base + 40 +: 4] = pattern[7:4];
+          end
+        end
+      end
+      return mask;
+    endfunction
+
+    function longint even_edge(int ahead);
+      longint at;
+
+      at = cycle + ahead;
+      if (at[0]) at++;
+      return at;
+    endfunction
+
+    // Line whose beat 1 is accepted at the edge that ends cycle launch, and
+    // the devices and pattern expected in it on the PHY
+    function void send_line(longint launch, logic [19:0] devices = '0, logic [7:0] pattern = '0, int gap = 0);
+      host_line_t data;
+
+      data = {random_beat(), random_beat()};
+      schedule_write_line(launch - 1 - gap, data, gap);
+      expect_line(data, devices, pattern);
+    endfunction
+
+    function void expect_line(host_line_t data, logic [19:0] devices, logic [7:0] pattern);
+      sent.push_back('{data: data, devices: devices, pattern: pattern});
+    endfunction
+
+    // AXI4-Lite access whose effect or data edge ends cycle edge (even),
+    // posted on an idle channel
+    function int access_at(bit write, longint at_edge, logic [11:0] address, logic [31:0] data = '0);
+      if (at_edge[0] || at_edge / 2 - 1 <= reg_cycle) bench_fail($sformatf("bench: edge %0d cannot be reached", at_edge));
+      return axi_post(write, address, data, 0, 0, 0, at_edge / 2 - 1);
+    endfunction
+
+    task wait_access(int id, longint at_edge, string what, output axi_result_t result);
+      axi_wait(id, result);
+      if (result.done_reg_cycle != at_edge / 2 + 1) bench_fail($sformatf("bench: %s missed edge %0d", what, at_edge));
+      if (result.resp !== 2'b00) bench_fail($sformatf("%s: resp %b", what, result.resp));
+    endtask
+
+    task read_arm_at(longint at_edge, bit value, string what);
+      axi_result_t result;
+
+      wait_access(access_at(0, at_edge, 12'h020), at_edge, what, result);
+      if (result.data !== {31'd0, value}) begin
+        bench_fail($sformatf("%s: INJECT_CONTROL reads 0x%08h at edge %0d, expected %0d", what, result.data, at_edge,
+                             value));
+      end
+    endtask
+
+    task inject_setup(logic [7:0] device_a, logic [7:0] device_b, logic [7:0] pattern);
+      write_register(12'h024, device_a);
+      write_register(12'h028, device_b);
+      write_register(12'h02C, pattern);
+    endtask
+
+    task arm();
+      write_register(12'h020, 32'h1);
+    endtask
+
+    task expect_injection_cleared(string what);
+      expect_register(12'h020, 0, {what, ", INJECT_CONTROL"});
+      expect_register(12'h024, 0, {what, ", INJECT_DEVICE_A"});
+      expect_register(12'h028, 0, {what, ", INJECT_DEVICE_B"});
+      expect_register(12'h02C, 0, {what, ", INJECT_PATTERN"});
+    endtask
+
+    // Both halves of a written line into the read ports, then its verdict
+    // in the response, the counters, STATUS and the log
+    task read_back(string name, phy_line_t words, sent_line_t line);
+      response_t   item;
+      host_line_t  data;
+      bit          corrected;
+      bit          poisoned;
+      int          device;
+      int          skew;
+      longint      at;
+      logic [31:0] value;
+
+      niort_codec::decode_line(words, data, corrected, poisoned, device);
+      item.replay = 0;
+      item.poison = $countones(line.devices) > 1;
+      item.data   = item.poison ? data : line.data;
+      expected[inject_tag].push_back(item);
+      skew = readback_count % 4 - 1;
+      at   = aligned(4) + 1;
+      schedule_line(inject_tag, words, at, at + skew);
+      wait_quiet();
+      if (!item.poison) begin
+        device = $clog2(line.devices);
+        device_total[device]++;
+        read_register(12'h040 + 4 * device, value);
+        if (value !== device_total[device]) begin
+          bench_fail($sformatf("%s: DEVICE_COUNT[%0d] reads %0d, expected %0d", name, device, value,
+                               device_total[device]));
+          device_total[device] = value;
+        end
+        expect_register(12'h014, {1'b1, 18'd0, 5'(device), 2'd0, 6'(inject_tag)}, {name, ", LAST_CORRECTED"});
+        expect_register(12'h004, 32'h01, {name, ", STATUS"});
+      end else begin
+        poisoned_total++;
+        read_register(12'h00C, value);
+        if (value !== poisoned_total) begin
+          bench_fail($sformatf("%s: UNCORRECTABLE_COUNT reads %0d, expected %0d", name, value, poisoned_total));
+          poisoned_total = value;
+        end
+        expect_register(12'h018, {1'b1, 25'd0, 6'(inject_tag)}, {name, ", LAST_POISONED"});
+        expect_register(12'h004, 32'h02, {name, ", STATUS"});
+      end
+      write_register(12'h004, 32'h03);
+      inject_tag = (inject_tag + 1) % 64;
+      readback_count++;
+    endtask
+
+    // PHY bursts against the lines sent, then every injected line read back
+    task close_case(string name);
+      phy_line_t want;
+      phy_line_t differ;
+
+      wait_quiet();
+      case_count++;
+      if (bursts.size() != sent.size()) begin
+        bench_fail($sformatf("%s: %0d PHY write bursts, expected %0d", name, bursts.size(), sent.size()));
+      end else begin
+        foreach (sent[i]) begin
+          want   = niort_codec::encode_line(sent[i].data) ^ device_mask(sent[i].devices, sent[i].pattern);
+          differ = bursts[i].words ^ want;
+          line_count++;
+          if (sent[i].devices != 0 && sent[i].pattern != 0) injected_count++;
+          for (int w = 0; w < 4; w++) begin
+            if (differ[320 * w +: 320] !== '0) begin
+              bench_fail($sformatf("%s: line %0d of %0d, group %0d on channel %s differs in bits %h", name, i,
+                                   sent.size(), w / 2, (w % 2) ? "B" : "A", differ[320 * w +: 320]));
+            end
+          end
+        end
+        foreach (sent[i]) begin
+          if (sent[i].devices != 0 && sent[i].pattern != 0) read_back(name, bursts[i].words, sent[i]);
+        end
+      end
+      sent.delete();
+      bursts.delete();
+    endtask
+
+    // One injection with the registers set first, a line soon after
+    task single_case(string name, logic [7:0] device_a, logic [7:0] device_b, logic [7:0] pattern,
+                     logic [19:0] devices);
+      inject_setup(device_a, device_b, pattern);
+      arm();
+      send_line(cycle + 3, devices, pattern);
+      close_case(name);
+    endtask
+
+    task test_inject();
+      logic [7:0]  pattern;
+      longint      at_edge;
+      longint      launch;
+      longint      start;
+      int          id;
+      int          taker;
+      axi_result_t result;
+      int          pair_a [] = '{0, 12, 3, 8, 18, 9, 0, 7, 4, 16};
+      int          pair_b [] = '{1, 17, 15, 9, 19, 18, 19, 10, 13, 2};
+
+      inject_tag     = 0;
+      poisoned_total = 0;
+      case_count     = 0;
+      line_count     = 0;
+      injected_count = 0;
+      readback_count = 0;
+      foreach (device_total[d]) device_total[d] = 0;
+      sent.delete();
+      bursts.delete();
+
+      // Registers after reset and their widths
+      expect_register(12'h000, 32'h4E45_0003, "ID");
+      expect_injection_cleared("after reset");
+      write_register(12'h024, 32'hFFFF_FFFF);
+      expect_register(12'h024, 32'h9F, "INJECT_DEVICE_A written as all ones");
+      write_register(12'h028, 32'hFFFF_FF60);
+      expect_register(12'h028, 32'h00, "INJECT_DEVICE_B bits 6:5");
+      write_register(12'h028, 32'h0000_0094);
+      expect_register(12'h028, 32'h94, "INJECT_DEVICE_B");
+      write_register(12'h02C, 32'hFFFF_FF5A);
+      expect_register(12'h02C, 32'h5A, "INJECT_PATTERN");
+      write_register(12'h020, 32'hFFFF_FFFE);
+      expect_register(12'h020, 0, "INJECT_CONTROL after a write of 0 to ARM");
+
+      // No device selected: indices 31 and 20 enabled take the arm and
+      // change nothing, and the arm is gone for the next line
+      write_register(12'h020, 32'hFFFF_FFFF);
+      expect_register(12'h020, 1, "ARM pending");
+      send_line(cycle + 3);
+      wait_cycles(8);
+      expect_register(12'h020, 0, "ARM taken by a line with no device");
+      write_register(12'h024, selected(4));
+      send_line(cycle + 3);
+      close_case("indices 31 and 20");
+
+      // Enable bits 0, and pattern 0 on an enabled device
+      single_case("enable bits 0", 8'h05, 8'h7C, 8'hFF, '0);
+      send_line(cycle + 3);
+      close_case("after enable bits 0");
+      single_case("pattern 0", selected(7), 8'h00, 8'h00, '0);
+      expect_register(12'h020, 0, "ARM taken by a line with pattern 0");
+      write_register(12'h02C, 8'h33);
+      send_line(cycle + 3);
+      close_case("after pattern 0");
+
+      // Every device alone through A or B, the other register disabled
+      for (int d = 0; d < 20; d++) begin
+        for (int i = 0; i < 4; i++) begin
+          case (i)
+            0:       pattern = 8'h01;
+            1:       pattern = 8'h80;
+            2:       pattern = 8'hFF;
+            default: pattern = random_range(1, 255);
+          endcase
+          if ((d + i) % 2 == 0) begin
+            single_case($sformatf("device %0d through A, pattern 0x%02h", d, pattern), selected(d),
+                        random_range(0, 127), pattern, 20'(1) << d);
+          end else begin
+            single_case($sformatf("device %0d through B, pattern 0x%02h", d, pattern), random_range(0, 127),
+                        selected(d), pattern, 20'(1) << d);
+          end
+        end
+      end
+
+      // Device pairs on one channel and across, and one device through both
+      // registers or beside an index past 19
+      for (int i = 0; i < pair_a.size() + 4; i++) begin
+        int a;
+        int b;
+
+        a = (i < pair_a.size()) ? pair_a[i] : random_range(0, 19);
+        b = (i < pair_a.size()) ? pair_b[i] : (a + random_range(1, 19)) % 20;
+        pattern = (i == 0) ? 8'h01 : (i == 1) ? 8'hFF : random_range(1, 255);
+        single_case($sformatf("devices %0d and %0d, pattern 0x%02h", a, b, pattern), selected(a), selected(b),
+                    pattern, (20'(1) << a) | (20'(1) << b));
+      end
+      single_case("device 2 through both registers", selected(2), selected(2), 8'h96, 20'(1) << 2);
+      single_case("device 19 through both registers", selected(19), selected(19), 8'h01, 20'(1) << 19);
+      single_case("device 11 and index 25", selected(11), selected(25), 8'h4B, 20'(1) << 11);
+      single_case("index 20 and device 0", selected(20), selected(0), 8'hE1, 20'(1) << 0);
+      single_case("indices 25 and 25", selected(25), selected(25), 8'hFF, '0);
+      single_case("device 6 written with bits 6:5", 8'hE6, 8'h00, 8'h5A, 20'(1) << 6);
+      single_case("device 14 written with bits 6:5 through B", 8'h00, 8'hAE, 8'hA5, 20'(1) << 14);
+
+      // Arm effect edge from 3 cycles before to 3 cycles after the launch
+      // edge of the first of three lines, two or three cycles apart
+      inject_setup(selected(6), 8'h00, 8'hA5);
+      for (int spacing = 2; spacing <= 3; spacing++) begin
+        for (int offset = -3; offset <= 3; offset++) begin
+          at_edge = even_edge(16);
+          launch  = at_edge + offset;
+          id      = access_at(1, at_edge, 12'h020, 1);
+          taker   = -1;
+          for (int i = 0; i < 3; i++) begin
+            if (taker < 0 && launch + spacing * i >= at_edge + 1) taker = i;
+            send_line(launch + spacing * i, (taker == i) ? 20'(1) << 6 : '0, 8'hA5);
+          end
+          wait_access(id, at_edge, "arm write", result);
+          close_case($sformatf("arm effect edge %0d cycles from the launch edge, lines %0d apart", -offset, spacing));
+        end
+      end
+
+      // ARM read with its data edge 2 cycles before to 3 after the launch
+      // edge of the line that takes the arm. TAKEN_TOGGLE moves at the clk
+      // edge after the launch edge, so a read one cycle after it still sees
+      // the arm.
+      inject_setup(8'h00, selected(13), 8'h3C);
+      for (int shift = -2; shift <= 3; shift++) begin
+        arm();
+        at_edge = even_edge(16);
+        send_line(at_edge - shift, 20'(1) << 13, 8'h3C);
+        read_arm_at(at_edge, shift <= 1, $sformatf("ARM read %0d cycles after the launch edge", shift));
+        close_case($sformatf("ARM read %0d cycles after the launch edge", shift));
+      end
+
+      // ARM read at the arm write's effect edge, and an arm taken one cycle
+      // after its effect edge, read at the next register edge and later
+      at_edge = even_edge(16);
+      id      = access_at(1, at_edge, 12'h020, 1);
+      read_arm_at(at_edge, 0, "ARM read at the arm write's effect edge");
+      read_arm_at(at_edge + 6, 1, "ARM read after the arm write's effect edge");
+      wait_access(id, at_edge, "arm write", result);
+      send_line(cycle + 3, 20'(1) << 13, 8'h3C);
+      close_case("ARM read at the arm write's effect edge");
+      at_edge = even_edge(16);
+      id      = access_at(1, at_edge, 12'h020, 1);
+      send_line(at_edge + 1, 20'(1) << 13, 8'h3C);
+      read_arm_at(at_edge + 2, 1, "ARM read after a line one cycle after the arm");
+      read_arm_at(at_edge + 8, 0, "ARM read 7 cycles after a line one cycle after the arm");
+      wait_access(id, at_edge, "arm write", result);
+      close_case("arm taken one cycle after its effect edge");
+
+      // A second arm while one is pending: one injection
+      inject_setup(selected(9), 8'h00, 8'h77);
+      arm();
+      arm();
+      expect_register(12'h020, 1, "ARM after a second arm");
+      launch = cycle + 3;
+      send_line(launch, 20'(1) << 9, 8'h77);
+      send_line(launch + 2);
+      send_line(launch + 4);
+      close_case("second arm while pending");
+      expect_register(12'h020, 0, "ARM after the second arm's line");
+
+      // A second arm at the launch edge that takes the first, or at the
+      // clk edge after it, is ignored. Two cycles or more after it, the
+      // write arms again.
+      for (int offset = 0; offset <= 3; offset++) begin
+        arm();
+        at_edge = even_edge(16);
+        launch  = at_edge - offset;
+        id      = access_at(1, at_edge, 12'h020, 1);
+        send_line(launch, 20'(1) << 9, 8'h77);
+        send_line(launch + 2);
+        send_line(launch + 4, (offset >= 2) ? 20'(1) << 9 : '0, 8'h77);
+        send_line(launch + 6);
+        wait_access(id, at_edge, "second arm write", result);
+        close_case($sformatf("second arm %0d cycles after the taking launch edge", offset));
+        expect_register(12'h020, 0, "ARM after the second arm's case");
+      end
+
+      // Register writes while the arm is pending
+      inject_setup(selected(2), 8'h00, 8'h11);
+      arm();
+      inject_setup(selected(13), 8'h00, 8'h3C);
+      send_line(cycle + 3, 20'(1) << 13, 8'h3C);
+      close_case("registers written while pending");
+
+      // A write to each register at the launch edge, one cycle before and
+      // one after it: the line uses the values before an effect edge at or
+      // after its launch edge in both groups, and the next armed line the
+      // new ones
+      for (int register_index = 0; register_index < 3; register_index++) begin
+        for (int offset = -1; offset <= 1; offset++) begin
+          logic [19:0] old_devices;
+          logic [19:0] new_devices;
+          logic [7:0]  new_pattern;
+          logic [11:0] address;
+          logic [7:0]  value;
+
+          inject_setup(selected(4), 8'h00, 8'h5A);
+          arm();
+          old_devices = 20'(1) << 4;
+          new_devices = old_devices;
+          new_pattern = 8'h5A;
+          case (register_index)
+            0: begin
+              address     = 12'h024;
+              value       = selected(15);
+              new_devices = 20'(1) << 15;
+            end
+            1: begin
+              address     = 12'h028;
+              value       = selected(16);
+              new_devices = old_devices | (20'(1) << 16);
+            end
+            default: begin
+              address     = 12'h02C;
+              value       = 8'hC3;
+              new_pattern = 8'hC3;
+            end
+          endcase
+          at_edge = even_edge(16);
+          launch  = at_edge + offset;
+          id      = access_at(1, at_edge, address, value);
+          if (offset == 1) send_line(launch, new_devices, new_pattern);
+          else send_line(launch, old_devices, 8'h5A);
+          wait_access(id, at_edge, "register write", result);
+          arm();
+          send_line(cycle + 3, new_devices, new_pattern);
+          close_case($sformatf("write of 0x%03h %0d cycles from the launch edge", address, -offset));
+        end
+      end
+
+      // Lines back to back after one arm, and with gaps
+      inject_setup(selected(17), selected(17), 8'h69);
+      arm();
+      launch = cycle + 3;
+      for (int i = 0; i < 4; i++) send_line(launch + 2 * i, (i == 0) ? 20'(1) << 17 : '0, 8'h69);
+      close_case("four lines back to back");
+      arm();
+      launch = cycle + 8;
+      send_line(launch, 20'(1) << 17, 8'h69, 3);
+      send_line(launch + 6, '0, '0, 4);
+      send_line(launch + 8);
+      close_case("lines with gaps after one arm");
+
+      // Arm effect edge while beat 0 is held and beat 1 is late
+      for (int offset = -2; offset <= 0; offset++) begin
+        at_edge = even_edge(20);
+        launch  = at_edge - offset + 1;
+        id      = access_at(1, at_edge, 12'h020, 1);
+        send_line(launch, (launch >= at_edge + 1) ? 20'(1) << 17 : '0, 8'h69, 4);
+        send_line(launch + 2, (launch >= at_edge + 1) ? '0 : 20'(1) << 17, 8'h69);
+        wait_access(id, at_edge, "arm write in a write gap", result);
+        close_case($sformatf("arm in a write gap, launch %0d cycles after the effect edge", launch - at_edge));
+      end
+      at_edge = even_edge(20);
+      id      = access_at(1, at_edge, 12'h020, 1);
+      send_line(at_edge, '0, '0, 5);
+      send_line(at_edge + 2, 20'(1) << 17, 8'h69);
+      wait_access(id, at_edge, "arm write in a write gap", result);
+      close_case("arm in a write gap, launch at the effect edge");
+
+      // Framing errors: a replaced beat 0 and a lone beat 1 never take the
+      // arm
+      for (int early = 0; early < 2; early++) begin
+        host_line_t data;
+        host_line_t other;
+
+        data  = {random_beat(), random_beat()};
+        other = {random_beat(), random_beat()};
+        start = even_edge(16) + 1;
+        if (early) arm();
+        else id = access_at(1, start + 1, 12'h020, 1);
+        schedule_beat(start, 0, other[511:0]);
+        schedule_beat(start + 1, 0, data[511:0]);
+        schedule_beat(start + 2, 1, data[1023:512]);
+        expect_line(data, 20'(1) << 17, 8'h69);
+        if (!early) wait_access(id, start + 1, "arm write between two beats 0", result);
+        wait_quiet();
+        arm();
+        start = cycle + 4;
+        schedule_beat(start, 1, other[1023:512]);
+        send_line(start + 2, 20'(1) << 17, 8'h69);
+        send_line(start + 4);
+        wait_quiet();
+        expect_register(12'h010, 2, "write framing around an arm, protocol count");
+        expect_register(12'h004, 32'h40, "write framing around an arm, status");
+        write_register(12'h004, 32'h40);
+        write_register(12'h010, 0);
+        close_case($sformatf("write framing errors, arm %s", early ? "before" : "between the beats 0"));
+      end
+
+      // Core resets: a pending arm stays pending and a taken one stays taken
+      inject_setup(selected(3), 8'h00, 8'hD2);
+      arm();
+      start = cycle + 4;
+      schedule_core_reset(start, 3);
+      wait_until(start + 3);
+      expect_register(12'h020, 1, "ARM after a core reset");
+      send_line(cycle + 3, 20'(1) << 3, 8'hD2);
+      send_line(cycle + 5);
+      close_case("arm pending through a core reset");
+      for (int offset = 1; offset <= 4; offset++) begin
+        at_edge = even_edge(16);
+        start   = at_edge - offset + 1;
+        id      = access_at(1, at_edge, 12'h020, 1);
+        schedule_core_reset(start, 3);
+        send_line(start + 5, 20'(1) << 3, 8'hD2);
+        wait_access(id, at_edge, "arm write in a core reset", result);
+        close_case($sformatf("arm effect edge %0d cycles into a core reset", offset - 1));
+      end
+      arm();
+      send_line(cycle + 3, 20'(1) << 3, 8'hD2);
+      wait_cycles(8);
+      schedule_core_reset(cycle + 2, 2);
+      wait_cycles(6);
+      send_line(cycle + 3);
+      close_case("taken arm through a core reset");
+      expect_register(12'h020, 0, "ARM after a taken arm and a core reset");
+
+      // Line launched at the core reset edge: group 1 follows in the reset
+      // with the mask. A line whose beat 1 falls in the reset is dropped
+      // and leaves the arm to the first line after the release.
+      for (int phase = 0; phase < 2; phase++) begin
+        arm();
+        launch = even_edge(8) + phase;
+        send_line(launch, 20'(1) << 3, 8'hD2);
+        schedule_core_reset(launch, 2);
+        send_line(launch + 4);
+        close_case($sformatf("line launched at the core reset edge, phase %0d", phase));
+        arm();
+        start = even_edge(8) + phase;
+        schedule_beat(start, 0, random_beat());
+        schedule_beat(start + 1, 1, random_beat());
+        schedule_core_reset(start, 2);
+        send_line(start + 4, 20'(1) << 3, 8'hD2);
+        send_line(start + 6);
+        close_case($sformatf("beat 1 in a core reset, phase %0d", phase));
+      end
+
+      // Register resets with the reset edge R at, after and before an
+      // injected launch edge, and after a finished injection. Kinds 6 and 7
+      // arm with both toggles at 1. Lines launched in the reset, and after
+      // the release with the registers written again, leave unchanged until
+      // ARM is written again. ARM is read before any line after the release
+      // can take a stale arm, and every injection register reads 0.
+      for (int length = 1; length <= 2; length++) begin
+        for (int kind = 0; kind < 8; kind++) begin
+          longint reset_edge;
+          string  name;
+
+          inject_setup(selected(10), 8'h00, 8'h0F);
+          if (kind == 3 || kind == 4 || kind >= 6) begin
+            arm();
+            send_line(cycle + 3, 20'(1) << 10, 8'h0F);
+            wait_quiet();
+          end
+          if (kind != 3 && kind != 4 && kind != 5) arm();
+          reset_edge = even_edge(16);
+          case (kind)
+            0, 7: begin
+              name = "line at the reset edge";
+              send_line(reset_edge, 20'(1) << 10, 8'h0F);
+              launch = reset_edge + 2;
+            end
+            1: begin
+              name = "line one cycle before the reset edge";
+              send_line(reset_edge - 1, 20'(1) << 10, 8'h0F);
+              launch = reset_edge + 1;
+            end
+            2: begin
+              name = "arm pending, line one cycle after the reset edge";
+              launch = reset_edge + 1;
+            end
+            3: begin
+              name = "finished injection, line one cycle after the reset edge";
+              launch = reset_edge + 1;
+            end
+            4: begin
+              name = "finished injection, line two cycles after the reset edge";
+              launch = reset_edge + 2;
+            end
+            5: begin
+              name = "arm write at the reset edge";
+              void'(access_at(1, reset_edge, 12'h020, 1));
+              launch = reset_edge + 1;
+            end
+            default: begin
+              name = "arm pending, line two cycles after the reset edge";
+              launch = reset_edge + 2;
+            end
+          endcase
+          if (kind >= 6) name = {name, ", toggles at 1"};
+          name = $sformatf("register reset of %0d cycles, %s", length, name);
+          schedule_reg_reset(reset_edge / 2, length);
+          send_line(launch);
+          if (launch + 2 <= reset_edge + 2 * length) send_line(launch + 2);
+          wait_until(reset_edge + 2 * length + 8);
+          foreach (device_total[d]) device_total[d] = 0;
+          poisoned_total = 0;
+          expect_injection_cleared(name);
+          inject_setup(selected(10), 8'h00, 8'h0F);
+          send_line(cycle + 3);
+          send_line(cycle + 5);
+          wait_quiet();
+          expect_register(12'h020, 0, {name, ", ARM after two lines"});
+          arm();
+          send_line(cycle + 3, 20'(1) << 10, 8'h0F);
+          close_case(name);
+        end
+      end
+
+      // Accesses in the first register cycle after the release: a device
+      // write, then an arm write whose line finds the registers cleared
+      for (int first = 0; first < 2; first++) begin
+        longint reset_edge;
+        longint release_edge;
+
+        reset_edge   = even_edge(16);
+        release_edge = reset_edge + 4;
+        schedule_reg_reset(reset_edge / 2, 2);
+        id = access_at(1, release_edge + 4, first ? 12'h020 : 12'h024, first ? 32'h1 : selected(12));
+        if (first) send_line(release_edge + 5);
+        wait_access(id, release_edge + 4, "write in the first cycle after a register reset", result);
+        if (!first) begin
+          write_register(12'h02C, 8'h81);
+          arm();
+          send_line(cycle + 3, 20'(1) << 12, 8'h81);
+        end
+        foreach (device_total[d]) device_total[d] = 0;
+        poisoned_total = 0;
+        close_case($sformatf("%s write in the first cycle after a register reset", first ? "arm" : "device"));
+        expect_register(12'h020, 0, "ARM after the first line after a register reset");
+      end
+
+      // Injection works again after the resets
+      single_case("device 5 after the register resets", selected(5), 8'h00, 8'hF0, 20'(1) << 5);
+      single_case("devices 5 and 14 after the register resets", selected(5), selected(14), 8'h0F,
+                  (20'(1) << 5) | (20'(1) << 14));
+
+      // Random arms, register writes, lines and resets, checked by the
+      // model
+      for (int i = 0; i < 800; i++) begin
+        if (write_queue.size() == 0 && !write_busy && chance(30)) begin
+          case (random_range(0, 5))
+            0, 1:    void'(axi_post(1, 12'h020, random64()));
+            2:       void'(axi_post(1, 12'h024, random_range(0, 255)));
+            3:       void'(axi_post(1, 12'h028, random_range(0, 255)));
+            default: void'(axi_post(1, 12'h02C, random_range(0, 255)));
+          endcase
+        end
+        if (read_queue.size() == 0 && !read_busy && chance(20)) void'(axi_post(0, 12'h020, '0));
+        if (busy_until_write < cycle + 2 && chance(60)) issue_write(chance(30) ? random_range(0, 3) : 0, 0);
+        if (chance(1)) schedule_core_reset(cycle + 2, random_range(1, 3));
+        if (i % 400 == 250) schedule_reg_reset(reg_cycle + 2, random_range(1, 2));
+        wait_cycles(1);
+      end
+      wait_quiet();
+      bursts.delete();
+
+      $display("BENCH NOTE inject: %0d cases, %0d lines checked on the PHY, %0d injected, %0d read back, %0d taken arms in the model",
+               case_count, line_count, injected_count, readback_count, model.injected_lines);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Run
     // ------------------------------------------------------------------------
 
@@ -2539,6 +3187,7 @@
         "axi":      watchdog_cycles = 30000;
         "saturate": watchdog_cycles = 300000;
         "random":   watchdog_cycles = 30000;
+        "inject":   watchdog_cycles = 60000;
         default: ;
       endcase
 
@@ -2561,6 +3210,7 @@
         "axi":      test_axi();
         "counters": test_counters();
         "saturate": test_saturate();
+        "inject":   test_inject();
         default: begin
           bench_fail($sformatf("unknown test %s", test_name));
         end
--- a/tb/niort_predict_tb_pkg.sv
+++ b/tb/niort_predict_tb_pkg.sv
@@ -145,7 +145,7 @@
   localparam int LOG_CORRECTED = 1;
   localparam int LOG_POISONED  = 2;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E45_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4E45_0003;
 
   // --------------------------------------------------------------------------
   // Predictor
@@ -228,6 +228,14 @@
     bit             irq_must;
     bit             irq_may;
 
+    // Error injection registers and the arm
+    logic [7:0] inject_device [2];
+    logic [7:0] inject_pattern;
+    bit         arm_pending;
+    longint     arm_taken_cycle;
+    int         injected_lines;
+    longint     reg_edge;
+
     // AXI slave state
     bit          aw_held;
     logic [11:0] aw_address;
@@ -251,6 +259,8 @@
       saturated_clear_order = 0;
       change_marker = 0;
       overflows     = 0;
+      injected_lines = 0;
+      reg_edge       = 0;
       clear_core();
       write_known = 0;
       clear_registers();
@@ -482,6 +492,12 @@
 
             data  = {in.wr_data, held_data};
             words = niort_codec::encode_line(data);
+            if (arm_pending && !reg_reset) begin
+              words           = words ^ inject_mask();
+              arm_pending     = 0;
+              arm_taken_cycle = cycle;
+              injected_lines++;
+            end
             write_next[0] = '{valid: 1, first: 1, data: words[319:0]};
             write_next[1] = '{valid: 1, first: 1, data: words[639:320]};
             group0_next   = 1;
@@ -712,9 +728,41 @@
       poisoned_log.push_back('{order: event_order, value: '0});
       irq_must = 0;
       irq_may  = 0;
+      clear_injection();
       change_marker++;
     endfunction
 
+    function void clear_injection();
+      inject_device[0] = '0;
+      inject_device[1] = '0;
+      inject_pattern   = '0;
+      arm_pending      = 0;
+      arm_taken_cycle  = -100;
+    endfunction
+
+    // Pattern in every codeword of each selected device; both registers on
+    // one device select it once
+    function phy_line_t inject_mask();
+      phy_line_t mask;
+      bit        selected [20];
+
+      foreach (selected[d]) selected[d] = 0;
+      for (int i = 0; i < 2; i++) begin
+        if (inject_device[i][7] && inject_device[i][4:0] < 20) selected[inject_device[i][4:0]] = 1;
+      end
+      mask = '0;
+      foreach (selected[d]) begin
+        if (selected[d]) mask = niort_codec::flip_device(mask, d, {8{inject_pattern}});
+      end
+      return mask;
+    endfunction
+
+    // ARM still reads 1, and a write of 1 finds it pending, at the launch
+    // edge of the line that took it and at the clk edge after it
+    function bit arm_seen();
+      return arm_pending || (reg_edge >= arm_taken_cycle && reg_edge <= arm_taken_cycle + 1);
+    endfunction
+
     function void clear_axi();
       aw_held = 0;
       w_held  = 0;
@@ -826,6 +874,7 @@
       if (address[1:0] != 0) return 0;
       if (address <= 12'h018) return 1;
       if (address >= 12'h040 && address <= 12'h08C) return 1;
+      if (address >= 12'h020 && address <= 12'h02C) return 1;
       return 0;
     endfunction
 
@@ -861,6 +910,10 @@
           item.saturated_may  = saturated_may;
         end
         12'h008: item.value = {25'd0, enable};
+        12'h020: item.value = {31'd0, arm_seen()};
+        12'h024: item.value = {24'd0, inject_device[0]};
+        12'h028: item.value = {24'd0, inject_device[1]};
+        12'h02C: item.value = {24'd0, inject_pattern};
         12'h014: begin
           item.exact    = 0;
           item.log_kind = LOG_CORRECTED;
@@ -949,6 +1002,10 @@
         12'h004: clear_status(data[6:0]);
         12'h008: enable = data[6:0];
         12'h000, 12'h014, 12'h018: ;
+        12'h020: if (data[0] && !arm_seen()) arm_pending = 1;
+        12'h024: inject_device[0] = {data[7], 2'd0, data[4:0]};
+        12'h028: inject_device[1] = {data[7], 2'd0, data[4:0]};
+        12'h02C: inject_pattern = data[7:0];
         default: clear_counter(counter_of(address));
       endcase
       if (address == 12'h004 && data[7]) clear_saturated();
@@ -997,6 +1054,7 @@
       bit reg_reset_next;
       bit effect;
 
+      reg_edge       = edge_cycle - 1;
       reg_reset_next = !in.rst_n;
       if (reg_reset) begin
         commit_events(edge_cycle);
--- a/tests/bench/niort_replay_tb_pkg.sv
+++ b/tests/bench/niort_replay_tb_pkg.sv
@@ -1457,7 +1457,7 @@
           reg_cycle_start();
           axi_arvalid = 0;
           reg_cycle_start();
-          if (axi_rvalid !== 1'b1 || axi_rdata !== 32'h4E45_0002) begin
+          if (axi_rvalid !== 1'b1 || axi_rdata !== 32'h4E45_0003) begin
             fail($sformatf("read of ID after the register reset: rvalid %b, data %h", axi_rvalid, axi_rdata));
           end
         end
