// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb #(
  parameter int CHIPS_PER_CYCLE = 8
);

  localparam realtime CORE_PERIOD = 7.2338ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam int IDLE_CYCLES = 300;
  localparam int SETTLE_EDGES = 3;
  localparam int REPORT_LIMIT = 10;

  // Threshold 4.0, four segments, code 1234, searcher enabled, check field 0xA5
  localparam logic [63:0] CONFIG_FRAME = {30'd0, 1'b1, 13'd1234, 4'd3, 8'h40, 8'hA5};

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [4:0]  s_axis_tuser;
  logic [47:0] report_data;
  logic        report_valid;
  logic        report_ready;
  logic        ring_si;
  logic        ring_update;
  logic        ring_so;
  logic [7:0]  scan_in;
  logic        scan_en;
  logic [7:0]  scan_out;
  logic        test_mode;

  int core_edges = 0;
  int ring_edges = 0;
  logic core_pin_last = 1'b0;
  logic ring_pin_last = 1'b0;
  int checks = 0;
  int unknowns = 0;
  logic [63:0] status_frame;
  bit status_good;

  // The netlist has no parameters, so a width of 0 instantiates it as it is
  if (CHIPS_PER_CYCLE == 0) begin : netlist
    bearing_prach dut (.*);
  end else begin : rtl
    bearing_prach #(
      .CHIPS_PER_CYCLE (CHIPS_PER_CYCLE)
    ) dut (.*);
  end

  // Clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // Count rising edges since each reset pin last changed
  always @(posedge clk_core) begin
    core_edges = (rst_core_n === core_pin_last) ? core_edges + 1 : 1;
    core_pin_last = rst_core_n;
  end

  always @(posedge clk_ring) begin
    ring_edges = (rst_ring_n === ring_pin_last) ? ring_edges + 1 : 1;
    ring_pin_last = rst_ring_n;
  end

  function automatic void expect_known(string name, logic [47:0] value, string phase);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("xcheck: %t %s is %0h %s", $realtime, name, value, phase);
    end
  endfunction

  // Check the core outputs between edges once the core reset has acted
  // The scan outputs are left out: in functional mode each shows the last
  // flop of its chain, which after stitching can be an SRAM capture register
  // holding the SRAM's unwritten content. The scan shift simulation checks
  // them in shift mode.
  always @(negedge clk_core) begin
    if (core_edges >= SETTLE_EDGES) begin
      automatic string phase = rst_core_n ? "after the core reset" : "in the core reset";
      expect_known("report_valid", report_valid, phase);
      if (report_valid === 1'b1)
        expect_known("report_data", report_data, phase);
    end
  end

  // Check the ring outputs the same way
  always @(negedge clk_ring) begin
    if (ring_edges >= SETTLE_EDGES) begin
      automatic string phase = rst_ring_n ? "after the ring reset" : "in the ring reset";
      expect_known("ring_so", ring_so, phase);
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Drive every input and assert both resets
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    report_ready = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    $display("xcheck: %s, both resets asserted from X with the clocks running",
             CHIPS_PER_CYCLE == 0 ? "netlist" : $sformatf("RTL at %0d chips a cycle", CHIPS_PER_CYCLE));

    // Release the pins away from the clock edges
    #(8 * RING_PERIOD + 3.1ns);
    rst_core_n = 1'b1;
    #17.3ns;
    rst_ring_n = 1'b1;
    $display("xcheck: %t resets released", $realtime);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("xcheck: %t %0d idle core cycles, %0d checks, %0d unknown", $realtime, IDLE_CYCLES, checks, unknowns);

    // Shift in one configuration frame and update
    for (int index = 0; index < 64; index++) begin
      @(negedge clk_ring);
      ring_si = CONFIG_FRAME[index];
    end
    @(negedge clk_ring);
    ring_si = 1'b0;
    ring_update = 1'b1;
    repeat (8) @(negedge clk_ring);
    ring_update = 1'b0;

    // Shift out the status frame that the update returned
    for (int index = 0; index < 64; index++) begin
      status_frame[index] = ring_so;
      @(negedge clk_ring);
    end
    $display("xcheck: %t frame written, status %h", $realtime, status_frame);

    // Idle with report_ready high
    report_ready = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    $display("xcheck: %t %0d more idle core cycles, %0d checks, %0d unknown", $realtime, IDLE_CYCLES, checks, unknowns);

    // Verdict
    // The status frame must carry the configuration back, which shows that the update reached the core.
    status_good = status_frame[3:0] === 4'h5 && status_frame[29:4] === CONFIG_FRAME[33:8];
    if (!status_good)
      $display("xcheck: the status frame %h does not return the configuration %h", status_frame, CONFIG_FRAME[33:8]);
    if (unknowns != 0 || checks == 0 || !status_good)
      $error("xcheck: FAIL, %0d of %0d output checks unknown", unknowns, checks);
    else
      $display("xcheck: PASS, %0d output checks, none unknown", checks);
    $finish;
  end

endmodule
