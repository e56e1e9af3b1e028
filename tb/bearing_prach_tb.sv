// bearing_prach top-level testbench

`timescale 1ns / 1ps

module bearing_prach_tb;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.1;
  localparam int BEAT_CYCLES = 18;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_REPORTS = 1024;
  localparam int MAX_SEARCHES = 256;
  localparam int LATENCY_LIMIT = 36864;
  localparam int ERROR_LIMIT = 25;
  localparam int CASE_WORDS = 6 + MAX_SEARCHES;

  localparam logic [7:0] CHECK_FIELD = 8'hA5;
  localparam logic [25:0] DEFAULT_CONFIG = 26'h0000040;

  // Place an update edge this many core periods before a strobe's accepting edge, so that the new
  // configuration loads in the cycle in which the core acts on the strobe. The core takes the toggle
  // on the fourth core edge after the update edge (two synchronizer stages, the registered change and
  // the load) and acts on a strobe one cycle after accepting it (Specification, Register ring and
  // crossings, and Searches).
  localparam real COINCIDENCE_ADVANCE_CYCLES = 2.5;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [4:0]  s_axis_tuser = '0;
  logic [47:0] report_data;
  logic        report_valid;
  logic        report_ready = 1'b0;
  logic        ring_si = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_so;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  bearing_prach dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .report_data   (report_data),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .ring_si       (ring_si),
    .ring_update   (ring_update),
    .ring_so       (ring_so),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Failures and the verdict
  int errors = 0;
  bit finished = 1'b0;

  // The simulator ends the run only after the current time step, so print the verdict once and stay
  // quiet afterwards.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  task automatic abort_run();
    finish_run();
    forever
      @(negedge clk_core);
  endtask

  // Core clock from +period_ns, in whole picoseconds
  real core_half_ns = 3.617;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.2338;
    core_half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_half_ns);
      clk_core = ~clk_core;
    end
  end

  // Ring clock, 40 ns, started off the core's grid
  real ring_stretch_ns = 0.0;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD_NS / 2.0);
      if (ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
    end
  end

  // Edge counts and reset state as the design's synchronizers see it
  longint unsigned core_edge = 0;
  longint unsigned ring_edge = 0;
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic ring_sync1 = 1'b1;
  logic ring_sync2 = 1'b1;
  bit core_judging = 1'b0;
  bit ring_judging = 1'b0;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    core_sync1 <= rst_core_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge clk_ring) begin
    ring_edge <= ring_edge + 1;
    ring_sync1 <= rst_ring_n;
    ring_sync2 <= ring_sync1;
  end

  function automatic realtime core_edge_time(longint unsigned edge_number);
    return (2.0 * edge_number - 1.0) * core_half_ns;
  endfunction

  // Return at the falling edge after the given edge, which must still lie ahead.
  task automatic core_negedge_after(longint unsigned edge_number);
    if (core_edge >= edge_number)
      fail($sformatf("schedule slipped: edge %0d is past (now %0d)", edge_number, core_edge));
    do
      @(negedge clk_core);
    while (core_edge < edge_number);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Case files
  string case_dir = "tests/cases";
  string case_name;
  logic [23:0] stim [0:MAX_BEATS-1];
  logic [79:0] expected [0:MAX_REPORTS-1];
  logic [31:0] case_word [0:CASE_WORDS-1];
  int case_beats;
  int case_reports;
  logic [25:0] case_config;
  int sweep_cycles;

  int search_count = 0;
  int search_beat [0:MAX_SEARCHES-1];
  int search_segments [0:MAX_SEARCHES-1];
  int search_busy_end [0:MAX_SEARCHES-1];
  int search_first_report [0:MAX_SEARCHES-1];
  int search_report_count [0:MAX_SEARCHES-1];
  int stream_ignored = 0;

  function automatic int segments_of(logic [25:0] configuration);
    int field;
    field = int'(configuration[11:8]);
    return (field < 1 ? 1 : field) + 1;
  endfunction

  // Beat that starts a segment's sweep: the one carrying sample 512 s + 639 of the slot
  function automatic int sweep_start_beat(int strobe, int segment);
    return strobe + 512 * segment + 639;
  endfunction

  // Beat spacing, in cycles after beat 0. With seed 6 the late stream below holds a finished word that
  // waits 95 cycles in the queue for a free slot and a second word that waits 106 (a probe on a copy of
  // the RTL).
  localparam logic [15:0] LATE_SEED = 16'h0006;
  localparam int LATE_SPREAD = 31;

  int beat_offset [0:MAX_BEATS-1];
  int gap_shortest;
  int gap_longest;

  // Space the beats 18 cycles apart, or 18 + n cycles with n from a fixed-seed LFSR in 0 to 30
  function automatic void space_beats(bit late);
    logic [15:0] lfsr;
    lfsr = LATE_SEED;
    beat_offset[0] = 0;
    for (int i = 1; i < MAX_BEATS; i++) begin
      int gap;
      gap = BEAT_CYCLES;
      if (late) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        gap += int'(lfsr) % LATE_SPREAD;
      end
      beat_offset[i] = beat_offset[i - 1] + gap;
    end
    measure_gaps();
  endfunction

  // Shortest and longest gap between the beats of the stream
  function automatic void measure_gaps();
    gap_shortest = BEAT_CYCLES + LATE_SPREAD;
    gap_longest = 0;
    for (int i = 1; i < case_beats; i++) begin
      int gap;
      gap = beat_offset[i] - beat_offset[i - 1];
      gap_shortest = gap < gap_shortest ? gap : gap_shortest;
      gap_longest = gap > gap_longest ? gap : gap_longest;
    end
  endfunction

  // Cycles from beat 0 to a beat, at 18 cycles a beat past the table
  function automatic int beat_time(int beat);
    if (beat < 0)
      return BEAT_CYCLES * beat;
    if (beat >= MAX_BEATS)
      return beat_offset[MAX_BEATS - 1] + BEAT_CYCLES * (beat - MAX_BEATS + 1);
    return beat_offset[beat];
  endfunction

  // Beats that a sweep of 128 delays at 256 / C cycles each spans, rounded up
  function automatic int sweep_beats();
    return (sweep_cycles + BEAT_CYCLES - 1) / BEAT_CYCLES;
  endfunction

  // The busy window ends 12 beats of 18 cycles after the last sweep's nominal end. It is counted in
  // cycles from the beat that starts that sweep, because a sweep runs on cycles and late beats do not
  // stretch it.
  function automatic int busy_cycles();
    return BEAT_CYCLES * (sweep_beats() + 12);
  endfunction

  // End of a search's busy window, in cycles after beat 0
  function automatic int busy_end_time(int strobe, int segments);
    return beat_time(sweep_start_beat(strobe, segments - 1)) + busy_cycles();
  endfunction

  function automatic logic [63:0] config_frame(logic [25:0] configuration);
    return {30'd0, configuration, CHECK_FIELD};
  endfunction

  function automatic logic [63:0] bad_frame(logic [25:0] configuration);
    return {30'd0, configuration, ~CHECK_FIELD};
  endfunction

  // Frame with bits 63:34 set: the exclusions in 49:34 and the unused bits 63:50
  function automatic logic [63:0] excluding_frame(logic [25:0] configuration, logic [29:0] high);
    return {high, configuration, CHECK_FIELD};
  endfunction

  // Frame with the unused bits 63:51, the status page bit and the exclusions, and a right or wrong check field
  function automatic logic [63:0] page_frame(logic [25:0] configuration, logic [12:0] unused, bit page,
                                             logic [15:0] exclusions, bit good);
    return {unused, page, exclusions, configuration, good ? CHECK_FIELD : ~CHECK_FIELD};
  endfunction

  // Frame bits 63:34 of a search, from a case with exclusions
  function automatic logic [29:0] case_frame_high(int search);
    return case_word[6] == '1 ? 30'd0 : case_word[6 + search][29:0];
  endfunction

  task automatic load_case(string name);
    string path;
    case_name = name;

    // Read the three files over sentinels
    for (int i = 0; i < MAX_BEATS; i++)
      stim[i] = 24'hFFFFFF;
    for (int i = 0; i < MAX_REPORTS; i++)
      expected[i] = '1;
    for (int i = 0; i < CASE_WORDS; i++)
      case_word[i] = '1;
    path = {case_dir, "/", name, ".cfg"};
    $readmemh(path, case_word);
    path = {case_dir, "/", name, ".stim"};
    $readmemh(path, stim);
    path = {case_dir, "/", name, ".exp"};
    $readmemh(path, expected);

    // Check the counts against the files
    for (int i = 0; i < 6; i++)
      if (case_word[i] == '1)
        fail($sformatf("%s.cfg: word %0d is missing", name, i));
    case_config = case_word[0][25:0];
    case_beats = int'(case_word[1]);
    case_reports = int'(case_word[2]);
    if (case_word[0][31:26] != 0)
      fail($sformatf("%s.cfg: configuration word %08h has bits above 25", name, case_word[0]));
    if (case_beats < 1 || case_beats >= MAX_BEATS)
      fail($sformatf("%s.cfg: %0d beats is out of range", name, case_beats));
    if (case_reports < 0 || case_reports >= MAX_REPORTS)
      fail($sformatf("%s.cfg: %0d reports is out of range", name, case_reports));
    if (case_word[5] != 4 && case_word[5] != 8)
      fail($sformatf("%s.cfg: chips per cycle %0d is neither 4 nor 8", name, case_word[5]));
    if (errors > 0)
      abort_run();
    if (stim[case_beats - 1] == 24'hFFFFFF || stim[case_beats] != 24'hFFFFFF)
      fail($sformatf("%s.stim does not hold exactly %0d beats", name, case_beats));
    for (int i = 0; i < case_beats; i++)
      if (stim[i][23:21] != 3'b000) begin
        fail($sformatf("%s.stim: beat %0d (%06h) is not a beat", name, i, stim[i]));
        break;
      end
    if ((case_reports > 0 && expected[case_reports - 1] == '1) || expected[case_reports] != '1)
      fail($sformatf("%s.exp does not hold exactly %0d reports", name, case_reports));
    if (errors > 0)
      abort_run();
    sweep_cycles = 32768 / int'(case_word[5]);
    space_beats(1'b0);
    find_searches();
  endtask

  // Find the searches with the busy window at the present beat spacing, and group the reports by search
  task automatic find_searches();
    string name;
    int previous;
    int busy_until;
    name = case_name;
    search_count = 0;
    stream_ignored = 0;
    busy_until = -1;
    for (int i = 0; i < case_beats; i++) begin
      if (stim[i][16]) begin
        if (beat_time(i) <= busy_until) begin
          int sweep_end;
          stream_ignored++;
          sweep_end = beat_time(sweep_start_beat(search_beat[search_count - 1], search_segments[search_count - 1] - 1))
                      + BEAT_CYCLES * sweep_beats();
          if (beat_time(i) > sweep_end)
            fail($sformatf("%s: the strobe at beat %0d is taken as ignored, but search %0d's last sweep ends %0d cycles after beat 0 and the searcher may be idle by then",
                           name, i, search_count - 1, sweep_end));
        end else if (case_config[25]) begin
          if (search_count == MAX_SEARCHES) begin
            fail("too many searches");
            break;
          end
          search_beat[search_count] = i;
          search_segments[search_count] = segments_of(case_config);
          busy_until = busy_end_time(i, search_segments[search_count]);
          search_busy_end[search_count] = busy_until;
          search_first_report[search_count] = -1;
          search_report_count[search_count] = 0;
          search_count++;
        end
      end
    end
    if (search_count != int'(case_word[3]))
      fail($sformatf("%s: the stream starts %0d searches, the case says %0d", name, search_count, case_word[3]));
    if (case_word[6] != '1) begin
      for (int k = 0; k < search_count; k++)
        if (case_word[6 + k] == '1 || case_word[6 + k][31:30] != 2'b00)
          fail($sformatf("%s.cfg: frame word of search %0d is missing or has bits above 29", name, k));
      if (case_word[6 + search_count] != '1)
        fail($sformatf("%s.cfg: more frame words than the %0d searches", name, search_count));
    end
    if (stream_ignored != int'(case_word[4]))
      fail($sformatf("%s: the stream has %0d strobes during searches, the case says %0d", name, stream_ignored, case_word[4]));

    // Group the expected reports by search
    previous = 0;
    for (int i = 0; i < case_reports; i++) begin
      int search;
      search = int'(expected[i][79:64]);
      if (search < previous || search >= search_count) begin
        fail($sformatf("%s.exp: report %0d has search %0d out of order or range", name, i, search));
        break;
      end
      if (search_first_report[search] < 0)
        search_first_report[search] = i;
      search_report_count[search]++;
      previous = search;
    end
    if (errors > 0)
      abort_run();

    $display("case %s: %0d beats %0d to %0d cycles apart, %0d searches, %0d reports, %0d ignored strobes, configuration %07h, sweep %0d cycles",
             name, case_beats, gap_shortest, gap_longest, search_count, case_reports, stream_ignored, case_config,
             sweep_cycles);
    for (int k = 0; k < search_count; k++)
      $display("  search %0d: strobe at beat %0d, %0d segments, busy to %0d cycles after beat 0, %0d reports",
               k, search_beat[k], search_segments[k], search_busy_end[k], search_report_count[k]);
  endtask

  // Watchdog, sized from each stream from the time it starts
  realtime watchdog_end_ns = 0.0;

  function automatic void arm_watchdog();
    watchdog_end_ns = $realtime + (real'(beat_time(case_beats)) + 300000.0) * 2.0 * core_half_ns;
  endfunction

  initial begin
    wait (watchdog_end_ns > 0.0);
    while ($realtime < watchdog_end_ns)
      #(watchdog_end_ns - $realtime);
    fail("watchdog expired");
    finish_run();
  end

  // Sample stream
  longint unsigned stream_edge0 = 0;
  int beats_sent = 0;
  bit stream_done = 1'b0;
  int strobe_beat = -1;
  int negate_from = -1;
  logic [31:0] idle_noise = 32'h1234_5678;

  // Power states
  // A search runs from the edge after the one that accepts its starting strobe to the end of its busy
  // window. Outside every search, only the stream and the register ring may clock gated registers or
  // enable an SRAM.
  localparam int STORE_ACCESSES_PER_SEGMENT = 256;
  localparam int BUFFER_READS_PER_SEGMENT = 4000;
  localparam int SRAMS = 8;

  // A finished word waits at most 95 cycles for a free read slot at C = 8 with a beat every 18 cycles,
  // 106 in the late-beat stream, and 1 at C = 4.
  localparam int WRITE_SETTLE_CYCLES = 120;

  // Gates at either width: 6 in each correlator, 32 in the sample buffers, 6 store write gates, the
  // back end's 2, the queue's storage gate and 2 each in the code generator, control and sequencer
  localparam int FIXED_CLOCK_GATES = 59;

  // Each correlator adds one gate for each of its 16 / C banks of position sums.
  function automatic int clock_gates();
    return FIXED_CLOCK_GATES + 2 * (16 / int'(case_word[5]));
  endfunction

  bit power_judging = 1'b0;
  bit stream_judged = 1'b1;
  logic [25:0] stream_config = DEFAULT_CONFIG;
  int window_count = 0;
  int window_next = 0;
  int window_beat [0:MAX_SEARCHES-1];
  int window_segments [0:MAX_SEARCHES-1];
  longint unsigned window_first [0:MAX_SEARCHES-1];
  longint unsigned window_last [0:MAX_SEARCHES-1];
  longint unsigned store_reads_before [6];
  longint unsigned store_writes_before [6];
  longint unsigned buffer_reads_before [2];
  longint unsigned buffer_writes_at_reset [2];
  longint unsigned words_finished = 0;
  longint unsigned last_beat_edge = 0;
  int model_position = 0;
  bit beat_starts = 1'b0;

  // Judge only where every gate and SRAM has its monitor. The sign-off build binds none, so it
  // leaves these rules to the power check.
  task automatic start_power_checks();
    model_position = 0;
    words_finished = 0;
    window_count = 0;
    window_next = 0;
    for (int b = 0; b < 2; b++)
      buffer_writes_at_reset[b] = bearing_prach_power::buffer_writes[b];
    if (bearing_prach_power::monitors == 0) begin
      $display("power: no activity monitors in this build, so the idle and schedule rules are not judged");
      return;
    end
    if (bearing_prach_power::monitors != clock_gates() + SRAMS)
      fail($sformatf("power: %0d activity monitors, expected %0d (%0d clock gates at %0d chips per cycle and %0d SRAMs)",
                     bearing_prach_power::monitors, clock_gates() + SRAMS, clock_gates(), case_word[5], SRAMS));
    power_judging = 1'b1;
    $display("power: %0d activity monitors, judging from edge %0d", bearing_prach_power::monitors, core_edge + 1);
  endtask

  // Find the stream's searches as the searcher takes its strobes under the configuration in force
  function automatic void plan_windows();
    int busy_until;
    window_count = 0;
    window_next = 0;
    if (!stream_judged) begin
      power_judging = 1'b0;
      $display("power: not judged from this stream on");
      return;
    end
    busy_until = -1;
    for (int i = 0; i < case_beats && window_count < MAX_SEARCHES; i++)
      if (stream_beat(i)[16] && beat_time(i) > busy_until && stream_config[25]) begin
        window_beat[window_count] = i;
        window_segments[window_count] = segments_of(stream_config);
        busy_until = busy_end_time(i, window_segments[window_count]);
        window_first[window_count] = beat_edge(i) + 1;
        window_last[window_count] = stream_edge0 + longint'(busy_until);
        window_count++;
      end
    $display("power: %0d searches in the stream, idle outside them", window_count);
  endfunction

  function automatic bit starts_search(int beat);
    for (int k = 0; k < window_count; k++)
      if (window_beat[k] == beat)
        return 1'b1;
    return 1'b0;
  endfunction

  // Follow the buffers' write position: a starting strobe's sample is lane 0 of phase 0, and the
  // samples at positions 14 and 15 of every 16 finish a word of each phase.
  function automatic void note_beat();
    if (beat_starts)
      model_position = 0;
    if (model_position % 16 >= 14)
      words_finished++;
    model_position = (model_position + 1) % 2048;
    beat_starts = 1'b0;
    last_beat_edge = core_edge + 1;
  endfunction

  // Judge each search's SRAM accesses against the schedule
  function automatic void close_window(int k);
    int segments;
    segments = window_segments[k];
    for (int ram = 0; ram < 6; ram++) begin
      longint unsigned reads;
      longint unsigned writes;
      reads = bearing_prach_power::store_reads[ram] - store_reads_before[ram];
      writes = bearing_prach_power::store_writes[ram] - store_writes_before[ram];
      if (reads != STORE_ACCESSES_PER_SEGMENT * (segments - 1) || writes != STORE_ACCESSES_PER_SEGMENT * segments)
        fail($sformatf("power: search at beat %0d read store SRAM %0d %0d times and wrote it %0d times, expected %0d and %0d",
                       window_beat[k], ram, reads, writes, STORE_ACCESSES_PER_SEGMENT * (segments - 1),
                       STORE_ACCESSES_PER_SEGMENT * segments));
    end
    for (int b = 0; b < 2; b++) begin
      longint unsigned reads;
      reads = bearing_prach_power::buffer_reads[b] - buffer_reads_before[b];
      if (reads != BUFFER_READS_PER_SEGMENT * segments)
        fail($sformatf("power: search at beat %0d read sample buffer SRAM %0d %0d times, expected %0d",
                       window_beat[k], b, reads, BUFFER_READS_PER_SEGMENT * segments));
    end
    $display("power: search at beat %0d of %0d segments ended at edge %0d with its SRAM accesses as scheduled",
             window_beat[k], segments, window_last[k]);
  endfunction

  function automatic void open_window();
    for (int ram = 0; ram < 6; ram++) begin
      store_reads_before[ram] = bearing_prach_power::store_reads[ram];
      store_writes_before[ram] = bearing_prach_power::store_writes[ram];
    end
    for (int b = 0; b < 2; b++)
      buffer_reads_before[b] = bearing_prach_power::buffer_reads[b];
  endfunction

  // Every finished word is written once, so the count matches once the last one has left the queue
  task automatic check_buffer_writes();
    if (!power_judging)
      return;
    while (core_edge < last_beat_edge + WRITE_SETTLE_CYCLES)
      @(negedge clk_core);
    if (window_next < window_count)
      fail($sformatf("power: the run ends inside the search at beat %0d, whose accesses are not judged",
                     window_beat[window_next]));
    for (int b = 0; b < 2; b++) begin
      longint unsigned writes;
      writes = bearing_prach_power::buffer_writes[b] - buffer_writes_at_reset[b];
      if (writes != words_finished)
        fail($sformatf("power: sample buffer SRAM %0d took %0d writes since the reset, %0d words were finished",
                       b, writes, words_finished));
      else
        $display("power: sample buffer SRAM %0d took one write for each of %0d finished words", b, words_finished);
    end
  endtask

  // Set the state of the coming edge, and report what the monitors saw at the last one
  always @(negedge clk_core) begin
    longint unsigned coming;
    coming = core_edge + 1;
    while (window_next < window_count && window_last[window_next] < coming) begin
      if (power_judging)
        close_window(window_next);
      window_next++;
    end
    if (window_next < window_count && window_first[window_next] == coming)
      open_window();
    bearing_prach_power::judging = power_judging;
    bearing_prach_power::idle = !test_mode && !(window_next < window_count && window_first[window_next] <= coming);
    while (bearing_prach_power::violations.size() > 0)
      fail(bearing_prach_power::violations.pop_front());
  end

  // Edge at which a beat of the stream is sent
  function automatic longint unsigned beat_edge(int beat);
    return stream_edge0 + longint'(beat_time(beat));
  endfunction

  function automatic longint unsigned busy_end_edge(int search);
    return stream_edge0 + longint'(search_busy_end[search]);
  endfunction

  // First beat of the stream sent after the given edge
  function automatic int first_beat_after(longint unsigned edge_number);
    int beat;
    beat = 0;
    while (beat_edge(beat) <= edge_number)
      beat++;
    return beat;
  endfunction

  // Drive junk between beats, which the design must not read.
  task automatic idle_inputs();
    idle_noise = idle_noise ^ (idle_noise << 13);
    idle_noise = idle_noise ^ (idle_noise >> 17);
    idle_noise = idle_noise ^ (idle_noise << 5);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = idle_noise[15:0];
    s_axis_tuser = idle_noise[20:16];
  endtask

  function automatic logic [3:0] negated(logic [3:0] value);
    return value == 4'h8 ? 4'h7 : -value;
  endfunction

  task automatic send_beat(logic [20:0] beat);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat[15:0];
    s_axis_tuser = beat[20:16];
    note_beat();
    @(negedge clk_core);
    idle_inputs();
  endtask

  // Negate both phases of every odd chip after negate_from
  function automatic logic [20:0] stream_beat(int i);
    logic [20:0] beat;
    beat = stim[i][20:0];
    if (i == strobe_beat)
      beat[16] = 1'b1;
    if (negate_from >= 0 && i >= negate_from && ((i - negate_from) / 2) % 2 == 1)
      beat[15:0] = {negated(beat[15:12]), negated(beat[11:8]), negated(beat[7:4]), negated(beat[3:0])};
    return beat;
  endfunction

  task automatic send_stream();
    $display("stream %s: beat 0 at edge %0d", case_name, stream_edge0);
    for (int i = 0; i < case_beats; i++) begin
      core_negedge_after(beat_edge(i) - 1);
      beat_starts = starts_search(i);
      send_beat(stream_beat(i));
      beats_sent = i + 1;
      if (beats_sent % 2048 == 0)
        $display("stream %s: %0d of %0d beats", case_name, beats_sent, case_beats);
    end
    $display("stream %s: all %0d beats sent", case_name, case_beats);
    stream_done = 1'b1;
  endtask

  task automatic start_stream();
    stream_done = 1'b0;
    stream_edge0 = core_edge + 24;
    plan_windows();
    fork
      send_stream();
    join_none
  endtask

  task automatic wait_edge(longint unsigned edge_number);
    while (core_edge < edge_number)
      @(negedge clk_core);
  endtask

  task automatic wait_beat(int beat);
    wait_edge(beat_edge(beat));
  endtask

  // Search arithmetic of the specification, for streams that have no case file
  bit code_bit [0:4095];
  int cell_value [0:127][0:15][0:2];
  logic [47:0] computed [$];
  int computed_total;

  // Run the code's two sequences, x started from the code number and y from all ones
  function automatic void compute_code(logic [12:0] number, int chips);
    logic [24:0] x;
    logic [24:0] y;
    x = {1'b1, 11'd0, number};
    y = '1;
    for (int k = 0; k < chips; k++) begin
      code_bit[k] = x[0] ^ y[0];
      x = {x[0] ^ x[3], x[24:1]};
      y = {y[0] ^ y[1] ^ y[2] ^ y[3], y[24:1]};
    end
  endfunction

  function automatic int nibble_value(logic [3:0] nibble);
    return int'($signed(nibble));
  endfunction

  // Add the energies of one antenna, delay and segment into the cells
  function automatic void compute_segment(int start, int antenna, int delay, int segment);
    int sum_i [0:1][0:15];
    int sum_q [0:1][0:15];
    for (int h = 0; h < 2; h++)
      for (int p = 0; p < 16; p++) begin
        sum_i[h][p] = 0;
        sum_q[h][p] = 0;
      end

    // Descramble and sum by position
    for (int c = 0; c < 256; c++) begin
      logic [20:0] beat;
      int k;
      int u;
      int v;
      int y_i;
      int y_q;
      k = 256 * segment + c;
      beat = stream_beat(start + 2 * k + delay);
      u = nibble_value(beat[8 * antenna +: 4]) + nibble_value(beat[8 * antenna + 4 +: 4]);
      v = nibble_value(beat[8 * antenna + 4 +: 4]) - nibble_value(beat[8 * antenna +: 4]);
      case (k % 4)
        0: begin y_i = u; y_q = v; end
        1: begin y_i = v; y_q = -u; end
        2: begin y_i = -u; y_q = -v; end
        default: begin y_i = -v; y_q = u; end
      endcase
      if (code_bit[k]) begin
        y_i = -y_i;
        y_q = -y_q;
      end
      sum_i[c / 128][k % 16] += y_i;
      sum_q[c / 128][k % 16] += y_q;
    end

    // Transform, combine the halves at three bins and scale
    for (int s = 0; s < 16; s++) begin
      int a_i;
      int a_q;
      int b_i;
      int b_q;
      int bin_i [0:2];
      int bin_q [0:2];
      a_i = 0;
      a_q = 0;
      b_i = 0;
      b_q = 0;
      for (int p = 0; p < 16; p++) begin
        int sign;
        sign = ($countones(s & p) % 2 == 1) ? -1 : 1;
        a_i += sign * sum_i[0][p];
        a_q += sign * sum_q[0][p];
        b_i += sign * sum_i[1][p];
        b_q += sign * sum_q[1][p];
      end
      bin_i[0] = a_i + b_i;
      bin_q[0] = a_q + b_q;
      bin_i[1] = a_i + b_q;
      bin_q[1] = a_q - b_i;
      bin_i[2] = a_i - b_q;
      bin_q[2] = a_q + b_i;
      for (int b = 0; b < 3; b++) begin
        int energy;
        energy = (bin_i[b] * bin_i[b] + bin_q[b] * bin_q[b]) >>> 10;
        if (energy > 2047)
          energy = 2047;
        cell_value[delay][s][b] += energy;
        if (cell_value[delay][s][b] > 65535)
          cell_value[delay][s][b] = 65535;
      end
    end
  endfunction

  // Find the peaks in sweep order and queue the reports that a search started at this beat gives
  function automatic void compute_search(int start, logic [25:0] configuration);
    int segments;
    int peak [0:15];
    int peak_delay [0:15];
    int peak_bin [0:15];
    int noise;
    int threshold;
    logic [3:0] slot;
    segments = segments_of(configuration);
    slot = stream_beat(start)[20:17];
    compute_code(configuration[24:12], 256 * segments);
    for (int d = 0; d < 128; d++)
      for (int s = 0; s < 16; s++)
        for (int b = 0; b < 3; b++)
          cell_value[d][s][b] = 0;
    for (int segment = 0; segment < segments; segment++)
      for (int antenna = 0; antenna < 2; antenna++)
        for (int d = 0; d < 128; d++)
          compute_segment(start, antenna, d, segment);

    computed_total = 0;
    for (int s = 0; s < 16; s++) begin
      peak[s] = 0;
      peak_delay[s] = 0;
      peak_bin[s] = 0;
    end
    for (int order = 0; order < 128; order++) begin
      int d;
      d = order < 64 ? 2 * order : 2 * (order - 64) + 1;
      for (int b = 0; b < 3; b++)
        for (int s = 0; s < 16; s++) begin
          computed_total += cell_value[d][s][b];
          if (cell_value[d][s][b] > peak[s]) begin
            peak[s] = cell_value[d][s][b];
            peak_delay[s] = d;
            peak_bin[s] = b;
          end
        end
    end
    noise = computed_total / 6144;
    if (noise > 32767)
      noise = 32767;
    threshold = int'(configuration[7:0]) * noise / 16;
    computed.delete();
    for (int s = 0; s < 16; s++)
      if (peak[s] > threshold)
        computed.push_back({slot, 4'(s), 2'(peak_bin[s]), 7'(peak_delay[s]), 16'(peak[s]), 15'(noise)});
    $display("computed search at beat %0d: total %0d, noise %0d, threshold %0d, %0d reports",
             start, computed_total, noise, threshold, computed.size());
  endfunction

  // Report scoreboard
  int wanted [$];
  int received = 0;
  int ready_policy = READY_HIGH;
  int ready_allowed = 0;
  bit check_report_deadline = 1'b1;
  int latency_max = -1;
  logic [15:0] ready_lfsr = 16'hACE1;

  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [47:0] last_data = '0;
  bit head_shown = 1'b0;
  longint unsigned head_edge = 0;

  function automatic string report_text(logic [47:0] data);
    return $sformatf("slot %0d signature %0d bin %0d delay %0d peak %0d noise %0d",
                     data[47:44], data[43:40], data[39:38], data[37:31], data[30:15], data[14:0]);
  endfunction

  // Expect the reports of one search, less the signatures that its strobe sampled as excluded
  function automatic void want_search(int search, logic [15:0] excluded = 16'h0000);
    for (int i = 0; i < search_report_count[search]; i++)
      if (!excluded[expected[search_first_report[search] + i][43:40]])
        wanted.push_back(search_first_report[search] + i);
  endfunction

  function automatic void want_all();
    for (int i = 0; i < case_reports; i++)
      wanted.push_back(i);
  endfunction

  bit collect_reports = 1'b0;
  int collect_end = -1;
  logic [47:0] collected [$];
  logic [47:0] arrived [$];
  longint unsigned arrived_edge [$];
  longint unsigned taken_edge [$];

  function automatic void take_report(logic [47:0] data, longint unsigned first_edge);
    int index;
    int search;
    int end_beat;
    longint unsigned sweep_edge;
    longint unsigned deadline_edge;
    if (collect_reports) begin
      collected.push_back(data);
      $display("report %0d taken without a model value: %s", collected.size(), report_text(data));
      if (collect_end >= 0 && first_edge > stream_edge0 + longint'(collect_end))
        fail($sformatf("report %0d is valid at edge %0d, after its search's busy window (edge %0d)", collected.size(),
                       first_edge, stream_edge0 + longint'(collect_end)));
      return;
    end
    arrived.push_back(data);
    arrived_edge.push_back(first_edge);
    taken_edge.push_back(core_edge + 1);
    if (received >= wanted.size()) begin
      fail($sformatf("unexpected report: %s", report_text(data)));
      received++;
      return;
    end
    index = wanted[received];
    search = int'(expected[index][79:64]);
    end_beat = int'(expected[index][63:48]);
    received++;
    if (data != expected[index][47:0]) begin
      fail($sformatf("report %0d of %0d (search %0d) is %012h: %s", received, wanted.size(), search, data, report_text(data)));
      $display("  expected %012h: %s", expected[index][47:0], report_text(expected[index][47:0]));
      return;
    end

    // Check the search's window
    sweep_edge = beat_edge(sweep_start_beat(search_beat[search], search_segments[search] - 1));
    deadline_edge = busy_end_edge(search);
    if (first_edge <= sweep_edge + longint'(sweep_cycles))
      fail($sformatf("report %0d is valid at edge %0d, before search %0d's last sweep can end (edge %0d)",
                     received, first_edge, search, sweep_edge + longint'(sweep_cycles)));
    if (check_report_deadline && first_edge > deadline_edge)
      fail($sformatf("report %0d is valid at edge %0d, after search %0d's busy window (edge %0d)",
                     received, first_edge, search, deadline_edge));

    // Latency from the preamble's end beat
    if (check_report_deadline && end_beat != 65535) begin
      int latency;
      latency = int'(first_edge - beat_edge(end_beat));
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("report %0d comes %0d cycles after its preamble, over %0d", received, latency, LATENCY_LIMIT));
      $display("report %0d of %0d ok (search %0d): %s, %0d cycles after beat %0d",
               received, wanted.size(), search, report_text(data), latency, end_beat);
    end else begin
      $display("report %0d of %0d ok (search %0d): %s", received, wanted.size(), search, report_text(data));
    end
  endfunction

  // East port: drive report_ready and check the valid and ready rules
  always @(negedge clk_core) begin
    logic ready_next;
    bit in_reset;

    // Test mode bypasses the synchronizer, so the pin itself holds the reset.
    in_reset = test_mode ? !rst_core_n : !core_sync2;
    if (in_reset)
      core_judging = 1'b1;
    if (core_judging) begin
      if (in_reset) begin
        if (report_valid !== 1'b0)
          fail("report_valid is high while the core is in reset");
      end else begin
        if ($isunknown(report_valid) || (report_valid && $isunknown(report_data)))
          fail("report_valid or report_data is unknown");
        if (last_valid && !last_ready) begin
          if (!report_valid)
            fail("report_valid fell without a transfer");
          else if (report_data != last_data)
            fail($sformatf("report_data changed from %012h to %012h while waiting for report_ready", last_data, report_data));
        end
      end
    end

    // Note the first edge at which each report is valid
    if (!core_judging || in_reset || !report_valid)
      head_shown = 1'b0;
    else if (!head_shown) begin
      head_shown = 1'b1;
      head_edge = core_edge + 1;
    end

    // Choose report_ready for the next edge
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_policy)
      READY_LOW: ready_next = received < ready_allowed;
      READY_RANDOM: ready_next = |ready_lfsr[1:0];
      default: ready_next = 1'b1;
    endcase
    report_ready = ready_next;

    last_valid = core_judging && !in_reset && report_valid;
    last_ready = ready_next;
    last_data = report_data;
    if (last_valid && ready_next) begin
      take_report(report_data, head_edge);
      head_shown = 1'b0;
    end
  end

  // North port: ring_so stays cleared while the ring is in reset
  always @(negedge clk_ring) begin
    if (!ring_sync2)
      ring_judging = 1'b1;
    if (ring_judging) begin
      if (!ring_sync2 && ring_so !== 1'b0)
        fail("ring_so is not 0 while the ring is in reset");
      if (ring_sync2 && $isunknown(ring_so))
        fail("ring_so is unknown");
    end
  end

  // Register ring
  int ring_updates = 0;
  int acknowledged = 0;

  // Status page and exclusions in force in the core
  bit page_in_force = 1'b0;
  logic [15:0] exclusions_in_force = '0;

  // A good frame sets both, a refused frame leaves them
  function automatic void note_frame(logic [63:0] frame);
    if (frame[7:0] != CHECK_FIELD)
      return;
    page_in_force = frame[50];
    exclusions_in_force = frame[49:34];
  endfunction

  function automatic void note_core_reset();
    page_in_force = 1'b0;
    exclusions_in_force = '0;
  endfunction

  // Shift bits in, LSB first, and return the bits seen at ring_so before each shift.
  task automatic ring_shift(input logic [65:0] bits, input int count, input bit at_negedge, output logic [63:0] seen);
    seen = '0;
    for (int i = 0; i < count; i++) begin
      if (!(at_negedge && i == 0))
        @(negedge clk_ring);
      if (i < 64)
        seen[i] = ring_so;
      ring_update = 1'b0;
      ring_si = bits[i];
    end
  endtask

  // Raise ring_update for eight edges and leave it high, so the ring holds the returned status.
  task automatic ring_raise_update();
    @(negedge clk_ring);
    ring_update = 1'b1;
    repeat (8) @(negedge clk_ring);
    ring_updates++;
    acknowledged++;
  endtask

  task automatic config_write(logic [63:0] frame);
    logic [63:0] seen;
    ring_shift({2'b00, frame}, 64, 1'b0, seen);
    ring_raise_update();
    note_frame(frame);
  endtask

  task automatic status_read(input logic [63:0] next_frame, output logic [63:0] status);
    ring_shift({2'b00, next_frame}, 64, 1'b0, status);
  endtask

  // Write a frame whose update edge falls at the given time, by stretching one low phase of clk_ring.
  task automatic config_write_at(logic [63:0] frame, realtime update_time);
    realtime first_shift;
    realtime fall;
    logic [63:0] seen;
    first_shift = update_time - 64 * RING_PERIOD_NS;
    forever begin
      @(negedge clk_ring);
      fall = $realtime;
      if (first_shift - fall - RING_PERIOD_NS / 2.0 < RING_PERIOD_NS)
        break;
    end
    if (first_shift < fall + RING_PERIOD_NS / 2.0)
      fail("too late to align the ring update");
    ring_stretch_ns = first_shift - fall - RING_PERIOD_NS / 2.0;
    ring_shift({2'b00, frame}, 64, 1'b1, seen);
    ring_raise_update();
    note_frame(frame);
  endtask

  // Status frame on the page in force
  // Page 1 shows the exclusions in bits 49:34, and of the counters only bits 6:5 of the searches completed and
  // bits 2:0 of the longest sweep.
  task automatic check_status(string label, logic [63:0] status, logic [25:0] configuration, int busy, int longest,
                              int completed, int ignored, int dropped, int bad);
    if (page_in_force)
      $display("status %s: %016h page 1 (configuration %07h, busy %0d, exclusions %04h, longest sweep bits 2:0 %0d, searches bits 6:5 %0d, ignored %0d, dropped %0d, bad frames %0d)",
               label, status, status[29:4], status[30], status[49:34], status[33:31], status[51:50], status[55:52],
               status[59:56], status[63:60]);
    else
      $display("status %s: %016h (configuration %07h, busy %0d, longest sweep %0d, searches %0d, ignored %0d, dropped %0d, bad frames %0d)",
               label, status, status[29:4], status[30], status[44:31], status[51:45], status[55:52], status[59:56],
               status[63:60]);
    if ($isunknown(status))
      fail($sformatf("status %s has unknown bits", label));
    if (status[3:0] != 4'h5)
      fail($sformatf("status %s: marker %0h, expected 5", label, status[3:0]));
    if (status[29:4] != configuration)
      fail($sformatf("status %s: configuration %07h, expected %07h", label, status[29:4], configuration));
    if (busy >= 0 && int'(status[30]) != busy)
      fail($sformatf("status %s: busy %0d, expected %0d", label, status[30], busy));
    if (page_in_force) begin
      if (status[49:34] != exclusions_in_force)
        fail($sformatf("status %s: page 1 shows exclusions %04h, expected %04h", label, status[49:34],
                       exclusions_in_force));
      if (longest >= 0 && status[33:31] != 3'(longest))
        fail($sformatf("status %s: longest sweep bits 2:0 are %0d on page 1, expected %0d", label, status[33:31],
                       longest % 8));
      if (completed >= 0 && status[51:50] != 2'((completed % 128) / 32))
        fail($sformatf("status %s: searches completed bits 6:5 are %0d on page 1, expected %0d", label, status[51:50],
                       (completed % 128) / 32));
    end else begin
      if (longest >= 0 && int'(status[44:31]) != longest)
        fail($sformatf("status %s: longest sweep %0d, expected %0d", label, status[44:31], longest));
      if (completed >= 0 && int'(status[51:45]) != completed % 128)
        fail($sformatf("status %s: %0d searches completed, expected %0d", label, status[51:45], completed % 128));
    end
    if (ignored >= 0 && int'(status[55:52]) != (ignored > 15 ? 15 : ignored))
      fail($sformatf("status %s: %0d strobes ignored, expected %0d", label, status[55:52], ignored));
    if (dropped >= 0 && int'(status[59:56]) != (dropped > 15 ? 15 : dropped))
      fail($sformatf("status %s: %0d reports dropped, expected %0d", label, status[59:56], dropped));
    if (bad >= 0 && int'(status[63:60]) != (bad > 15 ? 15 : bad))
      fail($sformatf("status %s: %0d bad frames, expected %0d", label, status[63:60], bad));
  endtask

  // Write a configuration and read back the status that its update returned.
  task automatic configure(string label, logic [25:0] configuration, int busy, int longest, int completed,
                           int ignored, int dropped, int bad);
    logic [63:0] status;
    config_write(config_frame(configuration));
    stream_config = configuration;
    status_read(config_frame(configuration), status);
    check_status(label, status, configuration, busy, longest, completed, ignored, dropped, bad);
  endtask

  // Resets
  task automatic power_on_reset();
    acknowledged = 0;
    power_judging = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    note_core_reset();
    repeat (4) @(negedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    if (!core_sync2 || !ring_sync2)
      fail("the reset did not end");
    $display("reset: both domains out of reset at core edge %0d, ring edge %0d", core_edge, ring_edge);
    start_power_checks();
  endtask

  task automatic start_run(string name, int policy);
    load_case(name);
    arm_watchdog();
    ready_policy = policy;
    power_on_reset();
  endtask

  task automatic wait_reports(int cycles);
    for (int i = 0; i < cycles && received < wanted.size(); i++)
      @(negedge clk_core);
  endtask

  task automatic wait_reports_count(int count, int cycles);
    for (int i = 0; i < cycles && received < count; i++)
      @(negedge clk_core);
  endtask

  task automatic check_all_received(string label);
    if (received != wanted.size())
      fail($sformatf("%s: %0d of %0d expected reports arrived", label, received, wanted.size()));
    else
      $display("%s: all %0d expected reports arrived", label, wanted.size());
  endtask

  // Status after the stream, read with a fresh update of the same configuration
  task automatic final_status(string label, logic [25:0] configuration, int completed, int ignored, int dropped,
                              int bad, output logic [63:0] status);
    config_write(config_frame(configuration));
    stream_config = configuration;
    status_read(config_frame(configuration), status);
    check_status(label, status, configuration, 0, sweep_cycles, completed, ignored, dropped, bad);
  endtask

  // One case with report_ready under the given policy
  task automatic run_case(string name, int policy, bit segment_figure, bit latency_figure);
    logic [63:0] status;
    start_run(name, policy);
    want_all();
    configure("before the stream", case_config, 0, 0, 0, 0, 0, 0);
    start_stream();
    wait (stream_done);
    wait_reports(2000);
    check_all_received(name);
    final_status("after the stream", case_config, search_count, stream_ignored, 0, 0, status);
    if (segment_figure) begin
      if (page_in_force)
        fail("the status is on page 1, where the longest sweep is not whole, so no segment figure is printed");
      else
        $display("FIGURE segment_cycles %0d", status[44:31]);
    end
    if (latency_figure) begin
      if (latency_max < 0)
        fail("no report carries a preamble end beat, so no latency was measured");
      else
        $display("FIGURE report_latency_cycles %0d", latency_max);
    end
  endtask

  // Check that reports taken without a model value come in signature order with one slot and noise.
  function automatic void check_collected(string label, logic [3:0] slot);
    for (int i = 0; i < collected.size(); i++) begin
      if (i > 0 && collected[i][43:40] <= collected[i - 1][43:40])
        fail($sformatf("%s: report %0d is not in signature order", label, i + 1));
      if (collected[i][47:44] != slot)
        fail($sformatf("%s: report %0d has slot %0d, expected %0d", label, i + 1, collected[i][47:44], slot));
      if (collected[i][14:0] != collected[0][14:0])
        fail($sformatf("%s: report %0d has noise %0d, report 1 has %0d", label, i + 1, collected[i][14:0],
                       collected[0][14:0]));
    end
  endfunction

  // The strongest preamble at the front end's set level, in bin 1 and then in bin 2, must keep its own
  // delay and bin, with a peak near half the saturated sum.
  task automatic run_set_level();
    int saturated;
    int wanted_signature [0:1];
    int wanted_delay [0:1];
    int wanted_bin [0:1];
    run_case("set_level", READY_HIGH, 1'b0, 1'b0);
    if (search_count != 2)
      fail("set_level: the case must start two searches");
    saturated = 2 * search_segments[0] * 2047;
    wanted_signature = '{5, 10};
    wanted_delay = '{20, 21};
    wanted_bin = '{1, 2};
    for (int k = 0; k < 2; k++) begin
      logic [3:0] slot;
      bit found;
      slot = expected[search_first_report[k]][47:44];
      found = 1'b0;
      foreach (arrived[i])
        if (arrived[i][47:44] == slot && int'(arrived[i][43:40]) == wanted_signature[k]) begin
          found = 1'b1;
          if (arrived[i][39:38] != 2'(wanted_bin[k]) || arrived[i][37:31] != 7'(wanted_delay[k]))
            fail($sformatf("set_level: search %0d reports %s, expected delay %0d and bin %0d", k,
                           report_text(arrived[i]), wanted_delay[k], wanted_bin[k]));
          else if (4 * int'(arrived[i][30:15]) > 3 * saturated)
            fail($sformatf("set_level: search %0d reports a peak of %0d, over three quarters of the saturated %0d",
                           k, arrived[i][30:15], saturated));
          else
            $display("set_level: signature %0d at delay %0d, bin %0d, peak %0d of a saturated %0d",
                     wanted_signature[k], wanted_delay[k], wanted_bin[k], arrived[i][30:15], saturated);
        end
      if (!found)
        fail($sformatf("set_level: search %0d has no report of signature %0d", k, wanted_signature[k]));
    end
  endtask

  // Compare the reports taken without a case file with those computed for their stream
  function automatic void check_computed(string label);
    if (collected.size() != computed.size())
      fail($sformatf("%s: %0d reports arrived, %0d computed", label, collected.size(), computed.size()));
    for (int i = 0; i < collected.size() && i < computed.size(); i++)
      if (collected[i] != computed[i]) begin
        fail($sformatf("%s: report %0d is %012h: %s", label, i + 1, collected[i], report_text(collected[i])));
        $display("  computed %012h: %s", computed[i], report_text(computed[i]));
      end
    for (int i = collected.size(); i < computed.size(); i++)
      $display("  missing %012h: %s", computed[i], report_text(computed[i]));
    if (collected.size() == computed.size())
      $display("%s: all %0d computed reports arrived", label, computed.size());
  endfunction

  // The saturation case, then its stream again with every odd chip negated. The dominant preamble
  // (signature 7 at the odd delay 41, clipped) then carries signature 6 on its on-time samples and
  // saturates it at delays 40 to 42 in every bin. The case files have no value for that stream, so
  // its reports are computed.
  task automatic run_saturation();
    logic [63:0] status;
    int saturated;
    bit found;
    run_case("saturation", READY_HIGH, 1'b0, 1'b0);
    if (search_count != 1)
      fail("saturation: the case must start one search");
    saturated = 2 * search_segments[0] * 2047;

    // Check the computation on the plain stream against the case file
    compute_search(search_beat[0], case_config);
    if (computed.size() != search_report_count[0])
      fail($sformatf("saturation: %0d reports computed for the case, its file has %0d", computed.size(),
                     search_report_count[0]));
    foreach (computed[i])
      if (i < search_report_count[0] && computed[i] != expected[search_first_report[0] + i][47:0])
        fail($sformatf("saturation: computed report %0d is %s, the case file has %s", i + 1, report_text(computed[i]),
                       report_text(expected[search_first_report[0] + i][47:0])));

    // Check that the negated stream saturates signature 6 first at delay 40 to 42, bin 0
    $display("saturation: the stream again with odd chips negated");
    negate_from = search_beat[0];
    compute_search(search_beat[0], case_config);
    found = 1'b0;
    foreach (computed[i])
      if (computed[i][43:40] == 4'd6) begin
        found = 1'b1;
        if (computed[i][30:15] != saturated || computed[i][39:38] != 2'd0
            || computed[i][37:31] < 7'd40 || computed[i][37:31] > 7'd42)
          fail($sformatf("saturation: signature 6 of the negated stream computes as %s, expected bin 0, delay 40 to 42 and peak %0d",
                         report_text(computed[i]), saturated));
      end
    if (!found)
      fail("saturation: the negated stream computes no report of signature 6");

    collect_reports = 1'b1;
    collect_end = search_busy_end[0];
    start_stream();
    wait (stream_done);
    core_cycles(200);
    check_computed("saturation");
    final_status("after the negated stream", case_config, 2, 0, 0, 0, status);
  endtask

  // Plant chips first to first + count - 1 of a signature at a delay on one antenna. Chip k lies on
  // sample 2 k + d as (1 + j) j^k times the amplitude and its code and signature values.
  function automatic void plant_burst(int antenna, int signature, int first, int count, int delay, int amplitude);
    for (int k = first; k < first + count; k++) begin
      int value;
      logic [3:0] plus;
      logic [3:0] minus;
      value = amplitude;
      if (code_bit[k])
        value = -value;
      if ($countones(signature & (k % 16)) % 2 == 1)
        value = -value;
      plus = 4'(value);
      minus = 4'(-value);
      case (k % 4)
        0: stim[2 * k + delay][8 * antenna +: 8] = {plus, plus};
        1: stim[2 * k + delay][8 * antenna +: 8] = {plus, minus};
        2: stim[2 * k + delay][8 * antenna +: 8] = {minus, minus};
        default: stim[2 * k + delay][8 * antenna +: 8] = {minus, plus};
      endcase
    end
  endfunction

  // The noise case, then bursts of eight chips at amplitude 2 with K at 0. A full burst on one antenna
  // gives an energy of exactly 1 at its own delay (a bin magnitude of 32), and stray alignments of the
  // code give 1 elsewhere, so every cell holds 0, 1 or 2. With the threshold at 0 every signature with a
  // nonzero cell is reported, so a peak comparison that is off by one adds or loses reports, and one
  // that takes ties moves them off bin 0.
  task automatic run_noise();
    localparam logic [3:0] BURST_SLOT = 4'd6;
    logic [63:0] status;
    logic [25:0] open_config;
    int peaks [0:2];
    run_case("noise", READY_RANDOM, 1'b0, 1'b0);
    if (search_count != 1)
      fail("noise: the case must start one search");

    // Signature 13 on both antennas at delay 20, and signature 3 in positions 8 to 15 on antenna 0 at delay 40
    open_config = case_config;
    open_config[7:0] = 8'h00;
    case_beats = 1300;
    for (int i = 0; i < case_beats; i++)
      stim[i] = '0;
    stim[0][20:16] = {BURST_SLOT, 1'b1};
    compute_code(open_config[24:12], 16);
    plant_burst(0, 13, 0, 8, 20, 2);
    plant_burst(1, 13, 0, 8, 20, 2);
    plant_burst(0, 3, 8, 8, 40, 2);
    compute_search(0, open_config);

    // Check that the bursts give peaks of 1 and 2 and nothing larger
    peaks = '{0, 0, 0};
    foreach (computed[i])
      peaks[computed[i][30:15] > 2 ? 0 : int'(computed[i][30:15])]++;
    if (peaks[0] != 0 || peaks[1] == 0 || peaks[2] == 0 || computed.size() == 16)
      fail($sformatf("noise: the bursts compute %0d reports of peak 1, %0d of peak 2 and %0d others out of %0d",
                     peaks[1], peaks[2], peaks[0], computed.size()));
    $display("noise: bursts computed to give %0d reports of peak 1 and %0d of peak 2", peaks[1], peaks[2]);

    configure("before the bursts", open_config, 0, sweep_cycles, 1, 0, 0, 0);
    collect_reports = 1'b1;
    collect_end = busy_end_time(0, segments_of(open_config));
    start_stream();
    wait (stream_done);
    wait_edge(stream_edge0 + longint'(collect_end) + 4 * BEAT_CYCLES);
    check_collected("noise", BURST_SLOT);
    check_computed("noise");
    final_status("after the bursts", open_config, 2, 0, 0, 0, status);
  endtask

  // Read the status after each search of the stream. The searches of an earlier stream since the reset
  // add to the completed and ignored counts.
  task automatic follow_searches(string label, int completed_before, int ignored_before);
    logic [63:0] status;
    for (int k = 0; k < search_count; k++) begin
      int busy;
      wait_edge(busy_end_edge(k) + 4 * BEAT_CYCLES);
      config_write(config_frame(case_config));
      busy = (k + 1 < search_count && core_edge >= beat_edge(search_beat[k + 1])) ? -1 : 0;
      status_read(config_frame(case_config), status);
      check_status($sformatf("%safter search %0d", label, k), status, case_config, busy, sweep_cycles,
                   completed_before + k + 1, ignored_before + stream_ignored, 0, 0);
    end
  endtask

  // Searches started at every beat position of a buffer word, each followed by a status read
  task automatic run_beat_positions();
    bit [15:0] positions;
    int anchor;
    start_run("beat_positions", READY_HIGH);
    want_all();

    // Check that the strobes cover all sixteen positions
    positions = '0;
    anchor = 0;
    for (int k = 0; k < search_count; k++) begin
      positions[(search_beat[k] - anchor) % 16] = 1'b1;
      anchor = search_beat[k];
    end
    if (search_count != 16 || positions != 16'hFFFF)
      fail($sformatf("beat_positions: the starting strobes cover positions %04h, not all sixteen", positions));

    configure("before the stream", case_config, 0, 0, 0, 0, 0, 0);
    start_stream();
    follow_searches("", 0, 0);
    wait (stream_done);
    wait_reports(2000);
    check_all_received("beat_positions");
  endtask

  // The beat_positions stream again, with beats 18 + n cycles apart and n from 0 to 30. A finished word
  // then waits longer for a free slot than at 18 cycles, but the sweeps follow the sample count, so the
  // reports and sweep lengths must not change. The stream stops at the seventh strobe to keep the run
  // within its time limit. No reset comes between the streams, so the status counts go on.
  localparam int LATE_SEARCHES = 6;

  task automatic run_late_beats();
    int searches_before;
    int ignored_before;
    searches_before = search_count;
    ignored_before = stream_ignored;
    space_beats(1'b1);
    find_searches();
    if (search_count <= LATE_SEARCHES)
      fail($sformatf("late beats: the case starts %0d searches at this spacing, and the stream is cut at the strobe of search %0d",
                     search_count, LATE_SEARCHES));
    if (errors > 0)
      abort_run();

    // Cut the stream before the next search's strobe, and check that its gaps span 18 to 48 cycles
    case_beats = search_beat[LATE_SEARCHES];
    search_count = LATE_SEARCHES;
    measure_gaps();
    if (gap_shortest != BEAT_CYCLES || gap_longest != BEAT_CYCLES + LATE_SPREAD - 1)
      fail($sformatf("late beats: the beats are %0d to %0d cycles apart, expected %0d to %0d", gap_shortest,
                     gap_longest, BEAT_CYCLES, BEAT_CYCLES + LATE_SPREAD - 1));
    if (errors > 0)
      abort_run();
    arm_watchdog();
    wanted.delete();
    received = 0;
    for (int k = 0; k < search_count; k++)
      want_search(k);

    $display("late beats: the first %0d searches again, %0d beats %0d to %0d cycles apart over %0d cycles",
             search_count, case_beats, gap_shortest, gap_longest, beat_time(case_beats - 1));
    start_stream();
    follow_searches("with late beats ", searches_before, ignored_before);
    wait (stream_done);
    wait_reports(2000);
    check_all_received("beat_positions with late beats");
  endtask

  // Pauses in the stream. The beats may come later than every 18 cycles, so the stream stops for one
  // sweep and 500 cycles after the beat that carries a chosen sample of the slot, once in each search:
  // search k pauses after sample 512 s + 637 + k % 2 of segment s = first_segment + k / 2. late_pause
  // (two segments) pauses in segment 0; late_pause_segments (three segments) in the middle and then the
  // last segment. Samples 512 s + 636 to 639 fill the last buffer word of each phase that segment s
  // reads, and the case's preambles lie at delays 112 to 127, which read it.
  localparam int PAUSE_EXTRA_CYCLES = 500;

  task automatic run_pause_case(string name, int first_segment);
    int pause_cycles;
    start_run(name, READY_HIGH);
    wanted.delete();
    received = 0;
    pause_cycles = sweep_cycles + PAUSE_EXTRA_CYCLES;
    for (int k = 0; k < search_count; k++) begin
      int segment;
      int sample;
      int beat;
      segment = first_segment + k / 2;
      sample = 512 * segment + 637 + k % 2;
      beat = search_beat[k] + sample;
      if (segment >= search_segments[k] || (k + 1 < search_count && beat >= search_beat[k + 1]))
        fail($sformatf("%s: the pause of search %0d after sample %0d falls outside the search", name, k, sample));
      for (int i = beat + 1; i < MAX_BEATS; i++)
        beat_offset[i] += pause_cycles;
      $display("%s: search %0d pauses %0d cycles after beat %0d, which carries sample %0d (segment %0d of %0d)",
               name, k, pause_cycles, beat, sample, segment, search_segments[k]);
    end
    // The busy windows follow the paused beats
    measure_gaps();
    find_searches();
    if (gap_longest != BEAT_CYCLES + pause_cycles)
      fail($sformatf("%s: the longest gap is %0d cycles, expected %0d", name, gap_longest, BEAT_CYCLES + pause_cycles));
    if (errors > 0)
      abort_run();
    arm_watchdog();
    want_all();
    configure("before the stream", case_config, 0, 0, 0, 0, 0, 0);
    start_stream();
    follow_searches("", 0, 0);
    wait (stream_done);
    wait_reports(2000);
    check_all_received(name);
  endtask

  // Report queue filled with report_ready held low. Ten reports leave between the searches, so the
  // second search drops five, below the counter's saturation at 15.
  task automatic run_queue_full();
    logic [63:0] status;
    int drained;
    int kept;
    int busy;
    start_run("queue_full", READY_LOW);
    if (search_count != 2 || search_report_count[0] != 16 || search_report_count[1] != 16)
      fail("queue_full: the case must start two searches of 16 reports each");
    if (errors > 0)
      abort_run();
    drained = 10;
    kept = 17 + drained;
    for (int i = 0; i < kept; i++)
      wanted.push_back(i);
    check_report_deadline = 1'b0;
    configure("before the stream", case_config, 0, 0, 0, 0, 0, 0);
    start_stream();

    // Hold the first search's reports in the output register and the queue
    wait_edge(busy_end_edge(0) + 4 * BEAT_CYCLES);
    if (!report_valid || report_data != expected[0][47:0])
      fail($sformatf("queue_full: with report_ready low the output shows valid %0d, %012h, expected the first report",
                     report_valid, report_data));
    config_write(config_frame(case_config));
    busy = core_edge >= beat_edge(search_beat[1]) ? -1 : 0;
    status_read(config_frame(case_config), status);
    check_status("after the first search", status, case_config, busy, sweep_cycles, 1, 0, 0, 0);

    // Let ten reports leave before the second search ends
    $display("queue_full: letting %0d reports leave", drained);
    ready_allowed = drained;
    wait_reports_count(drained, 200);
    if (received != drained)
      fail($sformatf("queue_full: %0d of %0d reports left while report_ready was raised", received, drained));
    if (core_edge >= busy_end_edge(1) - 200 * BEAT_CYCLES)
      fail("queue_full: the reports left too late for the second search");

    // The second search fills the queue and the rest is dropped
    wait (stream_done);
    core_cycles(200);
    if (!report_valid || report_data != expected[drained][47:0])
      fail($sformatf("queue_full: with the queue full the output shows valid %0d, %012h, expected report %0d",
                     report_valid, report_data, drained + 1));
    final_status("with the queue full", case_config, search_count, stream_ignored, case_reports - kept, 0, status);

    // Drain all but the last report
    $display("queue_full: letting all but the last report leave");
    ready_allowed = kept - 1;
    wait_reports_count(kept - 1, 400);
    core_cycles(20);
    if (received != kept - 1 || !report_valid || report_data != expected[kept - 1][47:0])
      fail($sformatf("queue_full: %0d reports left and the output shows valid %0d, %012h, expected %0d and the last report",
                     received, report_valid, report_data, kept - 1));

    // In test mode the pin clears the output register without waiting for a clock edge
    $display("queue_full: core reset in test mode with the last report waiting");
    @(negedge clk_core);
    test_mode = 1'b1;
    #(core_half_ns / 2.0);
    rst_core_n = 1'b0;
    note_core_reset();
    #(core_half_ns / 4.0);
    if (report_valid !== 1'b0)
      fail("queue_full: report_valid is still high after rst_core_n fell in test mode");
    void'(wanted.pop_back());
    core_cycles(4);
    rst_core_n = 1'b1;
    core_cycles(4);
    test_mode = 1'b0;
    ready_policy = READY_HIGH;
    core_cycles(200);
    check_all_received("queue_full");
    configure("after the reset in test mode", DEFAULT_CONFIG, 0, 0, 0, 0, 0, 0);
  endtask

  // Strobes while disabled, during a search and at a configuration update
  task automatic run_strobe_rules();
    logic [63:0] status;
    logic [25:0] changed;
    logic [25:0] disabled;
    realtime update_time;
    int last_extra;
    start_run("strobe_rules", READY_HIGH);
    want_all();
    if (search_count != 2)
      fail("strobe_rules: the case must start two searches");

    // Send strobes while disabled
    core_cycles(4);
    for (int i = 0; i < 3; i++) begin
      send_beat({4'd3, 1'b1, 16'h0000});
      core_cycles(BEAT_CYCLES - 1);
    end
    configure("after strobes while disabled", case_config, 0, 0, 0, 0, 0, 0);

    // Disable and change the configuration during the first search, past its last extra strobe
    last_extra = search_beat[0];
    for (int i = search_beat[0] + 1; i < search_beat[1]; i++)
      if (stim[i][16])
        last_extra = i;
    start_stream();
    wait_beat(search_beat[0] + 200);
    changed = case_config;
    changed[7:0] = ~case_config[7:0];
    changed[11:8] = 4'd15;
    changed[24:12] = case_config[24:12] ^ 13'h1555;
    changed[25] = 1'b0;
    configure("during the first search", changed, 1, 0, 0, -1, 0, 0);
    wait_beat(last_extra + 10);
    configure("restored", case_config, -1, -1, -1, stream_ignored, 0, 0);

    // Disable in the cycle in which the core acts on the second search's strobe
    if (core_edge + 800 > beat_edge(search_beat[1]))
      fail("strobe_rules: too little time before the second search");
    disabled = case_config;
    disabled[25] = 1'b0;
    update_time = core_edge_time(beat_edge(search_beat[1])) - COINCIDENCE_ADVANCE_CYCLES * 2.0 * core_half_ns;
    config_write_at(config_frame(disabled), update_time);
    $display("strobe_rules: update edge %0.3f ns, strobe edge %0.3f ns", update_time, core_edge_time(beat_edge(search_beat[1])));
    status_read(config_frame(disabled), status);
    check_status("after the update at the second strobe", status, disabled, 1, sweep_cycles, 1, -1, 0, 0);

    wait (stream_done);
    wait_reports(2000);
    check_all_received("strobe_rules");
    final_status("after the stream", disabled, 2, stream_ignored, 0, 0, status);
  endtask

  // Shift a frame in and raise ring_update at a falling edge, so that the next rising edge is the update
  task automatic ring_start_update(logic [63:0] frame);
    logic [63:0] seen;
    ring_shift({2'b00, frame}, 64, 1'b0, seen);
    @(negedge clk_ring);
    ring_update = 1'b1;
    ring_updates++;
  endtask

  // Hold ring_update high until the marker's first bit (1 in a status) reaches ring_so, for a bounded wait
  task automatic wait_status(string label, int limit);
    int edges;
    edges = 0;
    while (edges < limit && ring_so !== 1'b1) begin
      @(negedge clk_ring);
      edges++;
    end
    if (ring_so === 1'b1)
      $display("%s: ring_so rose after %0d ring edges of waiting", label, edges);
    else
      $display("%s: ring_so still low after %0d ring edges", label, edges);
  endtask

  function automatic logic [25:0] trial_config(int number);
    return {1'b1, 13'(1000 + 997 * number), 4'(number % 16), 8'(8'h21 + 8'(number))};
  endfunction

  // Core reset inside a round trip

  // The core acknowledges on its fifth edge after the update edge at the earliest (two synchronizer
  // stages, the registered change, the load and the snapshot). A reset whose clear comes after an
  // earlier edge must leave the frame issued again.
  localparam int EARLIEST_ACK_EDGE = 5;

  int defaults_outcomes = 0;
  int reissue_outcomes = 0;

  // Start a search that no beat follows, so it stays busy until a core reset, and have one strobe
  // ignored. A snapshot taken before the reset then differs from one taken after it.
  task automatic hold_search(logic [25:0] setup);
    config_write(config_frame(setup));
    @(negedge clk_core);
    send_beat({4'd9, 1'b1, 16'h0000});
    core_cycles(BEAT_CYCLES - 1);
    send_beat({4'd9, 1'b1, 16'h0000});
  endtask

  // Read the configuration in force with a refused frame, and tell which outcome the reset gave
  task automatic judge_reset(string label, logic [25:0] trial, int reset_edge, inout int bad, output int outcome);
    logic [63:0] probe;
    logic [25:0] in_force;
    ring_raise_update();
    bad++;
    status_read(bad_frame(trial), probe);
    in_force = probe[29:4];
    outcome = 0;
    if (in_force == DEFAULT_CONFIG) begin
      outcome = 1;
      defaults_outcomes++;
      $display("core_reset: %s: clear after core edge %0d, defaults in force, so the status loaded must be the snapshot from before the reset",
               label, reset_edge);
      if (reset_edge < EARLIEST_ACK_EDGE)
        fail($sformatf("core_reset: %s: defaults in force after a reset that cleared the core after edge %0d, before it could acknowledge",
                       label, reset_edge));
    end else if (in_force == trial) begin
      outcome = 2;
      reissue_outcomes++;
      $display("core_reset: %s: clear after core edge %0d, frame in force, so the status loaded must be a snapshot from after the reset",
               label, reset_edge);
    end else begin
      fail($sformatf("core_reset: %s: configuration in force %07h is neither the defaults nor the frame %07h",
                     label, in_force, trial));
    end
    check_status({label, ", read with a refused frame"}, probe, in_force, 0, 0, 0, 0, 0, bad);
  endtask

  // Core reset after the status returned

  // Latest ring edge after the update edge that loads the status
  localparam int LATEST_STATUS_EDGE = 5;

  // A repeated request is issued about 0.3 us after the core reset ends and returns its status at
  // most 5 ring edges later, 13 ring edges in all. Wait twice that before taking the ring and the
  // configuration as settled, because the 0.3 us is only approximate.
  localparam int REISSUE_BOUND_EDGES = 26;

  int late_resets = 0;

  // Make the trial's update with a search held busy, and return at the falling edge after the load
  task automatic update_to_status(string label, logic [25:0] trial);
    logic [25:0] setup;
    setup = trial;
    setup[7:0] = ~trial[7:0];
    $display("core_reset: %s, frame %07h after %07h with a search held busy", label, trial, setup);
    hold_search(setup);
    ring_start_update(config_frame(trial));
    @(negedge clk_ring);
    wait_status({"core_reset: ", label}, LATEST_STATUS_EDGE);
    if (ring_so !== 1'b1)
      fail($sformatf("core_reset: %s: no status by ring edge %0d after the update", label, LATEST_STATUS_EDGE));
  endtask

  // Pull rst_core_n low just after the given ring edge, for 200 ns or across exactly one core edge
  task automatic core_reset_after(int ring_edges, bit one_edge);
    repeat (ring_edges) @(posedge clk_ring);
    if (one_edge) begin
      @(posedge clk_core);
      #(core_half_ns / 2.0);
      rst_core_n = 1'b0;
      @(posedge clk_core);
      #(core_half_ns / 2.0);
    end else begin
      #1.0;
      rst_core_n = 1'b0;
      #200.0;
    end
    rst_core_n = 1'b1;
  endtask

  // Read the configuration in force with a refused frame, which must be the defaults
  task automatic expect_defaults(string label, logic [25:0] trial, inout int bad);
    logic [63:0] probe;
    ring_raise_update();
    bad++;
    status_read(bad_frame(trial), probe);
    check_status({label, ", read with a refused frame"}, probe, DEFAULT_CONFIG, 0, 0, 0, 0, 0, bad);
    if (probe[29:4] == DEFAULT_CONFIG)
      late_resets++;
  endtask

  // Core reset with ring_update still high
  task automatic reset_with_status_held(int lag, bit one_edge, inout int bad);
    string label;
    logic [25:0] trial;
    logic [63:0] status;
    trial = trial_config(20 + lag);
    if (one_edge)
      label = $sformatf("one-edge core reset %0d ring edges after the status, ring_update high", lag);
    else
      label = $sformatf("200 ns core reset %0d ring edges after the status, ring_update high", lag);
    update_to_status(label, trial);
    core_reset_after(lag, one_edge);
    repeat (REISSUE_BOUND_EDGES) @(negedge clk_ring);

    // The ring still holds the snapshot from before the reset
    status_read(bad_frame(trial), status);
    check_status(label, status, trial, 1, 0, 0, 1, 0, bad);
    expect_defaults(label, trial, bad);
  endtask

  // Core reset while the status is shifted out with ring_update low
  task automatic reset_after_update_fell(int lag, inout int bad);
    string label;
    logic [25:0] trial;
    logic [63:0] status;
    trial = trial_config(24 + lag);
    label = $sformatf("200 ns core reset %0d ring edges after ring_update fell", lag);
    update_to_status(label, trial);

    // The read-out lasts 64 ring edges, well past the bound, before the probe's update
    fork
      core_reset_after(lag, 1'b0);
    join_none
    ring_shift({2'b00, bad_frame(trial)}, 64, 1'b1, status);
    check_status(label, status, trial, 1, 0, 0, 1, 0, bad);
    expect_defaults(label, trial, bad);
  endtask

  // Clear the bad-frame count with a ring reset while no request is pending
  task automatic clear_bad_frames(logic [25:0] in_force, inout int bad);
    logic [63:0] seen;
    logic [63:0] status;
    $display("core_reset: ring reset at %0d bad frames, configuration %07h in force", bad, in_force);
    ring_reset_short(2);
    repeat (4) @(negedge clk_ring);
    ring_shift({2'b00, bad_frame(in_force)}, 64, 1'b0, seen);
    ring_raise_update();
    bad = 1;
    status_read(bad_frame(in_force), status);
    check_status("after a ring reset and a refused frame", status, in_force, 0, 0, 0, 0, 0, bad);
  endtask

  // Beats from the first sweep's start to a core reset in search 0: 1,134 cycles, inside a sweep of 4,096 or 8,192
  localparam int RESET_INTO_SWEEP = 63;

  // Core reset alone, in mid-traffic
  task automatic run_core_reset();
    logic [63:0] status;
    logic [63:0] seen;
    logic [63:0] probe;
    logic [25:0] reissued_config;
    logic [25:0] trial;
    logic [25:0] setup;
    longint unsigned update_core_edge;
    int reset_edge;
    int outcome;
    int longest_before;
    int completed_before;
    int release_beat;
    int bad;
    stream_judged = 1'b0;
    start_run("reset_recovery", READY_HIGH);
    if (search_count != 3 || stream_ignored != 0 || search_report_count[1] == 0)
      fail("core_reset: the case must start three searches, ignore no strobe and report in the second");
    if (errors > 0)
      abort_run();
    want_search(2);
    probe = bad_frame(case_config);
    reissued_config = case_config;
    reissued_config[7:0] = 8'h11;

    configure("before the stream", case_config, 0, 0, 0, 0, 0, 0);
    start_stream();

    // Reset during the first search's sweep with the update toggle at 1 and no request pending
    wait_beat(sweep_start_beat(search_beat[0], 0) + RESET_INTO_SWEEP);
    $display("core_reset: reset during search 0 after %0d updates", ring_updates);
    rst_core_n = 1'b0;
    release_beat = sweep_start_beat(search_beat[0], 0) + RESET_INTO_SWEEP + 2;
    strobe_beat = release_beat;
    core_negedge_after(beat_edge(release_beat) - 1);
    rst_core_n = 1'b1;
    $display("core_reset: released with a strobe and report_ready on the first edge");
    core_cycles(20);
    ring_shift({2'b00, probe}, 64, 1'b0, seen);
    ring_raise_update();
    status_read(config_frame(case_config), status);
    check_status("after the reset in search 0", status, DEFAULT_CONFIG, 0, 0, 0, 0, 0, 1);

    // Reset while a report waits, with an update made inside it that the ring issues again after it
    configure("before search 1", case_config, 0, 0, 0, 0, 0, 1);
    wait_beat(search_beat[1] - 20);
    ready_policy = READY_LOW;
    wait (report_valid);
    core_cycles(40);
    if (report_data != expected[search_first_report[1]][47:0])
      fail($sformatf("core_reset: search 1 shows %012h, expected %012h", report_data, expected[search_first_report[1]][47:0]));
    $display("core_reset: reset with report_valid high and report_ready low after %0d updates", ring_updates);
    fork
      begin
        ring_shift({2'b00, config_frame(reissued_config)}, 64, 1'b0, seen);
        ring_raise_update();
      end
      begin
        repeat (40) @(negedge clk_ring);
        rst_core_n = 1'b0;
      end
    join
    repeat (8) @(negedge clk_ring);
    release_beat = first_beat_after(core_edge + 2 * BEAT_CYCLES);
    strobe_beat = release_beat;
    core_negedge_after(beat_edge(release_beat) - 3);
    rst_core_n = 1'b1;
    $display("core_reset: released after %0d updates", ring_updates);
    repeat (2) @(posedge clk_core);
    ready_policy = READY_HIGH;
    $display("core_reset: released with a strobe and report_ready on the third edge");

    // The update returns its status after the reset with ring_update still high, and its frame stays in force
    wait_status("core_reset: update made in reset", 40);
    ring_shift({2'b00, probe}, 64, 1'b0, status);
    check_status("after the update made in reset", status, reissued_config, 0, 0, 0, 0, 0, 1);
    ring_raise_update();
    status_read(config_frame(case_config), status);
    check_status("after the reset in search 1", status, reissued_config, 0, 0, 0, 0, 0, 2);

    // Clean search
    configure("before search 2", case_config, 0, 0, 0, 0, 0, 2);
    if (core_edge >= beat_edge(search_beat[2]))
      fail("core_reset: the configuration came after search 2's strobe");
    strobe_beat = -1;
    wait (stream_done);
    wait_reports(2000);
    check_all_received("core_reset");
    final_status("after the stream", case_config, 1, 0, 0, 2, status);
    bad = 2;
    longest_before = sweep_cycles;
    completed_before = 1;

    // Core reset falling one or two ring edges after the update edge, held 200 ns
    for (int lag = 1; lag <= 2; lag++) begin
      string label;
      trial = trial_config(lag);
      setup = trial;
      setup[7:0] = ~trial[7:0];
      label = $sformatf("core reset %0d ring edges after the update", lag);
      $display("core_reset: %s, frame %07h after %07h with a search held busy", label, trial, setup);
      hold_search(setup);
      ring_start_update(config_frame(trial));
      @(posedge clk_ring);
      update_core_edge = core_edge;
      repeat (lag) @(posedge clk_ring);
      #1.0;
      rst_core_n = 1'b0;

      // Note the core edge after which the clear comes, the second after the pin falls
      reset_edge = int'(core_edge - update_core_edge) + 2;
      #200.0;
      rst_core_n = 1'b1;
      wait_status({"core_reset: ", label}, 40 - lag - 5);
      status_read(bad_frame(trial), status);
      judge_reset(label, trial, reset_edge, bad, outcome);
      if (outcome == 1)
        check_status(label, status, trial, 1, longest_before, completed_before, 1, 0, bad - 1);
      else
        check_status(label, status, trial, 0, 0, 0, 0, 0, bad - 1);
      longest_before = 0;
      completed_before = 0;
    end

    // The same with ring_update lowered after 7 edges and a 1 us reset: no status, then the frame in force
    trial = trial_config(3);
    $display("core_reset: 1 us core reset with ring_update high for 7 edges, frame %07h", trial);
    ring_start_update(config_frame(trial));
    @(posedge clk_ring);
    @(posedge clk_ring);
    #1.0;
    rst_core_n = 1'b0;
    fork
      begin
        #1000.0;
        rst_core_n = 1'b1;
      end
    join_none
    repeat (5) @(posedge clk_ring);
    ring_shift({2'b00, bad_frame(trial)}, 64, 1'b0, seen);
    if (seen[3:0] == 4'h5 || seen != {config_frame(trial)[63:4], 4'h0})
      fail($sformatf("core_reset: the ring returned %016h after ring_update fell before the status, expected %016h",
                     seen, {config_frame(trial)[63:4], 4'h0}));
    ring_raise_update();
    bad++;
    status_read(config_frame(trial), status);
    check_status("after a refused frame following the 1 us reset", status, trial, 0, 0, 0, 0, 0, bad);
    ring_raise_update();
    status_read(config_frame(trial), status);
    check_status("after the update repeated", status, trial, 0, 0, 0, 0, 0, bad);

    // Clear the bad-frame count with a ring reset, because every probe below adds a refused frame
    clear_bad_frames(trial, bad);

    // A reset pulse across exactly one core edge at several points of the round trip
    for (int offset = 0; offset <= 18; offset += (offset < 3 ? 1 : 3)) begin
      string label;
      trial = trial_config(4 + offset);
      setup = trial;
      setup[7:0] = ~trial[7:0];
      label = $sformatf("one-edge core reset %0d core edges after the update", offset);
      $display("core_reset: %s, frame %07h after %07h with a search held busy", label, trial, setup);
      hold_search(setup);
      ring_start_update(config_frame(trial));
      @(posedge clk_ring);
      update_core_edge = core_edge;
      repeat (offset) @(posedge clk_core);
      #(core_half_ns / 2.0);
      rst_core_n = 1'b0;

      // Note the core edge after which the clear comes, the second after the pin falls
      reset_edge = int'(core_edge - update_core_edge) + 2;
      @(posedge clk_core);
      #(core_half_ns / 2.0);
      rst_core_n = 1'b1;
      wait_status({"core_reset: ", label}, 38);
      status_read(bad_frame(trial), status);
      judge_reset(label, trial, reset_edge, bad, outcome);
      if (outcome == 1)
        check_status(label, status, trial, 1, 0, 0, 1, 0, bad - 1);
      else
        check_status(label, status, trial, 0, 0, 0, 0, 0, bad - 1);
    end

    // Count the outcomes
    $display("core_reset: %0d resets inside a round trip left the defaults in force, %0d the frame issued again",
             defaults_outcomes, reissue_outcomes);
    if (defaults_outcomes == 0)
      $display("core_reset: no reset at these points left the defaults in force with the snapshot from before it");
    if (reissue_outcomes == 0)
      $display("core_reset: no reset at these points had its request issued again");

    // Clear the count again
    clear_bad_frames(outcome == 1 ? DEFAULT_CONFIG : trial, bad);

    // Core resets after the status returned, which must leave the defaults and issue nothing again
    reset_with_status_held(1, 1'b0, bad);
    reset_with_status_held(3, 1'b1, bad);
    reset_after_update_fell(2, bad);
    $display("core_reset: %0d resets after the status returned left the defaults in force", late_resets);

    // An update made and ended inside a core reset is applied after it
    trial = trial_config(14);
    $display("core_reset: update inside a core reset with ring_update high for 8 edges, frame %07h", trial);
    @(negedge clk_ring);
    rst_core_n = 1'b0;
    config_write(config_frame(trial));
    fork
      begin
        repeat (10) @(negedge clk_ring);
        rst_core_n = 1'b1;
      end
    join_none
    ring_shift({2'b00, bad_frame(trial)}, 64, 1'b0, seen);
    if (seen != {config_frame(trial)[63:4], 4'h0})
      fail($sformatf("core_reset: the ring returned %016h after an update inside a core reset, expected %016h",
                     seen, {config_frame(trial)[63:4], 4'h0}));
    ring_raise_update();
    bad++;
    status_read(config_frame(case_config), status);
    check_status("after an update inside a core reset", status, trial, 0, 0, 0, 0, 0, bad);
  endtask

  // Ring reset alone: hold ring_update low around the reset and try to shift and update inside it.
  task automatic ring_reset_pulse();
    @(negedge clk_ring);
    ring_update = 1'b0;
    repeat (2) @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (3) @(negedge clk_ring);
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_ring);
      ring_si = ~ring_si;
      ring_update = (i == 2 || i == 3);
    end
    repeat (2) @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // Start a frame so that its first bits meet the edges on which the ring is still in reset. The pin
  // rises after a falling edge, and the third rising edge after it is the first that shifts.
  task automatic ring_reset_cut(int lost, logic [63:0] frame);
    logic [63:0] seen;
    int rise;
    int start;
    rise = (lost > 2 ? lost : 2) + 2;
    start = rise + 2 - lost;
    @(negedge clk_ring);
    ring_update = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (rise) @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
      begin
        repeat (start) @(negedge clk_ring);
        ring_shift({2'b00, frame}, 64, 1'b1, seen);
      end
    join
    ring_updates = 0;
  endtask

  // Pull rst_ring_n low across exactly the given number of rising edges of clk_ring
  task automatic ring_reset_short(int edges);
    @(negedge clk_ring);
    ring_update = 1'b0;
    @(posedge clk_ring);
    #(RING_PERIOD_NS / 4.0);
    rst_ring_n = 1'b0;
    repeat (edges) @(posedge clk_ring);
    #(RING_PERIOD_NS / 4.0);
    rst_ring_n = 1'b1;
    ring_updates = 0;
  endtask

  task automatic run_ring_reset();
    logic [63:0] status;
    logic [63:0] seen;
    logic [25:0] changed;
    logic [25:0] cut;
    stream_judged = 1'b0;
    start_run("reset_recovery", READY_HIGH);
    if (search_count != 3 || stream_ignored != 0)
      fail("ring_reset: the case must start three searches and ignore no strobe");
    want_all();
    changed = case_config;
    changed[7:0] = case_config[7:0] ^ 8'h03;
    cut = {1'b1, 13'd8191, case_config[11:8] ^ 4'h5, case_config[7:0] ^ 8'h5A};

    configure("before the stream", case_config, 0, 0, 0, 0, 0, 0);
    start_stream();

    // After an odd number of updates, a frame of code 8191 that loses its first 2 bits
    wait_beat(search_beat[0] + 100);
    $display("ring_reset: reset during search 0 after %0d updates, frame %07h losing 2 bits", ring_updates, cut);
    ring_reset_cut(2, config_frame(cut));
    ring_raise_update();
    status_read(config_frame(case_config), status);
    check_status("after a frame that lost 2 bits", status, case_config, 1, 0, 0, 0, 0, 1);

    // After an even number of updates, a frame with a wrong check field from the third edge
    config_write(config_frame(case_config));
    $display("ring_reset: reset during search 0 after %0d updates, bad frame from the third edge", ring_updates);
    ring_reset_pulse();
    ring_updates = 0;
    repeat (2) @(negedge clk_ring);
    ring_shift({2'b00, bad_frame(changed)}, 64, 1'b1, seen);
    ring_raise_update();
    status_read(config_frame(case_config), status);
    check_status("after a bad frame", status, case_config, 1, 0, 0, 0, 0, 1);

    // A frame that loses its first 10 bits
    $display("ring_reset: reset during search 0 after %0d updates, frame %07h losing 10 bits", ring_updates, cut);
    ring_reset_cut(10, config_frame(cut));
    ring_raise_update();
    status_read(config_frame(case_config), status);
    check_status("after a frame that lost 10 bits", status, case_config, 1, 0, 0, 0, 0, 1);

    // A frame that loses its first bit
    wait_beat(search_beat[1] + 100);
    $display("ring_reset: reset during search 1 after %0d updates, frame %07h losing 1 bit", ring_updates, cut);
    ring_reset_cut(1, config_frame(cut));
    ring_raise_update();
    status_read(config_frame(case_config), status);
    check_status("after a frame that lost 1 bit", status, case_config, 1, sweep_cycles, 1, 0, 0, 1);

    // A frame from the third edge is taken whole, and frames one and two places off are refused
    $display("ring_reset: reset during search 1 after %0d updates, frame from the third edge", ring_updates);
    ring_reset_pulse();
    ring_updates = 0;
    repeat (2) @(negedge clk_ring);
    ring_shift({2'b00, config_frame(changed)}, 64, 1'b1, seen);
    ring_raise_update();
    ring_shift({2'b00, config_frame(cut)}, 65, 1'b0, status);
    check_status("after a frame from the third edge", status, changed, 1, sweep_cycles, 1, 0, 0, 0);
    ring_raise_update();
    ring_shift({2'b00, config_frame(case_config)}, 66, 1'b0, status);
    check_status("after a frame one place off", status, changed, 1, sweep_cycles, 1, 0, 0, 1);
    ring_raise_update();
    status_read(config_frame(case_config), status);
    check_status("after a frame two places off", status, changed, 1, sweep_cycles, 1, 0, 0, 2);
    configure("restored", case_config, 1, sweep_cycles, 1, 0, 0, 2);
    if (core_edge >= beat_edge(search_beat[2]))
      fail("ring_reset: the configuration came after search 2's strobe");

    // Ring reset pulses across one and two rising edges with the update toggle at 1 while search 2 runs
    wait_beat(search_beat[2] + 100);
    for (int edges = 1; edges <= 2; edges++) begin
      string label;
      if (ring_updates % 2 == 0)
        config_write(config_frame(case_config));
      label = $sformatf("a ring reset across %0d edges", edges);
      $display("ring_reset: %s during search 2 after %0d updates", label, ring_updates);
      ring_reset_short(edges);
      repeat (4) @(negedge clk_ring);
      ring_shift({2'b00, bad_frame(changed)}, 64, 1'b0, seen);
      ring_raise_update();
      status_read(config_frame(case_config), status);
      check_status({"after ", label}, status, case_config, 1, sweep_cycles, 2, 0, 0, 1);
      if (!status[29])
        fail($sformatf("ring_reset: the searcher is disabled after %s", label));
    end

    wait (stream_done);
    wait_reports(2000);
    check_all_received("ring_reset");
    final_status("after the stream", case_config, 3, 0, 0, 1, status);

    // Reset the ring with ring_update held high and the core's acknowledge toggle at 1. The ring's
    // cleared synchronizer then sees the toggle change inside the settling cycles, so no status may
    // be loaded and the ring must still read zeros.
    if (acknowledged % 2 == 0)
      config_write(config_frame(case_config));
    $display("ring_reset: reset with ring_update high after %0d acknowledged updates", acknowledged);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (3) @(negedge clk_ring);
    ring_update = 1'b1;
    repeat (2) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_updates = 0;
    repeat (10) @(negedge clk_ring);
    ring_shift({2'b00, config_frame(case_config)}, 64, 1'b0, seen);
    if (seen != '0)
      fail($sformatf("ring_reset: the ring returned %016h after a reset with ring_update high, expected zeros", seen));
    ring_raise_update();
    status_read(config_frame(case_config), status);
    check_status("after a reset with ring_update high", status, case_config, 0, sweep_cycles, 3, 0, 0, 0);
  endtask

  // Signature exclusions

  // Forget the last case's searches and reports before another case in the same run
  task automatic clear_case();
    search_count = 0;
    stream_ignored = 0;
    wanted.delete();
    received = 0;
    arrived.delete();
    arrived_edge.delete();
    taken_edge.delete();
    collected.delete();
    collect_reports = 1'b0;
    collect_end = -1;
    check_report_deadline = 1'b1;
    strobe_beat = -1;
    negate_from = -1;
    ready_allowed = 0;
  endtask

  // Write a frame with bits 63:34 and read back the status that its update returned
  task automatic configure_excluding(string label, logic [25:0] configuration, logic [29:0] high, int busy,
                                     int longest, int completed, int ignored, int dropped, int bad);
    logic [63:0] status;
    config_write(excluding_frame(configuration, high));
    stream_config = configuration;
    status_read(excluding_frame(configuration, high), status);
    check_status(label, status, configuration, busy, longest, completed, ignored, dropped, bad);
  endtask

  // With report_ready high, a report must be first valid a fixed number of edges after its search's
  // last sweep starts plus one edge for each signature before its own, whatever the search excludes,
  // because an excluded signature keeps its cycle in the report step. The run's first report gives
  // that number.
  function automatic void check_report_slots(string label);
    longint reference;
    int slipped;
    reference = 0;
    slipped = 0;
    for (int i = 0; i < arrived.size() && i < wanted.size(); i++) begin
      int search;
      longint offset;
      search = int'(expected[wanted[i]][79:64]);
      offset = longint'(arrived_edge[i]) - longint'(beat_edge(sweep_start_beat(search_beat[search], search_segments[search] - 1)))
               - longint'(arrived[i][43:40]);
      if (i == 0)
        reference = offset;
      else if (offset != reference) begin
        slipped++;
        fail($sformatf("%s: report %0d (search %0d, signature %0d) is first valid %0d edges after its last sweep starts, expected %0d",
                       label, i + 1, search, arrived[i][43:40], offset + longint'(arrived[i][43:40]),
                       reference + longint'(arrived[i][43:40])));
      end
    end
    if (arrived.size() == 0)
      fail($sformatf("%s: no report to time", label));
    else if (slipped == 0)
      $display("%s: all %0d reports first valid %0d edges after their last sweep starts, plus their signature", label,
               arrived.size(), reference);
  endfunction

  // A search for each single exclusion with that signature's preamble present, all 16 excluded, none, and
  // frame bits 63:50 set. The frame of search k + 1 is written while search k runs, before its first
  // sweep, so each search must keep the exclusions that its strobe sampled.
  localparam int UPDATE_AFTER_STROBE = 300;

  task automatic run_exclusions();
    logic [63:0] status;
    clear_case();
    start_run("exclusions", READY_HIGH);
    if (case_word[6] == '1 || search_count < 2)
      fail("exclusions: the case must give the frames of two searches or more");
    if (errors > 0)
      abort_run();
    want_all();
    configure_excluding("exclusions before the stream", case_config, case_frame_high(0), 0, 0, 0, 0, 0, 0);
    start_stream();

    // Write the next search's frame during each search
    for (int k = 0; k + 1 < search_count; k++) begin
      wait_beat(search_beat[k] + UPDATE_AFTER_STROBE);
      $display("exclusions: frame bits 63:34 %08h for search %0d, written during search %0d", case_frame_high(k + 1),
               k + 1, k);
      configure_excluding($sformatf("exclusions during search %0d", k), case_config, case_frame_high(k + 1), 1,
                          k == 0 ? 0 : sweep_cycles, k, 0, 0, 0);
      if (core_edge >= beat_edge(sweep_start_beat(search_beat[k], 0)))
        fail($sformatf("exclusions: the frame for search %0d came after search %0d's first sweep started", k + 1, k));
    end

    wait (stream_done);
    wait_reports(2000);
    check_all_received("exclusions");
    check_report_slots("exclusions");
    final_status("exclusions after the stream", case_config, search_count, 0, 0, 0, status);
  endtask

  // The queue_full stream again with signatures 3, 12 and 14 excluded and three reports let out between
  // the searches. A frame that excludes all 16 reaches the core in the cycle in which it acts on the
  // second search's strobe, so that search keeps the three. It meets a full queue from signature 8 on,
  // where the excluded 12 and 14 must count no drop.
  localparam logic [15:0] QUEUE_EXCLUSIONS = 16'h5008;
  localparam int QUEUE_DRAINED = 3;

  task automatic run_queue_full_exclusions();
    logic [63:0] status;
    int kept_index [$];
    int first_count;
    int kept;
    int dropped;
    realtime update_time;
    clear_case();
    start_run("queue_full", READY_LOW);
    check_report_deadline = 1'b0;

    // Expect the reports that are not excluded, up to the queue's room
    for (int i = 0; i < case_reports; i++)
      if (!QUEUE_EXCLUSIONS[expected[i][43:40]])
        kept_index.push_back(i);
    first_count = 0;
    foreach (kept_index[i])
      if (expected[kept_index[i]][79:64] == 0)
        first_count++;
    kept = 17 + QUEUE_DRAINED;
    if (search_count != 2 || first_count > 17 || kept_index.size() <= kept)
      fail("queue_full exclusions: the case must fill the queue in its second search");
    if (errors > 0)
      abort_run();
    dropped = kept_index.size() - kept;
    for (int i = 0; i < kept; i++)
      wanted.push_back(kept_index[i]);
    $display("queue_full exclusions: signatures %04h excluded, %0d reports kept, %0d to be dropped", QUEUE_EXCLUSIONS,
             kept, dropped);
    configure_excluding("exclusions at a full queue before the stream", case_config, {14'd0, QUEUE_EXCLUSIONS}, 0,
                        0, 0, 0, 0, 0);
    start_stream();

    // Hold the first search's reports
    wait_edge(busy_end_edge(0) + 4 * BEAT_CYCLES);
    if (!report_valid || report_data != expected[kept_index[0]][47:0])
      fail($sformatf("queue_full exclusions: the output shows valid %0d, %012h, expected the first kept report",
                     report_valid, report_data));

    // Exclude every signature from the second search's strobe on
    update_time = core_edge_time(beat_edge(search_beat[1])) - COINCIDENCE_ADVANCE_CYCLES * 2.0 * core_half_ns;
    config_write_at(excluding_frame(case_config, {14'd0, 16'hFFFF}), update_time);
    $display("queue_full exclusions: update edge %0.3f ns, strobe edge %0.3f ns", update_time,
             core_edge_time(beat_edge(search_beat[1])));
    status_read(excluding_frame(case_config, {14'd0, 16'hFFFF}), status);
    check_status("exclusions at a full queue, all excluded at the second strobe", status, case_config, 1, sweep_cycles,
                 1, 0, 0, 0);

    // Let three reports leave, then the second search fills the queue
    ready_allowed = QUEUE_DRAINED;
    wait_reports_count(QUEUE_DRAINED, 200);
    if (received != QUEUE_DRAINED)
      fail($sformatf("queue_full exclusions: %0d of %0d reports left while report_ready was raised", received,
                     QUEUE_DRAINED));
    wait (stream_done);
    core_cycles(200);
    if (!report_valid || report_data != expected[kept_index[QUEUE_DRAINED]][47:0])
      fail($sformatf("queue_full exclusions: with the queue full the output shows valid %0d, %012h, expected %012h",
                     report_valid, report_data, expected[kept_index[QUEUE_DRAINED]][47:0]));
    final_status("exclusions with the queue full", case_config, search_count, 0, dropped, 0, status);

    // Let the rest leave
    ready_allowed = kept;
    wait_reports_count(kept, 400);
    core_cycles(20);
    check_all_received("queue_full exclusions");
    if (report_valid)
      fail($sformatf("queue_full exclusions: a report is left after the %0d kept: %s", kept, report_text(report_data)));
    ready_policy = READY_HIGH;
  endtask

  // A later phase of a reset run: the reset_recovery stream again from a fresh reset
  task automatic start_recovery_phase(string label);
    clear_case();
    stream_judged = 1'b0;
    start_run("reset_recovery", READY_HIGH);
    if (search_count != 3 || stream_ignored != 0)
      fail($sformatf("%s: the case must start three searches and ignore no strobe", label));
    if (errors > 0)
      abort_run();
  endtask

  // The reset_recovery stream again with six signatures excluded, and a core reset alone in search 0 with
  // an update made inside it. The reset clears the configuration, exclusions included, and the ring issues
  // the update again after it, so search 1 excludes only what that frame gives. The first update made
  // after the reset, during search 1, excludes nothing for search 2.
  localparam logic [15:0] RESET_EXCLUSIONS_BEFORE = 16'hB1C0;
  localparam logic [15:0] RESET_EXCLUSIONS_REISSUED = 16'h0400;

  task automatic run_reset_exclusions();
    logic [63:0] status;
    logic [63:0] seen;
    logic [63:0] reissued;
    start_recovery_phase("core_reset exclusions");
    want_search(1, RESET_EXCLUSIONS_REISSUED);
    want_search(2);
    reissued = excluding_frame(case_config, {14'd0, RESET_EXCLUSIONS_REISSUED});
    configure_excluding("exclusions before a core reset", case_config, {14'd0, RESET_EXCLUSIONS_BEFORE}, 0, 0, 0,
                        0, 0, 0);
    start_stream();

    // Core reset in search 0, with an update inside it
    wait_beat(sweep_start_beat(search_beat[0], 0) + RESET_INTO_SWEEP);
    $display("core_reset exclusions: reset during search 0, frame %016h updated inside it", reissued);
    @(negedge clk_ring);
    rst_core_n = 1'b0;
    config_write(reissued);
    fork
      begin
        repeat (10) @(negedge clk_ring);
        rst_core_n = 1'b1;
      end
    join_none
    ring_shift({2'b00, bad_frame(case_config)}, 64, 1'b0, seen);
    if (seen != {reissued[63:4], 4'h0})
      fail($sformatf("core_reset exclusions: the ring returned %016h after an update inside a core reset, expected %016h",
                     seen, {reissued[63:4], 4'h0}));
    ring_raise_update();
    status_read(reissued, status);
    check_status("exclusions after an update inside a core reset", status, case_config, 0, 0, 0, 0, 0, 1);
    if (core_edge >= beat_edge(search_beat[1]))
      fail("core_reset exclusions: the frame came after search 1's strobe");

    // The first update after the reset, during search 1
    wait_beat(search_beat[1] + UPDATE_AFTER_STROBE);
    configure_excluding("no exclusions during search 1", case_config, 30'd0, 1, 0, 0, 0, 0, 1);
    wait (stream_done);
    wait_reports(2000);
    check_all_received("core_reset exclusions");
    final_status("exclusions after the stream", case_config, 2, 0, 0, 1, status);
  endtask

  // A search on an all-zero stream right after the negated stream's search, with no reset between. Every
  // cell, the noise and so the threshold are 0, and a peak starts each search at 0, so no report may come.
  localparam logic [3:0] ZERO_SLOT = 4'd9;

  task automatic run_zero_search();
    logic [63:0] status;
    negate_from = -1;
    case_beats = 1300;
    for (int i = 0; i < case_beats; i++)
      stim[i] = '0;
    stim[0][20:16] = {ZERO_SLOT, 1'b1};
    compute_search(0, case_config);
    if (computed_total != 0 || computed.size() != 0)
      fail($sformatf("zero stream: a total of %0d and %0d reports computed, expected 0 and none", computed_total,
                     computed.size()));

    configure("before the zero stream", case_config, 0, sweep_cycles, 2, 0, 0, 0);
    collected.delete();
    collect_reports = 1'b1;
    collect_end = busy_end_time(0, segments_of(case_config));
    $display("zero stream: search %0d of the run, with no reset since the last", 3);
    start_stream();
    wait (stream_done);
    wait_edge(stream_edge0 + longint'(collect_end) + 4 * BEAT_CYCLES);
    foreach (collected[i])
      fail($sformatf("zero stream: report %0d after a search on zeros: %s", i + 1, report_text(collected[i])));
    check_computed("zero stream");
    final_status("after the zero stream", case_config, 3, 0, 0, 0, status);
  endtask

  // The reset_recovery stream again with signatures 6 and 7 excluded. During search 0 a frame that
  // excludes 6, 12 and 13 instead is cut by a ring reset, so search 1 keeps the old exclusions though the
  // status matches the frame. During search 1 the two-frame change brings the new ones for search 2.
  localparam logic [15:0] RING_EXCLUSIONS_OLD = 16'h00C0;
  localparam logic [15:0] RING_EXCLUSIONS_NEW = 16'h3040;

  // Write a frame whose first two bits meet a ring reset, or the whole frame, and read its status
  task automatic write_cut_or_whole(logic [63:0] frame, bit cut, output logic [63:0] status);
    if (cut) begin
      ring_reset_cut(2, frame);
      ring_raise_update();
    end else
      config_write(frame);
    status_read(bad_frame(frame[33:8]), status);
  endtask

  // Change the exclusions with the enable bit at 0, then at 1, and repeat a step whose status shows the
  // enable bit unchanged. The first try of each step is cut, so each step must see one refusal.
  task automatic change_exclusions(string label, logic [25:0] configuration, logic [15:0] exclusions, int longest,
                                   int completed);
    logic [63:0] status;
    logic [25:0] in_force;
    in_force = configuration;
    for (int step = 0; step < 2; step++) begin
      logic [25:0] stepped;
      stepped = configuration;
      stepped[25] = step[0];
      for (int attempt = 0; attempt < 2; attempt++) begin
        bit taken;
        write_cut_or_whole(excluding_frame(stepped, {14'd0, exclusions}), attempt == 0, status);
        taken = status[3:0] == 4'h5 && status[29] == stepped[25];
        if (taken)
          in_force = stepped;
        check_status($sformatf("%s, step %0d try %0d", label, step + 1, attempt + 1), status, in_force, 1, longest,
                     completed, 0, 0, 1);
        if (attempt == 0 && taken)
          fail($sformatf("%s: step %0d took a frame cut by a ring reset as written", label, step + 1));
        if (attempt > 0 && !taken)
          fail($sformatf("%s: step %0d was refused again when repeated", label, step + 1));
        if (taken)
          break;
        $display("%s: step %0d refused, enable bit still %0d, repeated", label, step + 1, status[29]);
      end
    end
  endtask

  task automatic run_ring_exclusions();
    logic [63:0] status;
    logic [63:0] refused;
    start_recovery_phase("ring_reset exclusions");
    want_search(0, RING_EXCLUSIONS_OLD);
    want_search(1, RING_EXCLUSIONS_OLD);
    want_search(2, RING_EXCLUSIONS_NEW);
    configure_excluding("old exclusions before the stream", case_config, {14'd0, RING_EXCLUSIONS_OLD}, 0, 0, 0, 0,
                        0, 0);
    start_stream();

    // Only the exclusions change, in a frame that loses its first two bits
    wait_beat(search_beat[0] + UPDATE_AFTER_STROBE);
    refused = excluding_frame(case_config, {14'd0, RING_EXCLUSIONS_NEW});
    $display("ring_reset exclusions: frame %016h cut by a ring reset during search 0", refused);
    write_cut_or_whole(refused, 1'b1, status);
    check_status("after a cut frame that changes only the exclusions", status, refused[33:8], 1, 0, 0, 0, 0, 1);

    // Two-frame change during search 1, each step first cut
    wait_beat(search_beat[1] + UPDATE_AFTER_STROBE);
    change_exclusions("ring_reset exclusions", case_config, RING_EXCLUSIONS_NEW, sweep_cycles, 1);
    if (core_edge >= beat_edge(search_beat[2]))
      fail("ring_reset exclusions: the change ended after search 2's strobe");

    wait (stream_done);
    wait_reports(2000);
    check_all_received("ring_reset exclusions");
    final_status("exclusions after the stream", case_config, 3, 0, 0, 1, status);
  endtask

  // The queue_full stream again with report_ready low through each search's report step, signature 5
  // excluded in the second search only. Once report_ready rises one report must leave on every edge, so
  // the report after the excluded signature leaves one edge earlier than in the first search.
  localparam int HELD_EXCLUDED = 5;

  task automatic run_held_exclusion();
    logic [63:0] status;
    int follower [0:1];
    clear_case();
    start_run("queue_full", READY_LOW);
    check_report_deadline = 1'b0;
    if (search_count != 2 || search_report_count[0] != 16 || search_report_count[1] != 16)
      fail("held reports: the case must start two searches of 16 reports each");
    if (errors > 0)
      abort_run();
    want_search(0);
    want_search(1, 16'(1) << HELD_EXCLUDED);
    configure_excluding("held reports, nothing excluded before the stream", case_config, 30'd0, 0, 0, 0, 0, 0, 0);
    start_stream();
    wait_beat(search_beat[0] + UPDATE_AFTER_STROBE);
    configure_excluding($sformatf("held reports, signature %0d excluded during search 0", HELD_EXCLUDED), case_config,
                        30'(1) << HELD_EXCLUDED, 1, 0, 0, 0, 0, 0);

    // Hold each search's reports past its busy window, then let them all out
    for (int k = 0; k < 2; k++) begin
      int first;
      int slipped;
      longint unsigned rise_edge;
      first = received;
      slipped = 0;
      follower[k] = -1;
      wait_edge(busy_end_edge(k) + 4 * BEAT_CYCLES);
      if (!report_valid || report_data != expected[wanted[first]][47:0])
        fail($sformatf("held reports: after search %0d the output shows valid %0d, %012h, expected %012h", k,
                       report_valid, report_data, expected[wanted[first]][47:0]));
      ready_allowed = k == 0 ? 16 : wanted.size();
      @(posedge clk_core iff report_ready);
      rise_edge = core_edge + 1;
      wait_reports_count(ready_allowed, 100);
      if (received != ready_allowed)
        fail($sformatf("held reports: %0d of %0d reports left after report_ready rose", received, ready_allowed));
      for (int i = first; i < received; i++) begin
        if (taken_edge[i] != rise_edge + longint'(i - first)) begin
          slipped++;
          fail($sformatf("held reports: search %0d's report %0d (signature %0d) left at edge %0d, expected %0d", k,
                         i - first + 1, arrived[i][43:40], taken_edge[i], rise_edge + longint'(i - first)));
        end
        if (arrived[i][43:40] == HELD_EXCLUDED + 1)
          follower[k] = int'(taken_edge[i] - rise_edge);
      end
      if (slipped == 0)
        $display("held reports: search %0d's %0d reports left on consecutive edges from edge %0d, when report_ready rose",
                 k, received - first, rise_edge);
    end

    // The follower of the excluded signature
    if (follower[0] < 0 || follower[1] < 0)
      fail($sformatf("held reports: signature %0d is missing from a search", HELD_EXCLUDED + 1));
    else if (follower[1] != follower[0] - 1)
      fail($sformatf("held reports: signature %0d left %0d edges after report_ready rose with signature %0d excluded, %0d with none, expected one edge earlier",
                     HELD_EXCLUDED + 1, follower[1], HELD_EXCLUDED, follower[0]));
    else
      $display("held reports: signature %0d left %0d edges after report_ready rose with signature %0d excluded, %0d with none",
               HELD_EXCLUDED + 1, follower[1], HELD_EXCLUDED, follower[0]);
    check_all_received("held reports");
    final_status("held reports after the stream", case_config, 2, 0, 0, 0, status);
    ready_policy = READY_HIGH;
  endtask

  // Status page

  // Write a frame while no search runs and check the status that its update returned
  task automatic write_page_frame(string label, logic [63:0] frame, logic [25:0] configuration, int completed,
                                  inout int bad);
    logic [63:0] status;
    config_write(frame);
    if (frame[7:0] != CHECK_FIELD)
      bad++;
    status_read(frame, status);
    check_status(label, status, configuration, 0, sweep_cycles, completed, 0, 0, bad);
  endtask

  // Frames of both pages after the last phase's searches, so that page 0 shows nonzero counter and sweep bits
  localparam logic [15:0] PAGE_SEVERAL = 16'h8A51;

  task automatic run_page_frames(logic [25:0] configuration, int completed, inout int bad);
    $display("status page: frames with no search running, %0d searches completed", completed);
    write_page_frame("page 1, signature 7 excluded", page_frame(configuration, '0, 1'b1, 16'h0080, 1'b1),
                     configuration, completed, bad);
    write_page_frame("page 1, several excluded", page_frame(configuration, '0, 1'b1, PAGE_SEVERAL, 1'b1),
                     configuration, completed, bad);
    write_page_frame("refused frame with bit 50 set on page 1",
                     page_frame(configuration, '0, 1'b1, ~PAGE_SEVERAL, 1'b0), configuration, completed, bad);
    write_page_frame("refused frame with bits 63:50 at 0 on page 1", page_frame(configuration, '0, 1'b0, '0, 1'b0),
                     configuration, completed, bad);
    write_page_frame("page 1, none excluded", page_frame(configuration, '0, 1'b1, 16'h0000, 1'b1), configuration,
                     completed, bad);
    write_page_frame("page 1, all 16 excluded", page_frame(configuration, '0, 1'b1, 16'hFFFF, 1'b1), configuration,
                     completed, bad);
    write_page_frame("bits 63:51 set on page 0", page_frame(configuration, '1, 1'b0, 16'h3C3C, 1'b1), configuration,
                     completed, bad);
    write_page_frame("refused frame with bit 50 set on page 0", page_frame(configuration, '0, 1'b1, 16'h5A5A, 1'b0),
                     configuration, completed, bad);
    write_page_frame("bits 63:51 set on page 1", page_frame(configuration, '1, 1'b1, 16'h0F0F, 1'b1), configuration,
                     completed, bad);
    write_page_frame("page 0, release 2.1 frame", config_frame(configuration), configuration, completed, bad);
  endtask

  // Ring reset alone between an update and its status, clearing the ring just after the first, second or third
  // edge after the update edge. The core loads a frame about four core cycles after the update edge, so from the
  // second edge on it must hold the new frame, and after the first the old or the new one, each whole. The
  // status is lost with the shift register, and a refused frame with bit 50 set then reads what is in force.
  task automatic run_ring_reset_page(logic [25:0] configuration, int completed);
    logic [25:0] in_force;
    in_force = configuration;
    for (int lag = 1; lag <= 3; lag++) begin
      string label;
      logic [25:0] trial;
      logic [63:0] frame;
      logic [63:0] probe;
      logic [63:0] status;
      trial = trial_config(40 + lag);
      frame = page_frame(trial, '0, lag != 2, 16'h0111 << lag, 1'b1);
      label = $sformatf("ring reset clearing %0d ring edges after the update edge", lag);
      $display("status page: %s, frame %016h", label, frame);
      ring_start_update(frame);
      repeat (lag - 1) @(posedge clk_ring);
      #(RING_PERIOD_NS / 4.0);
      rst_ring_n = 1'b0;
      repeat (3) @(negedge clk_ring);
      ring_update = 1'b0;
      rst_ring_n = 1'b1;
      ring_updates = 0;

      // Read what is in force
      probe = page_frame(trial, '0, 1'b1, ~frame[49:34], 1'b0);
      config_write(probe);
      status_read(probe, status);
      if (status[29:4] == trial) begin
        note_frame(frame);
        in_force = trial;
        $display("status page: %s: the new frame is in force", label);
      end else if (lag == 1 && status[29:4] == in_force) begin
        $display("status page: %s: the old configuration is in force", label);
      end else begin
        fail($sformatf("status page: %s: configuration %07h in force, expected %07h%s", label, status[29:4], trial,
                       lag == 1 ? $sformatf(" or %07h", in_force) : ""));
      end
      check_status({"after a ", label}, status, in_force, 0, sweep_cycles, completed, 0, 0, 1);
    end
  endtask

  // Edge after a core reset's release on which the core can first load an update. The ring reset's
  // synchronizer in the core is cleared with it and passes the ring's running state after two edges, three
  // settling cycles follow, and the toggle's change is registered once before the load.
  localparam int FIRST_LOAD_EDGE = 6;

  // Release the core reset after the given edge, with the update edge timed for a load on the first edge that
  // can take it. The ring saw the core in reset, so it issues the request again once the core is ready, and
  // that request returns the status.
  task automatic update_at_release(string label, logic [63:0] frame, longint unsigned release_edge,
                                   output logic [63:0] status);
    realtime update_time;
    update_time = core_edge_time(release_edge + FIRST_LOAD_EDGE - 4) + core_half_ns;
    $display("%s: release after core edge %0d, update edge at %0.3f ns for a load on edge %0d", label, release_edge,
             update_time, release_edge + FIRST_LOAD_EDGE);
    fork
      begin
        core_negedge_after(release_edge - 2);
        rst_core_n = 1'b1;
      end
      config_write_at(frame, update_time);
    join
    wait_status(label, 30);
    status_read(frame, status);
  endtask

  // The reset_recovery stream with page 1 and several signatures excluded, and a core reset alone in search 0.
  // A frame with page 1 and the searcher enabled is loaded on the first edge after the release, and a strobe
  // forced a few edges later must start a search, which only that load can enable before the request is issued
  // again. A second core reset in that search's first sweep must return page 0 with no exclusion, which a
  // refused frame loaded on the first edge reads. Searches 1 and 2 then run on page 0.
  localparam logic [15:0] RESET_PAGE_BEFORE = 16'h8A51;
  localparam logic [15:0] RESET_PAGE_FIRST = 16'h2404;
  localparam logic [15:0] RESET_PAGE_AFTER = 16'h2000;
  localparam int RESET_RELEASE_CYCLES = 400;

  task automatic run_reset_page();
    logic [63:0] status;
    logic [63:0] frame;
    int forced;
    start_recovery_phase("core_reset page");
    want_search(1, RESET_PAGE_AFTER);
    want_search(2, RESET_PAGE_AFTER);
    configure_excluding("page 1 before a core reset", case_config, {13'd0, 1'b1, RESET_PAGE_BEFORE}, 0, 0, 0, 0, 0,
                        0);
    start_stream();

    // Reset in search 0's first sweep, then page 1 on the first edge and a strobe
    wait_beat(sweep_start_beat(search_beat[0], 0) + RESET_INTO_SWEEP);
    $display("core_reset page: reset during search 0 with page 1 and exclusions %04h in force", RESET_PAGE_BEFORE);
    rst_core_n = 1'b0;
    note_core_reset();
    frame = page_frame(case_config, '0, 1'b1, RESET_PAGE_FIRST, 1'b1);
    forced = first_beat_after(core_edge + RESET_RELEASE_CYCLES + FIRST_LOAD_EDGE);
    strobe_beat = forced;
    update_at_release("core_reset page: page 1 frame", frame, core_edge + RESET_RELEASE_CYCLES, status);
    check_status("page 1 loaded on the first edge after a core reset, strobe at the next beat", status, case_config, 1,
                 0, 0, 0, 0, 0);

    // Reset in the forced search's first sweep, then a refused frame with bits 63:34 set on the first edge
    wait_beat(sweep_start_beat(forced, 0) + RESET_INTO_SWEEP);
    strobe_beat = -1;
    $display("core_reset page: reset during the search from beat %0d with page 1 and exclusions %04h in force", forced,
             RESET_PAGE_FIRST);
    rst_core_n = 1'b0;
    note_core_reset();
    frame = page_frame(case_config, '1, 1'b1, '1, 1'b0);
    update_at_release("core_reset page: refused frame", frame, core_edge + RESET_RELEASE_CYCLES, status);
    check_status("refused frame on the first edge after a core reset", status, DEFAULT_CONFIG, 0, 0, 0, 0, 0, 1);

    configure_excluding("page 0 for searches 1 and 2", case_config, {13'd0, 1'b0, RESET_PAGE_AFTER}, 0, 0, 0, 0, 0, 1);
    if (core_edge >= beat_edge(search_beat[1]))
      fail("core_reset page: the frame came after search 1's strobe");
    wait (stream_done);
    wait_reports(2000);
    check_all_received("core_reset page");
    final_status("page 0 after the stream", case_config, 2, 0, 0, 1, status);
  endtask

  // The queue_full stream with report_ready high, so that every signature is reported, and signatures 5 and 8
  // excluded throughout. Page 1 is set during search 0, and a frame with other exclusions reaches the core in the
  // cycle in which it acts on search 1's strobe. The status must show the new exclusions, and both searches must
  // report and time their reports as with the page at 0.
  localparam logic [15:0] PAGE_SEARCH_EXCLUSIONS = 16'h0120;
  localparam logic [15:0] PAGE_STROBE_EXCLUSIONS = 16'hC003;

  task automatic run_page_search();
    logic [63:0] status;
    logic [63:0] frame;
    realtime update_time;
    wait (stream_done);
    clear_case();
    start_run("queue_full", READY_HIGH);
    if (search_count != 2)
      fail("page search: the case must start two searches");
    if (errors > 0)
      abort_run();
    want_search(0, PAGE_SEARCH_EXCLUSIONS);
    want_search(1, PAGE_SEARCH_EXCLUSIONS);
    configure_excluding("page 0 before the stream", case_config, {13'd0, 1'b0, PAGE_SEARCH_EXCLUSIONS}, 0, 0, 0, 0,
                        0, 0);
    start_stream();

    // Bit 50 alone changes during search 0
    wait_beat(search_beat[0] + UPDATE_AFTER_STROBE);
    configure_excluding("page 1 set during search 0", case_config, {13'd0, 1'b1, PAGE_SEARCH_EXCLUSIONS}, 1, 0, 0, 0,
                        0, 0);

    // New exclusions with bit 50 set at search 1's strobe
    frame = excluding_frame(case_config, {13'd0, 1'b1, PAGE_STROBE_EXCLUSIONS});
    update_time = core_edge_time(beat_edge(search_beat[1])) - COINCIDENCE_ADVANCE_CYCLES * 2.0 * core_half_ns;
    config_write_at(frame, update_time);
    $display("page search: update edge %0.3f ns, strobe edge %0.3f ns", update_time,
             core_edge_time(beat_edge(search_beat[1])));
    status_read(frame, status);
    check_status("page 1 with new exclusions at search 1's strobe", status, case_config, 1, sweep_cycles, 1, 0, 0, 0);

    wait (stream_done);
    wait_reports(2000);
    check_all_received("page search");
    check_report_slots("page search");
    final_status("page search after the stream", case_config, 2, 0, 0, 0, status);
  endtask

  // Run selection
  initial begin
    string test_name;
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("run %s, core period %0.3f ns, ring period %0.1f ns", test_name, 2.0 * core_half_ns, RING_PERIOD_NS);
    case (test_name)
      "workload": run_case("workload", READY_RANDOM, 1'b1, 1'b0);
      "latency": run_case("latency", READY_HIGH, 1'b0, 1'b1);
      "beat_positions": begin
        run_beat_positions();
        run_late_beats();
        run_pause_case("late_pause", 0);
        run_pause_case("late_pause_segments", 1);
      end
      "core_reset": begin
        run_core_reset();
        run_reset_exclusions();
        run_reset_page();
      end
      "ring_reset": begin
        int bad;
        run_ring_reset();
        run_ring_exclusions();
        bad = 1;
        run_page_frames(case_config, search_count, bad);
        run_ring_reset_page(case_config, search_count);
      end
      "segments": run_case("segments_zero", READY_HIGH, 1'b0, 1'b0);
      "saturation": begin
        run_saturation();
        run_zero_search();
      end
      "queue_full": begin
        run_queue_full();
        run_queue_full_exclusions();
        run_held_exclusion();
        run_page_search();
      end
      "strobe_rules": begin
        run_strobe_rules();
        run_exclusions();
      end
      "noise": run_noise();
      "set_level": run_set_level();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    check_buffer_writes();
    core_cycles(10);
    finish_run();
  end

endmodule
