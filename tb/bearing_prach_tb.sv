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
  logic [31:0] case_word [0:7];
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

  function automatic logic [63:0] config_frame(logic [25:0] configuration);
    return {30'd0, configuration, CHECK_FIELD};
  endfunction

  function automatic logic [63:0] bad_frame(logic [25:0] configuration);
    return {30'd0, configuration, ~CHECK_FIELD};
  endfunction

  task automatic load_case(string name);
    string path;
    int previous;
    int busy_until;
    case_name = name;

    // Read the three files over sentinels
    for (int i = 0; i < MAX_BEATS; i++)
      stim[i] = 24'hFFFFFF;
    for (int i = 0; i < MAX_REPORTS; i++)
      expected[i] = '1;
    for (int i = 0; i < 8; i++)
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

    // Find the searches with the model's busy window
    busy_until = -1;
    for (int i = 0; i < case_beats; i++) begin
      if (stim[i][16]) begin
        if (i <= busy_until) begin
          int sweep_end;
          stream_ignored++;
          sweep_end = search_beat[search_count - 1] + 512 * (search_segments[search_count - 1] - 1) + 637
                      + (sweep_cycles + BEAT_CYCLES - 1) / BEAT_CYCLES;
          if (i > sweep_end)
            fail($sformatf("%s: the strobe at beat %0d is taken as ignored, but search %0d's last sweep ends at beat %0d and the searcher may be idle by then",
                           name, i, search_count - 1, sweep_end));
        end else if (case_config[25]) begin
          if (search_count == MAX_SEARCHES) begin
            fail("too many searches");
            break;
          end
          search_beat[search_count] = i;
          search_segments[search_count] = segments_of(case_config);
          busy_until = i + 512 * (search_segments[search_count] - 1) + 637
                       + (sweep_cycles + BEAT_CYCLES - 1) / BEAT_CYCLES + 12;
          search_busy_end[search_count] = busy_until;
          search_first_report[search_count] = -1;
          search_report_count[search_count] = 0;
          search_count++;
        end
      end
    end
    if (search_count != int'(case_word[3]))
      fail($sformatf("%s: the stream starts %0d searches, the case says %0d", name, search_count, case_word[3]));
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

    $display("case %s: %0d beats, %0d searches, %0d reports, %0d ignored strobes, configuration %07h, sweep %0d cycles",
             name, case_beats, search_count, case_reports, stream_ignored, case_config, sweep_cycles);
    for (int k = 0; k < search_count; k++)
      $display("  search %0d: strobe at beat %0d, %0d segments, busy to beat %0d, %0d reports",
               k, search_beat[k], search_segments[k], search_busy_end[k], search_report_count[k]);
  endtask

  // Watchdog, sized from the case
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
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

  function automatic longint unsigned beat_edge(int beat);
    return stream_edge0 + longint'(BEAT_CYCLES) * longint'(beat);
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
    core_negedge_after(stream_edge0 - 1);
    $display("stream %s: beat 0 at edge %0d", case_name, stream_edge0);
    for (int i = 0; i < case_beats; i++) begin
      send_beat(stream_beat(i));
      beats_sent = i + 1;
      if (beats_sent % 2048 == 0)
        $display("stream %s: %0d of %0d beats", case_name, beats_sent, case_beats);
      if (i != case_beats - 1)
        core_cycles(BEAT_CYCLES - 1);
    end
    $display("stream %s: all %0d beats sent", case_name, case_beats);
    stream_done = 1'b1;
  endtask

  task automatic start_stream();
    stream_done = 1'b0;
    stream_edge0 = core_edge + 24;
    fork
      send_stream();
    join_none
  endtask

  task automatic wait_beat(int beat);
    while (core_edge < beat_edge(beat))
      @(negedge clk_core);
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

  function automatic void want_search(int search);
    for (int i = 0; i < search_report_count[search]; i++)
      wanted.push_back(search_first_report[search] + i);
  endfunction

  function automatic void want_all();
    for (int i = 0; i < case_reports; i++)
      wanted.push_back(i);
  endfunction

  bit collect_reports = 1'b0;
  logic [47:0] collected [$];
  logic [47:0] arrived [$];

  function automatic void take_report(logic [47:0] data, longint unsigned first_edge);
    int index;
    int search;
    int end_beat;
    longint unsigned sweep_edge;
    longint unsigned deadline_edge;
    if (collect_reports) begin
      collected.push_back(data);
      $display("report %0d taken without a model value: %s", collected.size(), report_text(data));
      return;
    end
    arrived.push_back(data);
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
    sweep_edge = beat_edge(search_beat[search] + 512 * (search_segments[search] - 1) + 637);
    deadline_edge = beat_edge(search_busy_end[search]);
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
  endtask

  // Status frame
  task automatic check_status(string label, logic [63:0] status, logic [25:0] configuration, int busy, int longest,
                              int completed, int ignored, int dropped, int bad);
    $display("status %s: %016h (configuration %07h, busy %0d, longest sweep %0d, searches %0d, ignored %0d, dropped %0d, bad frames %0d)",
             label, status, status[29:4], status[30], status[44:31], status[51:45], status[55:52], status[59:56], status[63:60]);
    if ($isunknown(status))
      fail($sformatf("status %s has unknown bits", label));
    if (status[3:0] != 4'h5)
      fail($sformatf("status %s: marker %0h, expected 5", label, status[3:0]));
    if (status[29:4] != configuration)
      fail($sformatf("status %s: configuration %07h, expected %07h", label, status[29:4], configuration));
    if (busy >= 0 && int'(status[30]) != busy)
      fail($sformatf("status %s: busy %0d, expected %0d", label, status[30], busy));
    if (longest >= 0 && int'(status[44:31]) != longest)
      fail($sformatf("status %s: longest sweep %0d, expected %0d", label, status[44:31], longest));
    if (completed >= 0 && int'(status[51:45]) != completed % 128)
      fail($sformatf("status %s: %0d searches completed, expected %0d", label, status[51:45], completed % 128));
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
    status_read(config_frame(configuration), status);
    check_status(label, status, configuration, busy, longest, completed, ignored, dropped, bad);
  endtask

  // Resets
  task automatic power_on_reset();
    acknowledged = 0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    if (!core_sync2 || !ring_sync2)
      fail("the reset did not end");
    $display("reset: both domains out of reset at core edge %0d, ring edge %0d", core_edge, ring_edge);
  endtask

  task automatic start_run(string name, int policy);
    load_case(name);
    watchdog_ns = (real'(case_beats) * BEAT_CYCLES + 300000.0) * 2.0 * core_half_ns;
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
    if (segment_figure)
      $display("FIGURE segment_cycles %0d", status[44:31]);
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
    start_stream();
    wait (stream_done);
    core_cycles(9000);
    check_collected("noise", BURST_SLOT);
    check_computed("noise");
    final_status("after the bursts", open_config, 2, 0, 0, 0, status);
  endtask

  // Searches started at every beat position of a buffer word, each followed by a status read
  task automatic run_beat_positions();
    logic [63:0] status;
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
    for (int k = 0; k < search_count; k++) begin
      int busy;
      wait_beat(search_busy_end[k] + 4);
      config_write(config_frame(case_config));
      busy = (k + 1 < search_count && core_edge >= beat_edge(search_beat[k + 1])) ? -1 : 0;
      status_read(config_frame(case_config), status);
      check_status($sformatf("after search %0d", k), status, case_config, busy, sweep_cycles, k + 1,
                   stream_ignored, 0, 0);
    end
    wait (stream_done);
    wait_reports(2000);
    check_all_received("beat_positions");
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
    wait_beat(search_busy_end[0] + 4);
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
    if (core_edge >= beat_edge(search_busy_end[1] - 200))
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
    int edges;
    setup = trial;
    setup[7:0] = ~trial[7:0];
    $display("core_reset: %s, frame %07h after %07h with a search held busy", label, trial, setup);
    hold_search(setup);
    ring_start_update(config_frame(trial));
    @(negedge clk_ring);
    edges = 0;
    while (edges < LATEST_STATUS_EDGE && ring_so !== 1'b1) begin
      @(negedge clk_ring);
      edges++;
    end
    if (ring_so === 1'b1)
      $display("core_reset: %s: status loaded on ring edge %0d after the update", label, edges);
    else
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
    wait_beat(search_beat[0] + 700);
    $display("core_reset: reset during search 0 after %0d updates", ring_updates);
    rst_core_n = 1'b0;
    release_beat = search_beat[0] + 702;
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
    release_beat = (int'(core_edge - stream_edge0) + 3 * BEAT_CYCLES) / BEAT_CYCLES;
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
      "beat_positions": run_beat_positions();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "segments": run_case("segments_zero", READY_HIGH, 1'b0, 1'b0);
      "saturation": run_saturation();
      "queue_full": run_queue_full();
      "strobe_rules": run_strobe_rules();
      "noise": run_noise();
      "set_level": run_set_level();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    core_cycles(10);
    finish_run();
  end

endmodule
