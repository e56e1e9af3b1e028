// PRACH back end

module bp_back_end (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_east_n,
  input  logic          test_mode,
  input  logic          sums_valid,
  input  logic [6:0]    sums_delay,
  input  logic          sums_first_segment,
  input  logic          sums_last_segment,
  input  logic [1151:0] sums,
  input  logic [7:0]    threshold_k,
  input  logic [3:0]    slot_number,
  input  logic [15:0]   exclusions,
  output logic [47:0]   report_data,
  output logic          report_valid,
  input  logic          report_ready,
  output logic          search_done,
  output logic          report_dropped,
  output logic          active
);

  logic        update_clk;
  logic        update_enable;
  logic        detector_clk;
  logic        detector_enable;
  logic        issue_valid;
  logic [4:0]  issue_index;
  logic [6:0]  delay;
  logic        first_segment;
  logic        last_segment;
  logic [55:0] bin_i;
  logic [55:0] bin_q;
  logic [43:0] energy;
  logic        final_valid;
  logic [1:0]  final_bin;
  logic [1:0]  final_group;
  logic [63:0] final_sum;
  logic        store_busy;
  logic        detector_busy;
  logic        report_push;
  logic [47:0] report_entry;
  logic        reset_seen;

  // Clock gates, open from the sums pulse until the updates have drained
  assign update_enable = sums_valid || issue_valid || store_busy;
  assign detector_enable = (final_valid && last_segment) || detector_busy;

  bp_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_enable),
    .test_mode (test_mode),
    .gated_clk (update_clk)
  );

  bp_clock_gate u_detector_gate (
    .clk       (clk),
    .enable    (detector_enable),
    .test_mode (test_mode),
    .gated_clk (detector_clk)
  );

  // Hold the delay and its segment flags for the whole update
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      first_segment <= 1'b0;
      last_segment <= 1'b0;
    end else if (sums_valid) begin
      delay <= sums_delay;
      first_segment <= sums_first_segment;
      last_segment <= sums_last_segment;
    end
  end

  // Issue 24 word updates: bin, then signature group, then antenna
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
    end else if (sums_valid) begin
      issue_valid <= 1'b1;
      issue_index <= '0;
    end else if (issue_valid) begin
      issue_valid <= (issue_index != 5'd23);
      issue_index <= issue_index + 5'd1;
    end
  end

  bp_hadamard_bins u_hadamard (
    .clk          (update_clk),
    .rst_n        (rst_n),
    .sums         (sums),
    .update_index (issue_index),
    .bin_i        (bin_i),
    .bin_q        (bin_q)
  );

  bp_energy u_energy (
    .clk    (update_clk),
    .rst_n  (rst_n),
    .bin_i  (bin_i),
    .bin_q  (bin_q),
    .energy (energy)
  );

  bp_energy_store u_store (
    .clk           (update_clk),
    .sram_clk      (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .reset_seen    (reset_seen),
    .issue_valid   (issue_valid),
    .issue_index   (issue_index),
    .delay         (delay),
    .first_segment (first_segment),
    .energy        (energy),
    .final_valid   (final_valid),
    .final_bin     (final_bin),
    .final_group   (final_group),
    .final_sum     (final_sum),
    .busy          (store_busy)
  );

  bp_detector u_detector (
    .clk          (detector_clk),
    .rst_n        (rst_n),
    .reset_seen   (reset_seen),
    .final_valid  (final_valid),
    .final_bin    (final_bin),
    .final_group  (final_group),
    .final_sum    (final_sum),
    .delay        (delay),
    .last_segment (last_segment),
    .threshold_k  (threshold_k),
    .slot_number  (slot_number),
    .exclusions   (exclusions),
    .report_push  (report_push),
    .report_entry (report_entry),
    .search_done  (search_done),
    .busy         (detector_busy)
  );

  bp_report_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_east_n     (rst_east_n),
    .reset_seen     (reset_seen),
    .test_mode      (test_mode),
    .push           (report_push),
    .push_data      (report_entry),
    .report_data    (report_data),
    .report_valid   (report_valid),
    .report_ready   (report_ready),
    .report_dropped (report_dropped)
  );

  assign active = issue_valid || store_busy || detector_busy;

  // Flag the first reset for the checks here and in the units
  // A four-state simulation can begin with the reset high and every register
  // unknown, so the checks wait for the first reset. The flag runs on the
  // free clock because the units' gated clocks are stopped in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // A new delay arrives only after the previous one has drained
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_pulse_spacing : assert (!sums_valid || !(issue_valid || store_busy));
    end
  end

endmodule
