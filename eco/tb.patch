--- a/tb/erc_tb.sv
+++ b/tb/erc_tb.sv
@@ -6,7 +6,7 @@
   import erc_ref_model::*;
 
   // figures of the specification
-  localparam int CREDITS = 16;
+  localparam int CREDITS = 12;
   localparam int READY_AFTER_RESET = 140;
   localparam int SWEEP_CYCLES = 128;
 
@@ -327,7 +327,8 @@
     longint due;
     int extra_link;
     if (qm_held[link] >= CREDITS) begin
-      fail($sformatf("link %0d: copy sent with no credit left (%s)", link, copy_text(copy)));
+      fail($sformatf("link %0d: copy %0d outstanding, beyond the %0d credits of the link (%s)", link, qm_held[link] + 1,
+                     CREDITS, copy_text(copy)));
     end
     qm_held[link]++;
     copies_total++;
@@ -1118,6 +1119,45 @@
       end
     end
     check_error_counts("workload");
+
+    credit_loop_rate(4, 6, 1'b1);
+    credit_loop_rate(5, 7, 1'b0);
+  endtask
+
+  // The workload with queue managers that return each credit late, by the given cycles on links 0
+  // and 1 and on links 2 and 3. At the specification's turnaround limits every link sends one copy a
+  // cycle, and one cycle beyond them the loop of 13 cycles allows 12 copies in 13 cycles.
+  task automatic credit_loop_rate(int near_delay, int far_delay, bit at_limit);
+    int window;
+    int copies [4];
+    int expected;
+    string phase;
+    window = 1300;
+    phase = at_limit ? "limit" : "over";
+    expected = at_limit ? window : (window * 12) / 13;
+    set_delays(0, 0, 2, 2);
+    for (int k = 0; k < 4; k++) begin
+      credit_delay_min[k] = (k < 2) ? near_delay : far_delay;
+      credit_delay_max[k] = credit_delay_min[k];
+      copies[k] = 0;
+    end
+    traffic(100, 0, -1);
+    wait_cycles(400);
+    repeat (window) begin
+      @(negedge clk);
+      for (int k = 0; k < 4; k++) begin
+        copies[k] += int'(copy_valid[k] === 1'b1);
+      end
+    end
+    stop_traffic();
+    drain($sformatf("credit loop %s", phase), 3000);
+    for (int k = 0; k < 4; k++) begin
+      $display("FIGURE credit_loop_%s_link%0d_copies_per_kcycle %0d", phase, k, (copies[k] * 1000) / window);
+      if (copies[k] < expected - 2 || copies[k] > expected + 2) begin
+        fail($sformatf("credit loop %s: link %0d sent %0d copies in %0d cycles, expected %0d", phase, k, copies[k],
+                       window, expected));
+      end
+    end
   endtask
 
   // The sustained workload with handles in seeded random bank order, as the buffer manager reissues
@@ -2578,7 +2618,7 @@
     @(negedge clk);
     bm_script.push_back(make_descriptor(take_handle(-1, -1), 1'b0, random_range(0, 1023), random_range(0, 63)));
     wait_desc_ready();
-    // with credits withheld the links must stop at their own 16
+    // with credits withheld the links must stop at their own 12
     for (int k = 0; k < 4; k++) begin
       qm_credit_hold[k] = 1'b1;
     end
