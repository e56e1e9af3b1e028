// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 40ns;
  localparam int REPORT_LIMIT = 5;

  logic        clk = 1'b0;
  logic [47:0] report_data;
  logic        report_valid;
  logic        ring_so;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Both clocks run at the shift period in phase, reset pins high, scan on
  bearing_prach dut (
    .clk_core      (clk),
    .clk_ring      (clk),
    .rst_core_n    (1'b1),
    .rst_ring_n    (1'b1),
    .s_axis_tdata  (16'h0000),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (5'h00),
    .report_data   (report_data),
    .report_valid  (report_valid),
    .report_ready  (1'b0),
    .ring_si       (1'b0),
    .ring_update   (1'b0),
    .ring_so       (ring_so),
    .scan_in       (scan_in),
    .scan_en       (1'b1),
    .scan_out      (scan_out),
    .test_mode     (1'b1)
  );

  `include "scan_chains.svh"

  // Each chain has its own pseudo-random pattern, long enough to pass through the longest chain twice
  localparam int CYCLES = 2 * LONGEST + 32;
  localparam int PROBE_FIRST = LONGEST + 8;
  localparam int PROBE_CYCLES = 16;

  logic pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int misplaced [CHAINS];
  bit seen_misplaced [CHAINS][LONGEST];

  always #(PERIOD / 2) clk = ~clk;

  // Fill the patterns from a 31-bit maximal-length sequence, one seed a chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      state = 31'h1234567 + 31'(chain) * 31'h0badcafe;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      misplaced[chain] = 0;
    end
  end

  function automatic void compare_output(int chain, int cycle);
    automatic int length = CHAIN_LENGTH[chain];
    automatic logic expected;
    if (length == 0 || cycle < length)
      return;
    expected = pattern[chain][cycle - length];
    compared[chain]++;
    if ($isunknown(scan_out[chain])) begin
      unknown[chain]++;
      if (unknown[chain] <= REPORT_LIMIT)
        $display("scan: chain %0d bit %0d out is %b, expected %b", chain, cycle - length, scan_out[chain], expected);
    end else if (scan_out[chain] !== expected) begin
      wrong[chain]++;
      if (wrong[chain] <= REPORT_LIMIT)
        $display("scan: chain %0d bit %0d out is %b, expected %b", chain, cycle - length, scan_out[chain], expected);
    end
  endfunction

  // The flop at position p holds the bit shifted in p edges ago
  // Several cycles are compared, because two neighbours that hold the same bit look alike in one.
  function automatic void compare_state(int chain, int cycle);
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
      if (chain_state[chain][position] !== pattern[chain][cycle - 1 - position] && !seen_misplaced[chain][position]) begin
        seen_misplaced[chain][position] = 1'b1;
        misplaced[chain]++;
        if (misplaced[chain] <= REPORT_LIMIT)
          $display("scan: chain %0d position %0d holds %b, expected %b", chain, position, chain_state[chain][position], pattern[chain][cycle - 1 - position]);
      end
    end
  endfunction

  initial begin
    automatic int failed = 0;
    $timeformat(-9, 1, " ns", 8);
    $display("scan: %0d chains, the longest %0d flops, %0d shift cycles of %t", CHAINS, LONGEST, CYCLES, PERIOD);

    // Shift: compare each output before the edge, then drive the next input bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare_output(chain, cycle);
        if (cycle >= PROBE_FIRST && cycle < PROBE_FIRST + PROBE_CYCLES)
          compare_state(chain, cycle);
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0 && cycle != 0)
        $display("scan: %0d of %0d cycles", cycle, CYCLES);
    end

    // Verdict for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit good = CHAIN_LENGTH[chain] > 0 && compared[chain] > CHAIN_LENGTH[chain]
        && wrong[chain] == 0 && unknown[chain] == 0 && misplaced[chain] == 0;
      $display("scan: chain %0d on %s, length %0d, %0d bits compared, %0d wrong, %0d unknown, %0d flops out of place: %s",
               chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], compared[chain], wrong[chain], unknown[chain],
               misplaced[chain], good ? "PASS" : "FAIL");
      if (!good)
        failed++;
    end
    if (failed != 0)
      $error("scan: FAIL, %0d of %0d chains", failed, CHAINS);
    else
      $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
