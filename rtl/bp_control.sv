// Core control and status

module bp_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_ring_sync_n,
  input  logic        test_mode,
  input  logic [42:0] shadow_config,
  input  logic        shadow_good,
  input  logic        update_toggle,
  output logic [55:0] status_snapshot,
  output logic        ack_toggle,
  output logic        core_ready,
  output logic        cfg_enable,
  output logic [12:0] cfg_code,
  output logic [3:0]  cfg_segments,
  output logic [7:0]  cfg_threshold,
  output logic [15:0] cfg_exclusions,
  input  logic        busy,
  input  logic [13:0] longest_sweep,
  input  logic        search_done,
  input  logic        strobe_ignored,
  input  logic        report_dropped
);

  localparam logic [7:0] DEFAULT_THRESHOLD = 8'h40;
  localparam logic [1:0] SETTLE_CYCLES     = 2'd3;
  localparam logic [2:0] READY_DELAY       = 3'd7;

  logic       ring_running;
  logic       update_sync;
  logic       update_last;
  logic       update_changed;
  logic [1:0] settle_count;
  logic       request;
  logic       snapshot_load;
  logic       ack_flip;
  logic [6:0] searches_completed;
  logic [3:0] strobes_ignored;
  logic [3:0] reports_dropped;
  logic [2:0] ready_count;
  logic       cfg_status_page;
  logic       config_clk;
  logic       snapshot_clk;

  // Synchronize the ring reset and the update toggle
  bp_sync u_sync_ring_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (rst_ring_sync_n),
    .data_out (ring_running)
  );

  bp_sync u_sync_update (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (update_toggle),
    .data_out (update_sync)
  );

  // Count cycles since both sides left reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (!ring_running) begin
      settle_count <= 2'd0;
    end else if (settle_count != SETTLE_CYCLES) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // Register the toggle change before acting on it
  // A ring reset clears the toggle and the reset itself together, and the
  // two synchronizers may resolve one edge apart, so the change waits one
  // cycle for the ring reset to mask it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_last    <= 1'b0;
      update_changed <= 1'b0;
    end else begin
      update_last    <= update_sync;
      update_changed <= update_sync ^ update_last;
    end
  end

  assign request = update_changed & ring_running & (settle_count == SETTLE_CYCLES);

  // Load the configuration from a good frame
  // The gate opens on every request and the load keeps its full condition,
  // because shadow_good comes from clk_ring and must not reach the gate's
  // enable, and because test_mode opens the gate on every edge.
  bp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (request),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= DEFAULT_THRESHOLD;
      cfg_segments  <= 4'd0;
      cfg_code      <= 13'd0;
      cfg_enable    <= 1'b0;
      cfg_exclusions <= 16'd0;
      cfg_status_page <= 1'b0;
    end else if (request && shadow_good) begin
      cfg_threshold <= shadow_config[7:0];
      cfg_segments  <= shadow_config[11:8];
      cfg_code      <= shadow_config[24:12];
      cfg_enable    <= shadow_config[25];
      cfg_exclusions <= shadow_config[41:26];
      cfg_status_page <= shadow_config[42];
    end
  end

  // Sequence the snapshot and the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_load <= 1'b0;
      ack_flip      <= 1'b0;
    end else begin
      snapshot_load <= request;
      ack_flip      <= snapshot_load;
    end
  end

  // Take the status snapshot
  // The snapshot has no reset. The ring may load it after a core reset has
  // begun, so a reset must not change it while it crosses.
  bp_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  // The load keeps its condition, because test_mode opens the gate on every
  // edge and the snapshot must not change while it crosses.
  // Page 1 puts the exclusions over the counter's low bits and the sweep's
  // high bits.
  always_ff @(posedge snapshot_clk) begin
    if (snapshot_load) begin
      status_snapshot <= {reports_dropped,
                          strobes_ignored,
                          searches_completed[6:5],
                          cfg_status_page ? cfg_exclusions
                                          : {searches_completed[4:0], longest_sweep[13:3]},
                          longest_sweep[2:0],
                          busy,
                          cfg_enable,
                          cfg_code,
                          cfg_segments,
                          cfg_threshold};
    end
  end

  // Flip the acknowledge toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (ack_flip) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // Raise the ready flag eight cycles after the reset
  // The ring sees a core reset only through this flag. Held low for at least
  // nine cycles, it spans a clk_ring period even for a one-cycle reset, and it
  // rises after this side's own masking of the update toggle has ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 3'd0;
      core_ready  <= 1'b0;
    end else if (ready_count != READY_DELAY) begin
      ready_count <= ready_count + 3'd1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Count completed searches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searches_completed <= 7'd0;
    end else if (search_done) begin
      searches_completed <= searches_completed + 7'd1;
    end
  end

  // Count ignored strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobes_ignored <= 4'd0;
    end else if (strobe_ignored && strobes_ignored != 4'hF) begin
      strobes_ignored <= strobes_ignored + 4'd1;
    end
  end

  // Count dropped reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reports_dropped <= 4'd0;
    end else if (report_dropped && reports_dropped != 4'hF) begin
      reports_dropped <= reports_dropped + 4'd1;
    end
  end

endmodule
