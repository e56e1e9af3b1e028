// PRACH preamble searcher

module bearing_prach #(
  parameter int CHIPS_PER_CYCLE = 8
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic [4:0]  s_axis_tuser,
  output logic [47:0] report_data,
  output logic        report_valid,
  input  logic        report_ready,
  input  logic        ring_si,
  input  logic        ring_update,
  output logic        ring_so,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched to these ports after placement
  input  logic [7:0]  scan_in,
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        test_mode
);

  localparam int BANKS = 16 / CHIPS_PER_CYCLE;
  localparam int OFFSET_BITS = (CHIPS_PER_CYCLE == 4) ? 4 : 3;

  // The ring's synchronized reset also enters a clk_core synchronizer as data,
  // for the crossing's edge detector.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_ring_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_core_sync_n;
  logic rst_east_n;

  logic [42:0] shadow_config;
  logic shadow_good;
  logic update_toggle;
  logic [55:0] status_snapshot;
  logic ack_toggle;
  logic core_ready;

  logic cfg_enable;
  logic [12:0] cfg_code;
  logic [3:0] cfg_segments;
  logic [7:0] cfg_threshold;
  logic [15:0] cfg_exclusions;
  logic [15:0] exclusions;
  logic busy;
  logic [13:0] longest_sweep;
  logic strobe_ignored;
  logic search_done;
  logic report_dropped;
  logic back_end_active;

  logic [7:0] threshold_k;
  logic [3:0] slot_number;
  logic store_valid;
  logic store_phase;
  logic [2:0] store_lane;
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic ram_write_phase;
  logic capture_load;
  logic [63:0] read_word0;
  logic [63:0] read_word1;

  logic code_load;
  logic code_step;
  logic code_restart;
  logic code_advance;
  logic [CHIPS_PER_CYCLE-1:0] code;

  logic correlator_enable;
  logic [OFFSET_BITS-1:0] window_offset;
  logic low_from_first;
  logic low_from_read;
  logic high_from_last;
  logic first_boundary_load;
  logic last_boundary_load;
  logic [BANKS-1:0] bank_enable;
  logic restart_sums;
  logic hold_load;
  logic output_load;

  logic sums_valid;
  logic [6:0] sums_delay;
  logic sums_first_segment;
  logic sums_last_segment;
  logic [1151:0] sums;

  // Drive the scan outputs low until the chains are stitched
  assign scan_out = '0;

  // Resets
  bp_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_sync_n)
  );

  bp_reset_sync u_reset_east (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_east_n)
  );

  bp_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_pin_n (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (rst_ring_sync_n)
  );

  // Register ring and its crossings
  bp_ring u_ring (
    .clk             (clk_ring),
    .rst_n           (rst_ring_sync_n),
    .core_ready      (core_ready),
    .ring_si         (ring_si),
    .ring_update     (ring_update),
    .ring_so         (ring_so),
    .shadow_config   (shadow_config),
    .shadow_good     (shadow_good),
    .update_toggle   (update_toggle),
    .status_snapshot (status_snapshot),
    .ack_toggle      (ack_toggle)
  );

  bp_control u_control (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .rst_ring_sync_n (rst_ring_sync_n),
    .test_mode       (test_mode),
    .shadow_config   (shadow_config),
    .shadow_good     (shadow_good),
    .update_toggle   (update_toggle),
    .status_snapshot (status_snapshot),
    .ack_toggle      (ack_toggle),
    .core_ready      (core_ready),
    .cfg_enable      (cfg_enable),
    .cfg_code        (cfg_code),
    .cfg_segments    (cfg_segments),
    .cfg_threshold   (cfg_threshold),
    .cfg_exclusions  (cfg_exclusions),
    .busy            (busy),
    .longest_sweep   (longest_sweep),
    .search_done     (search_done),
    .strobe_ignored  (strobe_ignored),
    .report_dropped  (report_dropped)
  );

  // Front end
  bp_sequencer #(
    .CHIPS_PER_CYCLE (CHIPS_PER_CYCLE)
  ) u_sequencer (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .test_mode           (test_mode),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tuser        (s_axis_tuser),
    .cfg_enable          (cfg_enable),
    .cfg_segments        (cfg_segments),
    .cfg_threshold       (cfg_threshold),
    .cfg_exclusions      (cfg_exclusions),
    .search_done         (search_done),
    .back_end_active     (back_end_active),
    .busy                (busy),
    .longest_sweep       (longest_sweep),
    .strobe_ignored      (strobe_ignored),
    .threshold_k         (threshold_k),
    .exclusions          (exclusions),
    .slot_number         (slot_number),
    .store_valid         (store_valid),
    .store_phase         (store_phase),
    .store_lane          (store_lane),
    .ram_enable          (ram_enable),
    .ram_write           (ram_write),
    .ram_address         (ram_address),
    .ram_write_phase     (ram_write_phase),
    .capture_load        (capture_load),
    .code_load           (code_load),
    .code_step           (code_step),
    .code_restart        (code_restart),
    .code_advance        (code_advance),
    .correlator_enable   (correlator_enable),
    .window_offset       (window_offset),
    .low_from_first      (low_from_first),
    .low_from_read       (low_from_read),
    .high_from_last      (high_from_last),
    .first_boundary_load (first_boundary_load),
    .last_boundary_load  (last_boundary_load),
    .bank_enable         (bank_enable),
    .restart_sums        (restart_sums),
    .hold_load           (hold_load),
    .output_load         (output_load),
    .sums_valid          (sums_valid),
    .sums_delay          (sums_delay),
    .sums_first_segment  (sums_first_segment),
    .sums_last_segment   (sums_last_segment)
  );

  bp_sample_buffer u_buffer0 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .sample          (s_axis_tdata[7:0]),
    .store_valid     (store_valid),
    .store_phase     (store_phase),
    .store_lane      (store_lane),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_phase (ram_write_phase),
    .read_word       (read_word0)
  );

  bp_sample_buffer u_buffer1 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .sample          (s_axis_tdata[15:8]),
    .store_valid     (store_valid),
    .store_phase     (store_phase),
    .store_lane      (store_lane),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_phase (ram_write_phase),
    .read_word       (read_word1)
  );

  bp_code_generator #(
    .CHIPS_PER_CYCLE (CHIPS_PER_CYCLE)
  ) u_code (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_mode   (test_mode),
    .load        (code_load),
    .code_number (cfg_code),
    .step        (code_step),
    .restart     (code_restart),
    .advance     (code_advance),
    .code        (code)
  );

  bp_correlator #(
    .CHIPS_PER_CYCLE (CHIPS_PER_CYCLE)
  ) u_correlator0 (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .test_mode           (test_mode),
    .clock_enable        (correlator_enable),
    .read_word           (read_word0),
    .capture_load        (capture_load),
    .window_offset       (window_offset),
    .low_from_first      (low_from_first),
    .low_from_read       (low_from_read),
    .high_from_last      (high_from_last),
    .first_boundary_load (first_boundary_load),
    .last_boundary_load  (last_boundary_load),
    .code                (code),
    .bank_enable         (bank_enable),
    .restart_sums        (restart_sums),
    .hold_load           (hold_load),
    .output_load         (output_load),
    .sums                (sums[575:0])
  );

  bp_correlator #(
    .CHIPS_PER_CYCLE (CHIPS_PER_CYCLE)
  ) u_correlator1 (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .test_mode           (test_mode),
    .clock_enable        (correlator_enable),
    .read_word           (read_word1),
    .capture_load        (capture_load),
    .window_offset       (window_offset),
    .low_from_first      (low_from_first),
    .low_from_read       (low_from_read),
    .high_from_last      (high_from_last),
    .first_boundary_load (first_boundary_load),
    .last_boundary_load  (last_boundary_load),
    .code                (code),
    .bank_enable         (bank_enable),
    .restart_sums        (restart_sums),
    .hold_load           (hold_load),
    .output_load         (output_load),
    .sums                (sums[1151:576])
  );

  // Back end
  bp_back_end u_back_end (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .rst_east_n         (rst_east_n),
    .test_mode          (test_mode),
    .sums_valid         (sums_valid),
    .sums_delay         (sums_delay),
    .sums_first_segment (sums_first_segment),
    .sums_last_segment  (sums_last_segment),
    .sums               (sums),
    .threshold_k        (threshold_k),
    .slot_number        (slot_number),
    .exclusions         (exclusions),
    .report_data        (report_data),
    .report_valid       (report_valid),
    .report_ready       (report_ready),
    .search_done        (search_done),
    .report_dropped     (report_dropped),
    .active             (back_end_active)
  );

endmodule
