diff -ru a/tb/bearing_prach_tb.sv b/tb/bearing_prach_tb.sv
--- a/tb/bearing_prach_tb.sv	2026-12-21 14:27:54.908303358 +0000
+++ b/tb/bearing_prach_tb.sv	2026-12-21 14:33:05.861376737 +0000
@@ -997,6 +997,23 @@
   int ring_updates = 0;
   int acknowledged = 0;
 
+  // Status page and exclusions in force in the core
+  bit page_in_force = 1'b0;
+  logic [15:0] exclusions_in_force = '0;
+
+  // A good frame sets both, a refused frame leaves them
+  function automatic void note_frame(logic [63:0] frame);
+    if (frame[7:0] != CHECK_FIELD)
+      return;
+    page_in_force = frame[50];
+    exclusions_in_force = frame[49:34];
+  endfunction
+
+  function automatic void note_core_reset();
+    page_in_force = 1'b0;
+    exclusions_in_force = '0;
+  endfunction
+
   // Shift bits in, LSB first, and return the bits seen at ring_so before each shift.
   task automatic ring_shift(input logic [65:0] bits, input int count, input bit at_negedge, output logic [63:0] seen);
     seen = '0;
@@ -1023,6 +1040,7 @@
     logic [63:0] seen;
     ring_shift({2'b00, frame}, 64, 1'b0, seen);
     ring_raise_update();
+    note_frame(frame);
   endtask
 
   task automatic status_read(input logic [63:0] next_frame, output logic [63:0] status);
@@ -1046,13 +1064,22 @@
     ring_stretch_ns = first_shift - fall - RING_PERIOD_NS / 2.0;
     ring_shift({2'b00, frame}, 64, 1'b1, seen);
     ring_raise_update();
+    note_frame(frame);
   endtask
 
-  // Status frame
+  // Status frame on the page in force
+  // Page 1 shows the exclusions in bits 49:34, and of the counters only bits 6:5 of the searches completed and
+  // bits 2:0 of the longest sweep.
   task automatic check_status(string label, logic [63:0] status, logic [25:0] configuration, int busy, int longest,
                               int completed, int ignored, int dropped, int bad);
-    $display("status %s: %016h (configuration %07h, busy %0d, longest sweep %0d, searches %0d, ignored %0d, dropped %0d, bad frames %0d)",
-             label, status, status[29:4], status[30], status[44:31], status[51:45], status[55:52], status[59:56], status[63:60]);
+    if (page_in_force)
+      $display("status %s: %016h page 1 (configuration %07h, busy %0d, exclusions %04h, longest sweep bits 2:0 %0d, searches bits 6:5 %0d, ignored %0d, dropped %0d, bad frames %0d)",
+               label, status, status[29:4], status[30], status[49:34], status[33:31], status[51:50], status[55:52],
+               status[59:56], status[63:60]);
+    else
+      $display("status %s: %016h (configuration %07h, busy %0d, longest sweep %0d, searches %0d, ignored %0d, dropped %0d, bad frames %0d)",
+               label, status, status[29:4], status[30], status[44:31], status[51:45], status[55:52], status[59:56],
+               status[63:60]);
     if ($isunknown(status))
       fail($sformatf("status %s has unknown bits", label));
     if (status[3:0] != 4'h5)
@@ -1061,10 +1088,22 @@
       fail($sformatf("status %s: configuration %07h, expected %07h", label, status[29:4], configuration));
     if (busy >= 0 && int'(status[30]) != busy)
       fail($sformatf("status %s: busy %0d, expected %0d", label, status[30], busy));
-    if (longest >= 0 && int'(status[44:31]) != longest)
-      fail($sformatf("status %s: longest sweep %0d, expected %0d", label, status[44:31], longest));
-    if (completed >= 0 && int'(status[51:45]) != completed % 128)
-      fail($sformatf("status %s: %0d searches completed, expected %0d", label, status[51:45], completed % 128));
+    if (page_in_force) begin
+      if (status[49:34] != exclusions_in_force)
+        fail($sformatf("status %s: page 1 shows exclusions %04h, expected %04h", label, status[49:34],
+                       exclusions_in_force));
+      if (longest >= 0 && status[33:31] != 3'(longest))
+        fail($sformatf("status %s: longest sweep bits 2:0 are %0d on page 1, expected %0d", label, status[33:31],
+                       longest % 8));
+      if (completed >= 0 && status[51:50] != 2'((completed % 128) / 32))
+        fail($sformatf("status %s: searches completed bits 6:5 are %0d on page 1, expected %0d", label, status[51:50],
+                       (completed % 128) / 32));
+    end else begin
+      if (longest >= 0 && int'(status[44:31]) != longest)
+        fail($sformatf("status %s: longest sweep %0d, expected %0d", label, status[44:31], longest));
+      if (completed >= 0 && int'(status[51:45]) != completed % 128)
+        fail($sformatf("status %s: %0d searches completed, expected %0d", label, status[51:45], completed % 128));
+    end
     if (ignored >= 0 && int'(status[55:52]) != (ignored > 15 ? 15 : ignored))
       fail($sformatf("status %s: %0d strobes ignored, expected %0d", label, status[55:52], ignored));
     if (dropped >= 0 && int'(status[59:56]) != (dropped > 15 ? 15 : dropped))
@@ -1089,6 +1128,7 @@
     power_judging = 1'b0;
     rst_core_n = 1'b0;
     rst_ring_n = 1'b0;
+    note_core_reset();
     repeat (4) @(negedge clk_ring);
     @(negedge clk_core);
     rst_core_n = 1'b1;
@@ -1145,8 +1185,12 @@
     wait_reports(2000);
     check_all_received(name);
     final_status("after the stream", case_config, search_count, stream_ignored, 0, 0, status);
-    if (segment_figure)
-      $display("FIGURE segment_cycles %0d", status[44:31]);
+    if (segment_figure) begin
+      if (page_in_force)
+        fail("the status is on page 1, where the longest sweep is not whole, so no segment figure is printed");
+      else
+        $display("FIGURE segment_cycles %0d", status[44:31]);
+    end
     if (latency_figure) begin
       if (latency_max < 0)
         fail("no report carries a preamble end beat, so no latency was measured");
@@ -1483,6 +1527,7 @@
     test_mode = 1'b1;
     #(core_half_ns / 2.0);
     rst_core_n = 1'b0;
+    note_core_reset();
     #(core_half_ns / 4.0);
     if (report_valid !== 1'b0)
       fail("queue_full: report_valid is still high after rst_core_n fell in test mode");
