diff -ru a/tb/bearing_prach_tb.sv b/tb/bearing_prach_tb.sv
--- a/tb/bearing_prach_tb.sv	2026-12-21 14:27:54.908303358 +0000
+++ b/tb/bearing_prach_tb.sv	2026-12-21 14:30:53.805040339 +0000
@@ -279,6 +279,12 @@
     return {high, configuration, CHECK_FIELD};
   endfunction
 
+  // Frame with the unused bits 63:51, the status page bit and the exclusions, and a right or wrong check field
+  function automatic logic [63:0] page_frame(logic [25:0] configuration, logic [12:0] unused, bit page,
+                                             logic [15:0] exclusions, bit good);
+    return {unused, page, exclusions, configuration, good ? CHECK_FIELD : ~CHECK_FIELD};
+  endfunction
+
   // Frame bits 63:34 of a search, from a case with exclusions
   function automatic logic [29:0] case_frame_high(int search);
     return case_word[6] == '1 ? 30'd0 : case_word[6 + search][29:0];
@@ -997,6 +1003,23 @@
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
@@ -1023,6 +1046,7 @@
     logic [63:0] seen;
     ring_shift({2'b00, frame}, 64, 1'b0, seen);
     ring_raise_update();
+    note_frame(frame);
   endtask
 
   task automatic status_read(input logic [63:0] next_frame, output logic [63:0] status);
@@ -1046,13 +1070,22 @@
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
@@ -1061,10 +1094,22 @@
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
@@ -1089,6 +1134,7 @@
     power_judging = 1'b0;
     rst_core_n = 1'b0;
     rst_ring_n = 1'b0;
+    note_core_reset();
     repeat (4) @(negedge clk_ring);
     @(negedge clk_core);
     rst_core_n = 1'b1;
@@ -1145,8 +1191,12 @@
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
@@ -1483,6 +1533,7 @@
     test_mode = 1'b1;
     #(core_half_ns / 2.0);
     rst_core_n = 1'b0;
+    note_core_reset();
     #(core_half_ns / 4.0);
     if (report_valid !== 1'b0)
       fail("queue_full: report_valid is still high after rst_core_n fell in test mode");
@@ -2537,6 +2588,212 @@
     ready_policy = READY_HIGH;
   endtask
 
+  // Status page
+
+  // Write a frame while no search runs and check the status that its update returned
+  task automatic write_page_frame(string label, logic [63:0] frame, logic [25:0] configuration, int completed,
+                                  inout int bad);
+    logic [63:0] status;
+    config_write(frame);
+    if (frame[7:0] != CHECK_FIELD)
+      bad++;
+    status_read(frame, status);
+    check_status(label, status, configuration, 0, sweep_cycles, completed, 0, 0, bad);
+  endtask
+
+  // Frames of both pages after the last phase's searches, so that page 0 shows nonzero counter and sweep bits
+  localparam logic [15:0] PAGE_SEVERAL = 16'h8A51;
+
+  task automatic run_page_frames(logic [25:0] configuration, int completed, inout int bad);
+    $display("status page: frames with no search running, %0d searches completed", completed);
+    write_page_frame("page 1, signature 7 excluded", page_frame(configuration, '0, 1'b1, 16'h0080, 1'b1),
+                     configuration, completed, bad);
+    write_page_frame("page 1, several excluded", page_frame(configuration, '0, 1'b1, PAGE_SEVERAL, 1'b1),
+                     configuration, completed, bad);
+    write_page_frame("refused frame with bit 50 set on page 1",
+                     page_frame(configuration, '0, 1'b1, ~PAGE_SEVERAL, 1'b0), configuration, completed, bad);
+    write_page_frame("refused frame with bits 63:50 at 0 on page 1", page_frame(configuration, '0, 1'b0, '0, 1'b0),
+                     configuration, completed, bad);
+    write_page_frame("page 1, none excluded", page_frame(configuration, '0, 1'b1, 16'h0000, 1'b1), configuration,
+                     completed, bad);
+    write_page_frame("page 1, all 16 excluded", page_frame(configuration, '0, 1'b1, 16'hFFFF, 1'b1), configuration,
+                     completed, bad);
+    write_page_frame("bits 63:51 set on page 0", page_frame(configuration, '1, 1'b0, 16'h3C3C, 1'b1), configuration,
+                     completed, bad);
+    write_page_frame("refused frame with bit 50 set on page 0", page_frame(configuration, '0, 1'b1, 16'h5A5A, 1'b0),
+                     configuration, completed, bad);
+    write_page_frame("bits 63:51 set on page 1", page_frame(configuration, '1, 1'b1, 16'h0F0F, 1'b1), configuration,
+                     completed, bad);
+    write_page_frame("page 0, release 2.1 frame", config_frame(configuration), configuration, completed, bad);
+  endtask
+
+  // Ring reset alone between an update and its status, clearing the ring just after the first, second or third
+  // edge after the update edge. The core loads a frame about four core cycles after the update edge, so from the
+  // second edge on it must hold the new frame, and after the first the old or the new one, each whole. The
+  // status is lost with the shift register, and a refused frame with bit 50 set then reads what is in force.
+  task automatic run_ring_reset_page(logic [25:0] configuration, int completed);
+    logic [25:0] in_force;
+    in_force = configuration;
+    for (int lag = 1; lag <= 3; lag++) begin
+      string label;
+      logic [25:0] trial;
+      logic [63:0] frame;
+      logic [63:0] probe;
+      logic [63:0] status;
+      trial = trial_config(40 + lag);
+      frame = page_frame(trial, '0, lag != 2, 16'h0111 << lag, 1'b1);
+      label = $sformatf("ring reset clearing %0d ring edges after the update edge", lag);
+      $display("status page: %s, frame %016h", label, frame);
+      ring_start_update(frame);
+      repeat (lag - 1) @(posedge clk_ring);
+      #(RING_PERIOD_NS / 4.0);
+      rst_ring_n = 1'b0;
+      repeat (3) @(negedge clk_ring);
+      ring_update = 1'b0;
+      rst_ring_n = 1'b1;
+      ring_updates = 0;
+
+      // Read what is in force
+      probe = page_frame(trial, '0, 1'b1, ~frame[49:34], 1'b0);
+      config_write(probe);
+      status_read(probe, status);
+      if (status[29:4] == trial) begin
+        note_frame(frame);
+        in_force = trial;
+        $display("status page: %s: the new frame is in force", label);
+      end else if (lag == 1 && status[29:4] == in_force) begin
+        $display("status page: %s: the old configuration is in force", label);
+      end else begin
+        fail($sformatf("status page: %s: configuration %07h in force, expected %07h%s", label, status[29:4], trial,
+                       lag == 1 ? $sformatf(" or %07h", in_force) : ""));
+      end
+      check_status({"after a ", label}, status, in_force, 0, sweep_cycles, completed, 0, 0, 1);
+    end
+  endtask
+
+  // Edge after a core reset's release on which the core can first load an update. The ring reset's
+  // synchronizer in the core is cleared with it and passes the ring's running state after two edges, three
+  // settling cycles follow, and the toggle's change is registered once before the load.
+  localparam int FIRST_LOAD_EDGE = 6;
+
+  // Release the core reset after the given edge, with the update edge timed for a load on the first edge that
+  // can take it. The ring saw the core in reset, so it issues the request again once the core is ready, and
+  // that request returns the status.
+  task automatic update_at_release(string label, logic [63:0] frame, longint unsigned release_edge,
+                                   output logic [63:0] status);
+    realtime update_time;
+    update_time = core_edge_time(release_edge + FIRST_LOAD_EDGE - 4) + core_half_ns;
+    $display("%s: release after core edge %0d, update edge at %0.3f ns for a load on edge %0d", label, release_edge,
+             update_time, release_edge + FIRST_LOAD_EDGE);
+    fork
+      begin
+        core_negedge_after(release_edge - 2);
+        rst_core_n = 1'b1;
+      end
+      config_write_at(frame, update_time);
+    join
+    wait_status(label, 30);
+    status_read(frame, status);
+  endtask
+
+  // The reset_recovery stream with page 1 and several signatures excluded, and a core reset alone in search 0.
+  // A frame with page 1 and the searcher enabled is loaded on the first edge after the release, and a strobe
+  // forced a few edges later must start a search, which only that load can enable before the request is issued
+  // again. A second core reset in that search's first sweep must return page 0 with no exclusion, which a
+  // refused frame loaded on the first edge reads. Searches 1 and 2 then run on page 0.
+  localparam logic [15:0] RESET_PAGE_BEFORE = 16'h8A51;
+  localparam logic [15:0] RESET_PAGE_FIRST = 16'h2404;
+  localparam logic [15:0] RESET_PAGE_AFTER = 16'h2000;
+  localparam int RESET_RELEASE_CYCLES = 400;
+
+  task automatic run_reset_page();
+    logic [63:0] status;
+    logic [63:0] frame;
+    int forced;
+    start_recovery_phase("core_reset page");
+    want_search(1, RESET_PAGE_AFTER);
+    want_search(2, RESET_PAGE_AFTER);
+    configure_excluding("page 1 before a core reset", case_config, {13'd0, 1'b1, RESET_PAGE_BEFORE}, 0, 0, 0, 0, 0,
+                        0);
+    start_stream();
+
+    // Reset in search 0's first sweep, then page 1 on the first edge and a strobe
+    wait_beat(sweep_start_beat(search_beat[0], 0) + RESET_INTO_SWEEP);
+    $display("core_reset page: reset during search 0 with page 1 and exclusions %04h in force", RESET_PAGE_BEFORE);
+    rst_core_n = 1'b0;
+    note_core_reset();
+    frame = page_frame(case_config, '0, 1'b1, RESET_PAGE_FIRST, 1'b1);
+    forced = first_beat_after(core_edge + RESET_RELEASE_CYCLES + FIRST_LOAD_EDGE);
+    strobe_beat = forced;
+    update_at_release("core_reset page: page 1 frame", frame, core_edge + RESET_RELEASE_CYCLES, status);
+    check_status("page 1 loaded on the first edge after a core reset, strobe at the next beat", status, case_config, 1,
+                 0, 0, 0, 0, 0);
+
+    // Reset in the forced search's first sweep, then a refused frame with bits 63:34 set on the first edge
+    wait_beat(sweep_start_beat(forced, 0) + RESET_INTO_SWEEP);
+    strobe_beat = -1;
+    $display("core_reset page: reset during the search from beat %0d with page 1 and exclusions %04h in force", forced,
+             RESET_PAGE_FIRST);
+    rst_core_n = 1'b0;
+    note_core_reset();
+    frame = page_frame(case_config, '1, 1'b1, '1, 1'b0);
+    update_at_release("core_reset page: refused frame", frame, core_edge + RESET_RELEASE_CYCLES, status);
+    check_status("refused frame on the first edge after a core reset", status, DEFAULT_CONFIG, 0, 0, 0, 0, 0, 1);
+
+    configure_excluding("page 0 for searches 1 and 2", case_config, {13'd0, 1'b0, RESET_PAGE_AFTER}, 0, 0, 0, 0, 0, 1);
+    if (core_edge >= beat_edge(search_beat[1]))
+      fail("core_reset page: the frame came after search 1's strobe");
+    wait (stream_done);
+    wait_reports(2000);
+    check_all_received("core_reset page");
+    final_status("page 0 after the stream", case_config, 2, 0, 0, 1, status);
+  endtask
+
+  // The queue_full stream with report_ready high, so that every signature is reported, and signatures 5 and 8
+  // excluded throughout. Page 1 is set during search 0, and a frame with other exclusions reaches the core in the
+  // cycle in which it acts on search 1's strobe. The status must show the new exclusions, and both searches must
+  // report and time their reports as with the page at 0.
+  localparam logic [15:0] PAGE_SEARCH_EXCLUSIONS = 16'h0120;
+  localparam logic [15:0] PAGE_STROBE_EXCLUSIONS = 16'hC003;
+
+  task automatic run_page_search();
+    logic [63:0] status;
+    logic [63:0] frame;
+    realtime update_time;
+    wait (stream_done);
+    clear_case();
+    start_run("queue_full", READY_HIGH);
+    if (search_count != 2)
+      fail("page search: the case must start two searches");
+    if (errors > 0)
+      abort_run();
+    want_search(0, PAGE_SEARCH_EXCLUSIONS);
+    want_search(1, PAGE_SEARCH_EXCLUSIONS);
+    configure_excluding("page 0 before the stream", case_config, {13'd0, 1'b0, PAGE_SEARCH_EXCLUSIONS}, 0, 0, 0, 0,
+                        0, 0);
+    start_stream();
+
+    // Bit 50 alone changes during search 0
+    wait_beat(search_beat[0] + UPDATE_AFTER_STROBE);
+    configure_excluding("page 1 set during search 0", case_config, {13'd0, 1'b1, PAGE_SEARCH_EXCLUSIONS}, 1, 0, 0, 0,
+                        0, 0);
+
+    // New exclusions with bit 50 set at search 1's strobe
+    frame = excluding_frame(case_config, {13'd0, 1'b1, PAGE_STROBE_EXCLUSIONS});
+    update_time = core_edge_time(beat_edge(search_beat[1])) - COINCIDENCE_ADVANCE_CYCLES * 2.0 * core_half_ns;
+    config_write_at(frame, update_time);
+    $display("page search: update edge %0.3f ns, strobe edge %0.3f ns", update_time,
+             core_edge_time(beat_edge(search_beat[1])));
+    status_read(frame, status);
+    check_status("page 1 with new exclusions at search 1's strobe", status, case_config, 1, sweep_cycles, 1, 0, 0, 0);
+
+    wait (stream_done);
+    wait_reports(2000);
+    check_all_received("page search");
+    check_report_slots("page search");
+    final_status("page search after the stream", case_config, 2, 0, 0, 0, status);
+  endtask
+
   // Run selection
   initial begin
     string test_name;
@@ -2554,10 +2811,15 @@
       "core_reset": begin
         run_core_reset();
         run_reset_exclusions();
+        run_reset_page();
       end
       "ring_reset": begin
+        int bad;
         run_ring_reset();
         run_ring_exclusions();
+        bad = 1;
+        run_page_frames(case_config, search_count, bad);
+        run_ring_reset_page(case_config, search_count);
       end
       "segments": run_case("segments_zero", READY_HIGH, 1'b0, 1'b0);
       "saturation": begin
@@ -2568,6 +2830,7 @@
         run_queue_full();
         run_queue_full_exclusions();
         run_held_exclusion();
+        run_page_search();
       end
       "strobe_rules": begin
         run_strobe_rules();
