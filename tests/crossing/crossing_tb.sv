// Crossing skew unit test

`timescale 1ns/1ps

module crossing_tb;

  localparam realtime CORE_PERIOD = 7.2338ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam int WATCH_CORE_CYCLES = 60;
  localparam int WATCH_RING_EDGES = 30;

  // Threshold 2.5, five segments, code 4321, searcher enabled
  localparam logic [25:0] GOOD_CONFIG = {1'b1, 13'd4321, 4'd4, 8'h28};
  localparam logic [63:0] GOOD_FRAME = {30'd0, GOOD_CONFIG, 8'hA5};
  localparam logic [55:0] SNAPSHOT = 56'h9A_BCDE_F012_3456;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #13.1ns;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("crossing: ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Core side, with the ring's outputs driven here
  logic        core_rst_n = 1'b0;
  logic        rst_ring_sync_n = 1'b0;
  logic [25:0] shadow_config = '0;
  logic        shadow_good = 1'b0;
  logic        update_toggle = 1'b0;
  logic [55:0] control_snapshot;
  logic        control_ack;
  logic        control_ready;
  logic        cfg_enable;
  logic [12:0] cfg_code;
  logic [3:0]  cfg_segments;
  logic [7:0]  cfg_threshold;

  bp_control u_control (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rst_ring_sync_n (rst_ring_sync_n),
    .test_mode       (1'b0),
    .shadow_config   (shadow_config),
    .shadow_good     (shadow_good),
    .update_toggle   (update_toggle),
    .status_snapshot (control_snapshot),
    .ack_toggle      (control_ack),
    .core_ready      (control_ready),
    .cfg_enable      (cfg_enable),
    .cfg_code        (cfg_code),
    .cfg_segments    (cfg_segments),
    .cfg_threshold   (cfg_threshold),
    .busy            (1'b0),
    .longest_sweep   (14'd0),
    .search_done     (1'b0),
    .strobe_ignored  (1'b0),
    .report_dropped  (1'b0)
  );

  // Ring side, with the core's outputs driven here
  logic        ring_rst_n = 1'b0;
  logic        core_ready = 1'b0;
  logic        ring_si = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_so;
  logic [25:0] ring_shadow;
  logic        ring_shadow_good;
  logic        ring_toggle;
  logic [55:0] status_snapshot = '0;
  logic        ack_toggle = 1'b0;

  bp_ring u_ring (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .core_ready      (core_ready),
    .ring_si         (ring_si),
    .ring_update     (ring_update),
    .ring_so         (ring_so),
    .shadow_config   (ring_shadow),
    .shadow_good     (ring_shadow_good),
    .update_toggle   (ring_toggle),
    .status_snapshot (status_snapshot),
    .ack_toggle      (ack_toggle)
  );

  function automatic logic [25:0] core_config();
    return {cfg_enable, cfg_code, cfg_segments, cfg_threshold};
  endfunction

  // Load the good configuration through a toggle flip and wait for its acknowledge
  task automatic control_load();
    logic ack_before;
    ack_before = control_ack;
    @(negedge clk_core);
    shadow_config = GOOD_CONFIG;
    shadow_good = 1'b1;
    update_toggle = ~update_toggle;
    repeat (12) @(negedge clk_core);
    if (core_config() != GOOD_CONFIG)
      fail($sformatf("the core holds %07h after a good frame, expected %07h", core_config(), GOOD_CONFIG));
    if (control_ack == ack_before)
      fail("the core did not acknowledge a good frame");
  endtask

  // Clear the toggle and assert the ring reset on falling edges a given number of core edges apart.
  // A positive skew clears the toggle first. The shadow is held data, which a reset leaves as it is.
  task automatic control_ring_reset(int skew);
    logic ack_before;
    logic [25:0] config_before;
    int toggle_at;
    int reset_at;
    ack_before = control_ack;
    config_before = core_config();
    toggle_at = skew > 0 ? 0 : -skew;
    reset_at = skew > 0 ? skew : 0;
    for (int cycle = 0; cycle <= (toggle_at > reset_at ? toggle_at : reset_at); cycle++) begin
      @(negedge clk_core);
      if (cycle == toggle_at)
        update_toggle = 1'b0;
      if (cycle == reset_at)
        rst_ring_sync_n = 1'b0;
    end

    // Hold the ring reset for two ring periods, then watch
    repeat (11) @(negedge clk_core);
    rst_ring_sync_n = 1'b1;
    for (int cycle = 0; cycle < WATCH_CORE_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (control_ack != ack_before) begin
        fail($sformatf("the acknowledge toggle flipped by cycle %0d after a ring reset with skew %0d ended", cycle, skew));
        break;
      end
      if (core_config() != config_before || !cfg_enable) begin
        fail($sformatf("the configuration changed to %07h after a ring reset with skew %0d", core_config(), skew));
        break;
      end
    end
  endtask

  task automatic run_control();
    $display("crossing: core side, update toggle against the synchronized ring reset");
    repeat (3) @(negedge clk_core);
    core_rst_n = 1'b1;
    rst_ring_sync_n = 1'b1;
    repeat (8) @(negedge clk_core);
    for (int skew = 1; skew >= -1; skew--) begin
      if (update_toggle == 1'b0)
        control_load();
      control_ring_reset(skew);
      $display("crossing: core side, skew %0d: configuration %07h, enable %0d, acknowledge %0d", skew, core_config(),
               cfg_enable, control_ack);
    end
  endtask

  // Shift a frame in and raise ring_update, leaving it high
  task automatic ring_write(logic [63:0] frame);
    for (int i = 0; i < 64; i++) begin
      @(negedge clk_ring);
      ring_update = 1'b0;
      ring_si = frame[i];
    end
    @(negedge clk_ring);
    ring_update = 1'b1;
  endtask

  // Count toggle flips and status loads over ring edges
  task automatic ring_watch(int edges, inout logic last_toggle, inout int flips, inout int loads);
    repeat (edges) begin
      @(negedge clk_ring);
      if (ring_toggle != last_toggle)
        flips++;
      last_toggle = ring_toggle;
      if (ring_so)
        loads++;
    end
  endtask

  // Clear the acknowledge toggle and the ready flag a given number of ring edges apart.
  // A positive skew clears the acknowledge first. The snapshot is held data, which a reset leaves as it is.
  task automatic ring_core_reset(int skew);
    logic last_toggle;
    int flips;
    int loads;
    int toggle_at;
    int ready_at;

    // Acknowledge one update so that the toggle is at 1, then make the next one
    if (ack_toggle == 1'b0) begin
      ring_write(GOOD_FRAME);
      repeat (2) @(negedge clk_ring);
      status_snapshot = SNAPSHOT;
      ack_toggle = 1'b1;
      repeat (6) @(negedge clk_ring);
      if (ring_so !== 1'b1)
        fail("no status returned for a plain update");
    end
    ring_write(GOOD_FRAME);
    last_toggle = ring_toggle;
    flips = 0;
    loads = 0;
    ring_watch(1, last_toggle, flips, loads);
    if (flips != 1)
      fail($sformatf("the update gave %0d toggle flips", flips));

    // The core reset
    flips = 0;
    toggle_at = skew > 0 ? 0 : -skew;
    ready_at = skew > 0 ? skew : 0;
    for (int edge_count = 0; edge_count <= (toggle_at > ready_at ? toggle_at : ready_at); edge_count++) begin
      if (edge_count == toggle_at)
        ack_toggle = 1'b0;
      if (edge_count == ready_at)
        core_ready = 1'b0;
      ring_watch(1, last_toggle, flips, loads);
    end

    // Hold the core in reset for three ring periods, then watch for the repeated request
    ring_watch(3, last_toggle, flips, loads);
    core_ready = 1'b1;
    ring_watch(WATCH_RING_EDGES, last_toggle, flips, loads);
    $display("crossing: ring side, skew %0d: %0d toggle flips, %0d edges with a status loaded", skew, flips, loads);
    if (loads != 0)
      fail($sformatf("a status was loaded after a core reset with skew %0d", skew));
    if (flips != 1)
      fail($sformatf("the request was issued %0d times after a core reset with skew %0d, expected once", flips, skew));

    // Acknowledge the repeated request
    status_snapshot = SNAPSHOT;
    ack_toggle = ~ack_toggle;
    ring_watch(6, last_toggle, flips, loads);
    if (loads == 0)
      fail($sformatf("no status was loaded for the repeated request with skew %0d", skew));
  endtask

  task automatic run_ring();
    $display("crossing: ring side, acknowledge toggle against the core's ready flag");
    repeat (3) @(negedge clk_ring);
    ring_rst_n = 1'b1;
    core_ready = 1'b1;
    repeat (6) @(negedge clk_ring);
    for (int skew = 1; skew >= -1; skew--)
      ring_core_reset(skew);
  endtask

  initial begin
    fork
      run_control();
      run_ring();
    join
    if (errors != 0) begin
      $display("crossing: FAIL, %0d errors", errors);
      $fatal(1, "crossing: FAIL");
    end
    $display("crossing: PASS");
    $finish;
  end

  initial begin
    #200us;
    $display("crossing: FAIL, watchdog expired");
    $fatal(1, "crossing: FAIL");
  end

endmodule
