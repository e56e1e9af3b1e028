diff --git a/tb/bearing_prach_tb.sv b/tb/bearing_prach_tb.sv
index 9e6076c..c7c856f 100644
--- a/tb/bearing_prach_tb.sv
+++ b/tb/bearing_prach_tb.sv
@@ -12,6 +12,7 @@ module bearing_prach_tb;
   localparam int MAX_SEARCHES = 256;
   localparam int LATENCY_LIMIT = 36864;
   localparam int ERROR_LIMIT = 25;
+  localparam int CASE_WORDS = 6 + MAX_SEARCHES;
 
   localparam logic [7:0] CHECK_FIELD = 8'hA5;
   localparam logic [25:0] DEFAULT_CONFIG = 26'h0000040;
@@ -175,7 +176,7 @@ module bearing_prach_tb;
   string case_name;
   logic [23:0] stim [0:MAX_BEATS-1];
   logic [79:0] expected [0:MAX_REPORTS-1];
-  logic [31:0] case_word [0:7];
+  logic [31:0] case_word [0:CASE_WORDS-1];
   int case_beats;
   int case_reports;
   logic [25:0] case_config;
@@ -209,6 +210,16 @@ module bearing_prach_tb;
     return {30'd0, configuration, ~CHECK_FIELD};
   endfunction
 
+  // Frame with bits 63:34 set: the exclusions in 49:34 and the unused bits 63:50
+  function automatic logic [63:0] excluding_frame(logic [25:0] configuration, logic [29:0] high);
+    return {high, configuration, CHECK_FIELD};
+  endfunction
+
+  // Frame bits 63:34 of a search, from a case with exclusions
+  function automatic logic [29:0] case_frame_high(int search);
+    return case_word[6] == '1 ? 30'd0 : case_word[6 + search][29:0];
+  endfunction
+
   task automatic load_case(string name);
     string path;
     int previous;
@@ -220,7 +231,7 @@ module bearing_prach_tb;
       stim[i] = 24'hFFFFFF;
     for (int i = 0; i < MAX_REPORTS; i++)
       expected[i] = '1;
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < CASE_WORDS; i++)
       case_word[i] = '1;
     path = {case_dir, "/", name, ".cfg"};
     $readmemh(path, case_word);
@@ -288,6 +299,13 @@ module bearing_prach_tb;
     end
     if (search_count != int'(case_word[3]))
       fail($sformatf("%s: the stream starts %0d searches, the case says %0d", name, search_count, case_word[3]));
+    if (case_word[6] != '1) begin
+      for (int k = 0; k < search_count; k++)
+        if (case_word[6 + k] == '1 || case_word[6 + k][31:30] != 2'b00)
+          fail($sformatf("%s.cfg: frame word of search %0d is missing or has bits above 29", name, k));
+      if (case_word[6 + search_count] != '1)
+        fail($sformatf("%s.cfg: more frame words than the %0d searches", name, search_count));
+    end
     if (stream_ignored != int'(case_word[4]))
       fail($sformatf("%s: the stream has %0d strobes during searches, the case says %0d", name, stream_ignored, case_word[4]));
 
@@ -315,12 +333,13 @@ module bearing_prach_tb;
                k, search_beat[k], search_segments[k], search_busy_end[k], search_report_count[k]);
   endtask
 
-  // Watchdog, sized from the case
-  real watchdog_ns = 0.0;
+  // Watchdog, sized from each case from the time it starts
+  realtime watchdog_end_ns = 0.0;
 
   initial begin
-    wait (watchdog_ns > 0.0);
-    #(watchdog_ns);
+    wait (watchdog_end_ns > 0.0);
+    while ($realtime < watchdog_end_ns)
+      #(watchdog_end_ns - $realtime);
     fail("watchdog expired");
     finish_run();
   end
@@ -743,6 +762,8 @@ module bearing_prach_tb;
   bit collect_reports = 1'b0;
   logic [47:0] collected [$];
   logic [47:0] arrived [$];
+  longint unsigned arrived_edge [$];
+  longint unsigned taken_edge [$];
 
   function automatic void take_report(logic [47:0] data, longint unsigned first_edge);
     int index;
@@ -756,6 +777,8 @@ module bearing_prach_tb;
       return;
     end
     arrived.push_back(data);
+    arrived_edge.push_back(first_edge);
+    taken_edge.push_back(core_edge + 1);
     if (received >= wanted.size()) begin
       fail($sformatf("unexpected report: %s", report_text(data)));
       received++;
@@ -969,7 +992,7 @@ module bearing_prach_tb;
 
   task automatic start_run(string name, int policy);
     load_case(name);
-    watchdog_ns = (real'(case_beats) * BEAT_CYCLES + 300000.0) * 2.0 * core_half_ns;
+    watchdog_end_ns = $realtime + (real'(case_beats) * BEAT_CYCLES + 300000.0) * 2.0 * core_half_ns;
     ready_policy = policy;
     power_on_reset();
   endtask
@@ -1939,6 +1962,422 @@ module bearing_prach_tb;
     check_status("after a reset with ring_update high", status, case_config, 0, sweep_cycles, 3, 0, 0, 0);
   endtask
 
+  // Signature exclusions
+
+  // Forget the last case's searches and reports before another case in the same run
+  task automatic clear_case();
+    search_count = 0;
+    stream_ignored = 0;
+    wanted.delete();
+    received = 0;
+    arrived.delete();
+    arrived_edge.delete();
+    taken_edge.delete();
+    collected.delete();
+    collect_reports = 1'b0;
+    check_report_deadline = 1'b1;
+    strobe_beat = -1;
+    negate_from = -1;
+    ready_allowed = 0;
+  endtask
+
+  // Write a frame with bits 63:34 and read back the status that its update returned
+  task automatic configure_excluding(string label, logic [25:0] configuration, logic [29:0] high, int busy,
+                                     int longest, int completed, int ignored, int dropped, int bad);
+    logic [63:0] status;
+    config_write(excluding_frame(configuration, high));
+    stream_config = configuration;
+    status_read(excluding_frame(configuration, high), status);
+    check_status(label, status, configuration, busy, longest, completed, ignored, dropped, bad);
+  endtask
+
+  // With report_ready high, a report must be first valid a fixed number of edges after its search's
+  // strobe plus one edge for each signature before its own, whatever the search excludes, because an
+  // excluded signature keeps its cycle in the report step. The run's first report gives that number.
+  function automatic void check_report_slots(string label);
+    longint reference;
+    int slipped;
+    reference = 0;
+    slipped = 0;
+    for (int i = 0; i < arrived.size() && i < wanted.size(); i++) begin
+      int search;
+      longint offset;
+      search = int'(expected[wanted[i]][79:64]);
+      offset = longint'(arrived_edge[i]) - longint'(beat_edge(search_beat[search])) - longint'(arrived[i][43:40]);
+      if (i == 0)
+        reference = offset;
+      else if (offset != reference) begin
+        slipped++;
+        fail($sformatf("%s: report %0d (search %0d, signature %0d) is first valid %0d edges after its strobe, expected %0d",
+                       label, i + 1, search, arrived[i][43:40], offset + longint'(arrived[i][43:40]),
+                       reference + longint'(arrived[i][43:40])));
+      end
+    end
+    if (arrived.size() == 0)
+      fail($sformatf("%s: no report to time", label));
+    else if (slipped == 0)
+      $display("%s: all %0d reports first valid %0d edges after their strobe plus their signature", label,
+               arrived.size(), reference);
+  endfunction
+
+  // A search for each single exclusion with that signature's preamble present, all 16 excluded, none, and
+  // frame bits 63:50 set. The frame of search k + 1 is written while search k runs, before its first
+  // sweep, so each search must keep the exclusions that its strobe sampled.
+  localparam int UPDATE_AFTER_STROBE = 300;
+
+  task automatic run_exclusions();
+    logic [63:0] status;
+    clear_case();
+    start_run("exclusions", READY_HIGH);
+    if (case_word[6] == '1 || search_count < 2)
+      fail("exclusions: the case must give the frames of two searches or more");
+    if (errors > 0)
+      abort_run();
+    want_all();
+    configure_excluding("exclusions before the stream", case_config, case_frame_high(0), 0, 0, 0, 0, 0, 0);
+    start_stream();
+
+    // Write the next search's frame during each search
+    for (int k = 0; k + 1 < search_count; k++) begin
+      wait_beat(search_beat[k] + UPDATE_AFTER_STROBE);
+      $display("exclusions: frame bits 63:34 %08h for search %0d, written during search %0d", case_frame_high(k + 1),
+               k + 1, k);
+      configure_excluding($sformatf("exclusions during search %0d", k), case_config, case_frame_high(k + 1), 1,
+                          k == 0 ? 0 : sweep_cycles, k, 0, 0, 0);
+      if (core_edge >= beat_edge(search_beat[k] + 637))
+        fail($sformatf("exclusions: the frame for search %0d came after search %0d's first sweep started", k + 1, k));
+    end
+
+    wait (stream_done);
+    wait_reports(2000);
+    check_all_received("exclusions");
+    check_report_slots("exclusions");
+    final_status("exclusions after the stream", case_config, search_count, 0, 0, 0, status);
+  endtask
+
+  // The queue_full stream again with signatures 3, 12 and 14 excluded and three reports let out between
+  // the searches. A frame that excludes all 16 reaches the core in the cycle in which it acts on the
+  // second search's strobe, so that search keeps the three. It meets a full queue from signature 8 on,
+  // where the excluded 12 and 14 must count no drop.
+  localparam logic [15:0] QUEUE_EXCLUSIONS = 16'h5008;
+  localparam int QUEUE_DRAINED = 3;
+
+  task automatic run_queue_full_exclusions();
+    logic [63:0] status;
+    int kept_index [$];
+    int first_count;
+    int kept;
+    int dropped;
+    realtime update_time;
+    clear_case();
+    start_run("queue_full", READY_LOW);
+    check_report_deadline = 1'b0;
+
+    // Expect the reports that are not excluded, up to the queue's room
+    for (int i = 0; i < case_reports; i++)
+      if (!QUEUE_EXCLUSIONS[expected[i][43:40]])
+        kept_index.push_back(i);
+    first_count = 0;
+    foreach (kept_index[i])
+      if (expected[kept_index[i]][79:64] == 0)
+        first_count++;
+    kept = 17 + QUEUE_DRAINED;
+    if (search_count != 2 || first_count > 17 || kept_index.size() <= kept)
+      fail("queue_full exclusions: the case must fill the queue in its second search");
+    if (errors > 0)
+      abort_run();
+    dropped = kept_index.size() - kept;
+    for (int i = 0; i < kept; i++)
+      wanted.push_back(kept_index[i]);
+    $display("queue_full exclusions: signatures %04h excluded, %0d reports kept, %0d to be dropped", QUEUE_EXCLUSIONS,
+             kept, dropped);
+    configure_excluding("exclusions at a full queue before the stream", case_config, {14'd0, QUEUE_EXCLUSIONS}, 0,
+                        0, 0, 0, 0, 0);
+    start_stream();
+
+    // Hold the first search's reports
+    wait_beat(search_busy_end[0] + 4);
+    if (!report_valid || report_data != expected[kept_index[0]][47:0])
+      fail($sformatf("queue_full exclusions: the output shows valid %0d, %012h, expected the first kept report",
+                     report_valid, report_data));
+
+    // Exclude every signature from the second search's strobe on
+    update_time = core_edge_time(beat_edge(search_beat[1])) - COINCIDENCE_ADVANCE_CYCLES * 2.0 * core_half_ns;
+    config_write_at(excluding_frame(case_config, {14'd0, 16'hFFFF}), update_time);
+    $display("queue_full exclusions: update edge %0.3f ns, strobe edge %0.3f ns", update_time,
+             core_edge_time(beat_edge(search_beat[1])));
+    status_read(excluding_frame(case_config, {14'd0, 16'hFFFF}), status);
+    check_status("exclusions at a full queue, all excluded at the second strobe", status, case_config, 1, sweep_cycles,
+                 1, 0, 0, 0);
+
+    // Let three reports leave, then the second search fills the queue
+    ready_allowed = QUEUE_DRAINED;
+    wait_reports_count(QUEUE_DRAINED, 200);
+    if (received != QUEUE_DRAINED)
+      fail($sformatf("queue_full exclusions: %0d of %0d reports left while report_ready was raised", received,
+                     QUEUE_DRAINED));
+    wait (stream_done);
+    core_cycles(200);
+    if (!report_valid || report_data != expected[kept_index[QUEUE_DRAINED]][47:0])
+      fail($sformatf("queue_full exclusions: with the queue full the output shows valid %0d, %012h, expected %012h",
+                     report_valid, report_data, expected[kept_index[QUEUE_DRAINED]][47:0]));
+    final_status("exclusions with the queue full", case_config, search_count, 0, dropped, 0, status);
+
+    // Let the rest leave
+    ready_allowed = kept;
+    wait_reports_count(kept, 400);
+    core_cycles(20);
+    check_all_received("queue_full exclusions");
+    if (report_valid)
+      fail($sformatf("queue_full exclusions: a report is left after the %0d kept: %s", kept, report_text(report_data)));
+    ready_policy = READY_HIGH;
+  endtask
+
+  // The reset_recovery stream again with six signatures excluded, and a core reset alone in search 0 with
+  // an update made inside it. The reset clears the configuration, exclusions included, and the ring issues
+  // the update again after it, so search 1 excludes only what that frame gives. The first update made
+  // after the reset, during search 1, excludes nothing for search 2.
+  localparam logic [15:0] RESET_EXCLUSIONS_BEFORE = 16'hB1C0;
+  localparam logic [15:0] RESET_EXCLUSIONS_REISSUED = 16'h0400;
+
+  task automatic run_reset_exclusions();
+    logic [63:0] status;
+    logic [63:0] seen;
+    logic [63:0] reissued;
+    clear_case();
+    stream_judged = 1'b0;
+    start_run("reset_recovery", READY_HIGH);
+    if (search_count != 3 || stream_ignored != 0)
+      fail("core_reset exclusions: the case must start three searches and ignore no strobe");
+    if (errors > 0)
+      abort_run();
+    for (int k = 1; k < 3; k++)
+      for (int i = 0; i < search_report_count[k]; i++)
+        if (k == 2 || !RESET_EXCLUSIONS_REISSUED[expected[search_first_report[k] + i][43:40]])
+          wanted.push_back(search_first_report[k] + i);
+    reissued = excluding_frame(case_config, {14'd0, RESET_EXCLUSIONS_REISSUED});
+    configure_excluding("exclusions before a core reset", case_config, {14'd0, RESET_EXCLUSIONS_BEFORE}, 0, 0, 0,
+                        0, 0, 0);
+    start_stream();
+
+    // Core reset in search 0, with an update inside it
+    wait_beat(search_beat[0] + 700);
+    $display("core_reset exclusions: reset during search 0, frame %016h updated inside it", reissued);
+    @(negedge clk_ring);
+    rst_core_n = 1'b0;
+    config_write(reissued);
+    fork
+      begin
+        repeat (10) @(negedge clk_ring);
+        rst_core_n = 1'b1;
+      end
+    join_none
+    ring_shift({2'b00, bad_frame(case_config)}, 64, 1'b0, seen);
+    if (seen != {reissued[63:4], 4'h0})
+      fail($sformatf("core_reset exclusions: the ring returned %016h after an update inside a core reset, expected %016h",
+                     seen, {reissued[63:4], 4'h0}));
+    ring_raise_update();
+    status_read(reissued, status);
+    check_status("exclusions after an update inside a core reset", status, case_config, 0, 0, 0, 0, 0, 1);
+    if (core_edge >= beat_edge(search_beat[1]))
+      fail("core_reset exclusions: the frame came after search 1's strobe");
+
+    // The first update after the reset, during search 1
+    wait_beat(search_beat[1] + UPDATE_AFTER_STROBE);
+    configure_excluding("no exclusions during search 1", case_config, 30'd0, 1, 0, 0, 0, 0, 1);
+    wait (stream_done);
+    wait_reports(2000);
+    check_all_received("core_reset exclusions");
+    final_status("exclusions after the stream", case_config, 2, 0, 0, 1, status);
+  endtask
+
+  // A search on an all-zero stream right after the negated stream's search, with no reset between. Every
+  // cell, the noise and so the threshold are 0, and a peak starts each search at 0, so no report may come.
+  localparam logic [3:0] ZERO_SLOT = 4'd9;
+
+  task automatic run_zero_search();
+    logic [63:0] status;
+    negate_from = -1;
+    case_beats = 1300;
+    for (int i = 0; i < case_beats; i++)
+      stim[i] = '0;
+    stim[0][20:16] = {ZERO_SLOT, 1'b1};
+    compute_search(0, case_config);
+    if (computed_total != 0 || computed.size() != 0)
+      fail($sformatf("zero stream: a total of %0d and %0d reports computed, expected 0 and none", computed_total,
+                     computed.size()));
+
+    configure("before the zero stream", case_config, 0, sweep_cycles, 2, 0, 0, 0);
+    collected.delete();
+    collect_reports = 1'b1;
+    $display("zero stream: search %0d of the run, with no reset since the last", 3);
+    start_stream();
+    wait (stream_done);
+    core_cycles(9000);
+    foreach (collected[i])
+      fail($sformatf("zero stream: report %0d after a search on zeros: %s", i + 1, report_text(collected[i])));
+    check_computed("zero stream");
+    final_status("after the zero stream", case_config, 3, 0, 0, 0, status);
+  endtask
+
+  // The reset_recovery stream again with signatures 6 and 7 excluded. During search 0 a frame that
+  // excludes 6, 12 and 13 instead is cut by a ring reset, so search 1 keeps the old exclusions though the
+  // status matches the frame. During search 1 the two-frame change brings the new ones for search 2.
+  localparam logic [15:0] RING_EXCLUSIONS_OLD = 16'h00C0;
+  localparam logic [15:0] RING_EXCLUSIONS_NEW = 16'h3040;
+
+  // Write a frame whose first two bits meet a ring reset, or the whole frame, and read its status
+  task automatic write_cut_or_whole(logic [63:0] frame, bit cut, output logic [63:0] status);
+    if (cut) begin
+      ring_reset_cut(2, frame);
+      ring_raise_update();
+    end else
+      config_write(frame);
+    status_read(bad_frame(frame[33:8]), status);
+  endtask
+
+  // Change the exclusions with the enable bit at 0, then at 1, and repeat a step whose status shows the
+  // enable bit unchanged. The first try of each step is cut, so each step must see one refusal.
+  task automatic change_exclusions(string label, logic [25:0] configuration, logic [15:0] exclusions, int longest,
+                                   int completed);
+    logic [63:0] status;
+    logic [25:0] in_force;
+    in_force = configuration;
+    for (int step = 0; step < 2; step++) begin
+      logic [25:0] stepped;
+      stepped = configuration;
+      stepped[25] = step[0];
+      for (int attempt = 0; attempt < 2; attempt++) begin
+        bit taken;
+        write_cut_or_whole(excluding_frame(stepped, {14'd0, exclusions}), attempt == 0, status);
+        taken = status[3:0] == 4'h5 && status[29] == stepped[25];
+        if (taken)
+          in_force = stepped;
+        check_status($sformatf("%s, step %0d try %0d", label, step + 1, attempt + 1), status, in_force, 1, longest,
+                     completed, 0, 0, 1);
+        if (attempt == 0 && taken)
+          fail($sformatf("%s: step %0d took a frame cut by a ring reset as written", label, step + 1));
+        if (attempt > 0 && !taken)
+          fail($sformatf("%s: step %0d was refused again when repeated", label, step + 1));
+        if (taken)
+          break;
+        $display("%s: step %0d refused, enable bit still %0d, repeated", label, step + 1, status[29]);
+      end
+    end
+  endtask
+
+  task automatic run_ring_exclusions();
+    logic [63:0] status;
+    logic [63:0] refused;
+    clear_case();
+    stream_judged = 1'b0;
+    start_run("reset_recovery", READY_HIGH);
+    if (search_count != 3 || stream_ignored != 0)
+      fail("ring_reset exclusions: the case must start three searches and ignore no strobe");
+    if (errors > 0)
+      abort_run();
+    want_search(0);
+    for (int k = 1; k < 3; k++) begin
+      logic [15:0] excluded;
+      excluded = k == 1 ? RING_EXCLUSIONS_OLD : RING_EXCLUSIONS_NEW;
+      for (int i = 0; i < search_report_count[k]; i++)
+        if (!excluded[expected[search_first_report[k] + i][43:40]])
+          wanted.push_back(search_first_report[k] + i);
+    end
+    configure_excluding("old exclusions before the stream", case_config, {14'd0, RING_EXCLUSIONS_OLD}, 0, 0, 0, 0,
+                        0, 0);
+    start_stream();
+
+    // Only the exclusions change, in a frame that loses its first two bits
+    wait_beat(search_beat[0] + UPDATE_AFTER_STROBE);
+    refused = excluding_frame(case_config, {14'd0, RING_EXCLUSIONS_NEW});
+    $display("ring_reset exclusions: frame %016h cut by a ring reset during search 0", refused);
+    write_cut_or_whole(refused, 1'b1, status);
+    check_status("after a cut frame that changes only the exclusions", status, refused[33:8], 1, 0, 0, 0, 0, 1);
+
+    // Two-frame change during search 1, each step first cut
+    wait_beat(search_beat[1] + UPDATE_AFTER_STROBE);
+    change_exclusions("ring_reset exclusions", case_config, RING_EXCLUSIONS_NEW, sweep_cycles, 1);
+    if (core_edge >= beat_edge(search_beat[2]))
+      fail("ring_reset exclusions: the change ended after search 2's strobe");
+
+    wait (stream_done);
+    wait_reports(2000);
+    check_all_received("ring_reset exclusions");
+    final_status("exclusions after the stream", case_config, 3, 0, 0, 1, status);
+  endtask
+
+  // The queue_full stream again with report_ready low through each search's report step, signature 5
+  // excluded in the second search only. Once report_ready rises one report must leave on every edge, so
+  // the report after the excluded signature leaves one edge earlier than in the first search.
+  localparam int HELD_EXCLUDED = 5;
+
+  task automatic run_held_exclusion();
+    logic [63:0] status;
+    int follower [0:1];
+    clear_case();
+    start_run("queue_full", READY_LOW);
+    check_report_deadline = 1'b0;
+    if (search_count != 2 || search_report_count[0] != 16 || search_report_count[1] != 16)
+      fail("held reports: the case must start two searches of 16 reports each");
+    if (errors > 0)
+      abort_run();
+    want_search(0);
+    for (int i = 0; i < 16; i++)
+      if (expected[search_first_report[1] + i][43:40] != HELD_EXCLUDED)
+        wanted.push_back(search_first_report[1] + i);
+    configure_excluding("held reports, nothing excluded before the stream", case_config, 30'd0, 0, 0, 0, 0, 0, 0);
+    start_stream();
+    wait_beat(search_beat[0] + UPDATE_AFTER_STROBE);
+    configure_excluding($sformatf("held reports, signature %0d excluded during search 0", HELD_EXCLUDED), case_config,
+                        30'(1) << HELD_EXCLUDED, 1, 0, 0, 0, 0, 0);
+
+    // Hold each search's reports past its busy window, then let them all out
+    for (int k = 0; k < 2; k++) begin
+      int first;
+      int slipped;
+      longint unsigned rise_edge;
+      first = received;
+      slipped = 0;
+      follower[k] = -1;
+      wait_beat(search_busy_end[k] + 4);
+      if (!report_valid || report_data != expected[wanted[first]][47:0])
+        fail($sformatf("held reports: after search %0d the output shows valid %0d, %012h, expected %012h", k,
+                       report_valid, report_data, expected[wanted[first]][47:0]));
+      ready_allowed = k == 0 ? 16 : wanted.size();
+      @(posedge clk_core iff report_ready);
+      rise_edge = core_edge + 1;
+      wait_reports_count(ready_allowed, 100);
+      if (received != ready_allowed)
+        fail($sformatf("held reports: %0d of %0d reports left after report_ready rose", received, ready_allowed));
+      for (int i = first; i < received; i++) begin
+        if (taken_edge[i] != rise_edge + longint'(i - first)) begin
+          slipped++;
+          fail($sformatf("held reports: search %0d's report %0d (signature %0d) left at edge %0d, expected %0d", k,
+                         i - first + 1, arrived[i][43:40], taken_edge[i], rise_edge + longint'(i - first)));
+        end
+        if (arrived[i][43:40] == HELD_EXCLUDED + 1)
+          follower[k] = int'(taken_edge[i] - rise_edge);
+      end
+      if (slipped == 0)
+        $display("held reports: search %0d's %0d reports left on consecutive edges from edge %0d, when report_ready rose",
+                 k, received - first, rise_edge);
+    end
+
+    // The follower of the excluded signature
+    if (follower[0] < 0 || follower[1] < 0)
+      fail($sformatf("held reports: signature %0d is missing from a search", HELD_EXCLUDED + 1));
+    else if (follower[1] != follower[0] - 1)
+      fail($sformatf("held reports: signature %0d left %0d edges after report_ready rose with signature %0d excluded, %0d with none, expected one edge earlier",
+                     HELD_EXCLUDED + 1, follower[1], HELD_EXCLUDED, follower[0]));
+    else
+      $display("held reports: signature %0d left %0d edges after report_ready rose with signature %0d excluded, %0d with none",
+               HELD_EXCLUDED + 1, follower[1], HELD_EXCLUDED, follower[0]);
+    check_all_received("held reports");
+    final_status("held reports after the stream", case_config, 2, 0, 0, 0, status);
+    ready_policy = READY_HIGH;
+  endtask
+
   // Run selection
   initial begin
     string test_name;
@@ -1950,12 +2389,28 @@ module bearing_prach_tb;
       "workload": run_case("workload", READY_RANDOM, 1'b1, 1'b0);
       "latency": run_case("latency", READY_HIGH, 1'b0, 1'b1);
       "beat_positions": run_beat_positions();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_reset_exclusions();
+      end
+      "ring_reset": begin
+        run_ring_reset();
+        run_ring_exclusions();
+      end
       "segments": run_case("segments_zero", READY_HIGH, 1'b0, 1'b0);
-      "saturation": run_saturation();
-      "queue_full": run_queue_full();
-      "strobe_rules": run_strobe_rules();
+      "saturation": begin
+        run_saturation();
+        run_zero_search();
+      end
+      "queue_full": begin
+        run_queue_full();
+        run_queue_full_exclusions();
+        run_held_exclusion();
+      end
+      "strobe_rules": begin
+        run_strobe_rules();
+        run_exclusions();
+      end
       "noise": run_noise();
       "set_level": run_set_level();
       default: fail($sformatf("unknown run '%s'", test_name));
