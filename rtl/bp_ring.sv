// Register ring

module bp_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        ring_si,
  input  logic        ring_update,
  output logic        ring_so,
  output logic [42:0] shadow_config,
  output logic        shadow_good,
  output logic        update_toggle,
  input  logic [55:0] status_snapshot,
  input  logic        ack_toggle
);

  localparam logic [7:0] CHECK_FIELD   = 8'hA5;
  localparam logic [3:0] STATUS_MARKER = 4'h5;
  localparam logic [3:0] NO_STATUS     = 4'h0;
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic [63:0] shift_reg;
  logic        update_last;
  logic        update_edge;
  logic        frame_good;
  logic [3:0]  bad_frames;
  logic        core_running;
  logic        ack_sync;
  logic        ack_last;
  logic        ack_changed;
  logic [1:0]  settle_count;
  logic        detector_live;
  logic        status_load;
  logic        request_pending;
  logic        request_lost;
  logic        reissue;

  // Synchronize the core's ready flag and the acknowledge toggle
  bp_sync u_sync_core_ready (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_ready),
    .data_out (core_running)
  );

  bp_sync u_sync_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  // Detect the update edge
  // The level is taken as high in reset, so an update needs an edge with
  // ring_update low after the reset ends. A level held through the reset is
  // never an update, and the earliest update (the fourth edge after the pin
  // rises) is late enough for its status to pass the detector's masking.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_last <= 1'b1;
    end else begin
      update_last <= ring_update;
    end
  end

  assign update_edge = ring_update & ~update_last;
  assign frame_good  = shift_reg[7:0] == CHECK_FIELD;

  // Count cycles since both sides left reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (!core_running) begin
      settle_count <= 2'd0;
    end else if (settle_count != SETTLE_CYCLES) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign detector_live = core_running & (settle_count == SETTLE_CYCLES);

  // Register the acknowledge change before acting on it
  // A core reset clears the toggle and the reset itself in the same instant,
  // but each crosses through its own synchronizer and may arrive one edge
  // apart. The extra stage lets the core reset mask that change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_last    <= 1'b0;
      ack_changed <= 1'b0;
    end else begin
      ack_last    <= ack_sync;
      ack_changed <= ack_sync ^ ack_last;
    end
  end

  // An acknowledge that meets an update edge belongs to the request before it
  assign status_load = ring_update & ~update_edge & ack_changed & detector_live;

  // Track the request until its acknowledge
  // A request that meets a core reset is followed there without being acted
  // on, so it is marked lost and issued again once the masking has ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (update_edge) begin
      request_pending <= 1'b1;
    end else if (ack_changed && detector_live) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_lost <= 1'b0;
    end else if (reissue) begin
      request_lost <= 1'b0;
    end else if (request_pending && !core_running) begin
      request_lost <= 1'b1;
    end
  end

  assign reissue = request_lost & detector_live;

  // Shift, or load the returned status
  // The update clears the status marker, so a frame that no status replaced
  // before ring_update fell is read back as carrying no status.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_reg <= 64'd0;
    end else if (ring_update) begin
      if (update_edge) begin
        shift_reg[3:0] <= NO_STATUS;
      end else if (status_load) begin
        shift_reg <= {bad_frames, status_snapshot, STATUS_MARKER};
      end
    end else begin
      shift_reg <= {ring_si, shift_reg[63:1]};
    end
  end

  assign ring_so = shift_reg[0];

  // Copy a good frame to the shadow
  // The check field is shifted in first, so a frame that lost its first bits
  // to a ring reset shows zeros there and is refused.
  // The shadow and its flag have no reset. The core may load them after a
  // ring reset has begun, so a reset must not change them while they cross.
  always_ff @(posedge clk) begin
    if (update_edge && frame_good) begin
      shadow_config <= shift_reg[50:8];
    end
  end

  // Flag the frame
  always_ff @(posedge clk) begin
    if (update_edge) begin
      shadow_good <= frame_good;
    end
  end

  // Flip the toggle for an update or a lost request
  // When both come on one edge, a single flip carries the newer frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_toggle <= 1'b0;
    end else if (update_edge || reissue) begin
      update_toggle <= ~update_toggle;
    end
  end

  // Count bad frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_frames <= 4'd0;
    end else if (update_edge && !frame_good && bad_frames != 4'hF) begin
      bad_frames <= bad_frames + 4'd1;
    end
  end

endmodule
