// Search sequencer and buffer schedule

module bp_sequencer #(
  parameter int CHIPS_PER_CYCLE = 8,
  localparam int OFFSET_BITS = (CHIPS_PER_CYCLE == 4) ? 4 : 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          s_axis_tvalid,
  input  logic [4:0]                    s_axis_tuser,
  input  logic                          cfg_enable,
  input  logic [3:0]                    cfg_segments,
  input  logic [7:0]                    cfg_threshold,
  input  logic [15:0]                   cfg_exclusions,
  input  logic                          search_done,
  input  logic                          back_end_active,
  output logic                          busy,
  output logic [13:0]                   longest_sweep,
  output logic                          strobe_ignored,
  output logic [7:0]                    threshold_k,
  output logic [15:0]                   exclusions,
  output logic [3:0]                    slot_number,
  output logic                          store_valid,
  output logic                          store_phase,
  output logic [2:0]                    store_lane,
  output logic                          ram_enable,
  output logic                          ram_write,
  output logic [7:0]                    ram_address,
  output logic                          ram_write_phase,
  output logic                          capture_load,
  output logic                          code_load,
  output logic                          code_step,
  output logic                          code_restart,
  output logic                          code_advance,
  output logic                          correlator_enable,
  output logic [OFFSET_BITS-1:0]        window_offset,
  output logic                          low_from_first,
  output logic                          low_from_read,
  output logic                          high_from_last,
  output logic                          first_boundary_load,
  output logic                          last_boundary_load,
  output logic [16/CHIPS_PER_CYCLE-1:0] bank_enable,
  output logic                          restart_sums,
  output logic                          hold_load,
  output logic                          output_load,
  output logic                          sums_valid,
  output logic [6:0]                    sums_delay,
  output logic                          sums_first_segment,
  output logic                          sums_last_segment
);

  localparam int C = CHIPS_PER_CYCLE;
  localparam int SLOTS = 256 / C;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BANKS = 16 / C;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam logic [SLOT_BITS-1:0] HALF_SLOT = SLOT_BITS'(SLOTS / 2);

  logic beat_valid;
  logic [4:0] beat_user;
  logic strobe;
  logic start;
  logic [10:0] write_position;
  logic [10:0] position;
  logic word_done;

  logic waiting;
  logic sweeping;
  logic sweep_first;
  logic sweep_last;
  logic [3:0] segment;
  logic [3:0] last_segment;
  logic [1:0] next_quarter;
  logic trigger;
  logic sweep_end;
  logic [13:0] sweep_cycles;
  logic [13:0] search_longest;

  logic [6:0] delay_index;
  logic [SLOT_BITS-1:0] slot;
  logic [2:0] offset;
  logic [4:0] group;
  logic odd_slot;
  logic slot_read;
  logic [6:0] read_word_index;

  logic [1:0] pending;
  logic [6:0] pending_word [2];
  logic write_now;
  logic write_phase_now;

  logic port_valid;
  logic [6:0] port_delay;
  logic [SLOT_BITS-1:0] port_slot;
  logic capture_valid;
  logic [6:0] capture_delay;
  logic [SLOT_BITS-1:0] capture_slot;
  logic [2:0] capture_offset;
  logic [4:0] capture_group;
  logic capture_upper;
  logic capture_closing;
  logic window_valid;
  logic [6:0] window_delay;
  logic [SLOT_BITS-1:0] window_slot;
  logic chip_valid;
  logic [6:0] chip_delay;
  logic [SLOT_BITS-1:0] chip_slot;
  logic sum_last;
  logic [6:0] sum_delay;
  logic [6:0] output_delay;
  logic reset_seen;
  logic start_clk;
  logic longest_clk;

  // Register the stream controls at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_user <= '0;
    end else begin
      beat_valid <= s_axis_tvalid;
      beat_user <= s_axis_tuser;
    end
  end

  // Re-anchor the write position at a starting strobe
  assign strobe = beat_valid && beat_user[0];
  assign start = strobe && cfg_enable && !busy;
  assign position = start ? '0 : write_position;
  assign word_done = beat_valid && position[3:1] == 3'd7;

  assign store_valid = beat_valid;
  assign store_phase = position[0];
  assign store_lane = position[3:1];
  assign code_load = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
    end else if (beat_valid) begin
      write_position <= position + 11'd1;
    end
  end

  // Start segment s with sample 512 s + 639, the last of buffer word 32 s + 39,
  // the last word that the sweep reads: every word that it reads is then
  // finished, and queued or written, however late the beats. In the circle of
  // 2,048 samples that sample sits at 127 in quarter s + 1.
  assign next_quarter = segment[1:0] + 2'd1;
  assign trigger = beat_valid && waiting && position[8:0] == 9'd127 && position[10:9] == next_quarter;
  assign sweep_end = sweeping && delay_index == 7'd127 && slot == LAST_SLOT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      segment <= '0;
      strobe_ignored <= 1'b0;
    end else begin
      strobe_ignored <= strobe && busy;
      if (start) begin
        busy <= 1'b1;
        waiting <= 1'b1;
        segment <= '0;
      end else begin
        if (search_done) begin
          busy <= 1'b0;
        end
        if (trigger) begin
          waiting <= 1'b0;
        end

        if (sweep_end && !sweep_last) begin
          segment <= segment + 4'd1;
          waiting <= 1'b1;
        end
      end
    end
  end

  // Take the search settings at the start
  bp_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_segment <= '0;
      threshold_k <= '0;
      slot_number <= '0;
      exclusions <= '0;
    end else begin
      last_segment <= (cfg_segments == 4'd0) ? 4'd1 : cfg_segments;
      threshold_k <= cfg_threshold;
      slot_number <= beat_user[4:1];
      exclusions <= cfg_exclusions;
    end
  end

  // Keep the longest sweep of the finished search
  bp_clock_gate u_longest_gate (
    .clk       (clk),
    .enable    (search_done && !start),
    .test_mode (test_mode),
    .gated_clk (longest_clk)
  );

  always_ff @(posedge longest_clk or negedge rst_n) begin
    if (!rst_n) begin
      longest_sweep <= '0;
    end else begin
      longest_sweep <= search_longest;
    end
  end

  // Step through 128 delays of 256 / C slots, even delays first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      sweep_first <= 1'b0;
      sweep_last <= 1'b0;
      delay_index <= '0;
      slot <= '0;
      sweep_cycles <= '0;
      search_longest <= '0;
    end else begin
      if (start) begin
        search_longest <= '0;
      end
      if (trigger) begin
        sweeping <= 1'b1;
        sweep_first <= segment == 4'd0;
        sweep_last <= segment == last_segment;
        delay_index <= '0;
        slot <= '0;
        sweep_cycles <= 14'd1;
      end else if (sweeping) begin
        slot <= slot + 1'b1;
        if (slot == LAST_SLOT) begin
          delay_index <= delay_index + 7'd1;
        end
        if (sweep_end) begin
          sweeping <= 1'b0;
          if (sweep_cycles > search_longest) begin
            search_longest <= sweep_cycles;
          end
        end else begin
          sweep_cycles <= sweep_cycles + 14'd1;
        end
      end
    end
  end

  // Decode the slot: read word t, or t + 1 when the delay is not aligned
  assign offset = delay_index[2:0];
  assign group = slot[SLOT_BITS-1 -: 5];
  assign odd_slot = (C == 4) && slot[0];
  assign slot_read = sweeping && !odd_slot && !(offset >= 3'd2 && group == 5'd31);
  assign read_word_index = {segment[1:0], 5'd0} + {4'd0, delay_index[5:3]} + {2'd0, group} + {6'd0, offset != 3'd0};

  // Write a finished word in a free slot, phase 0 first
  assign write_now = !slot_read && pending != 2'b00;
  assign write_phase_now = !pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_word[0] <= '0;
      pending_word[1] <= '0;
    end else begin
      for (int phase = 0; phase < 2; phase++) begin
        if (word_done && store_phase == phase[0]) begin
          pending[phase] <= 1'b1;
          pending_word[phase] <= position[10:4];
        end else if (write_now && write_phase_now == phase[0]) begin
          pending[phase] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_write_phase <= 1'b0;
    end else begin
      ram_enable <= slot_read || write_now;
      ram_write <= write_now;
      ram_address <= slot_read ? {read_word_index, delay_index[6]} : {pending_word[write_phase_now], write_phase_now};
      ram_write_phase <= write_phase_now;
    end
  end

  assign code_step = window_valid;

  // Carry the slot down the correlator pipeline
  assign capture_offset = capture_delay[2:0];
  assign capture_group = capture_slot[SLOT_BITS-1 -: 5];
  assign capture_upper = (C == 4) && capture_slot[0];
  assign capture_closing = capture_group == 5'd31 && capture_offset >= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_delay <= '0;
      port_slot <= '0;
      capture_load <= 1'b0;
      capture_valid <= 1'b0;
      capture_delay <= '0;
      capture_slot <= '0;
      window_offset <= '0;
      low_from_first <= 1'b0;
      low_from_read <= 1'b0;
      high_from_last <= 1'b0;
      first_boundary_load <= 1'b0;
      last_boundary_load <= 1'b0;
      code_restart <= 1'b0;
      code_advance <= 1'b0;
      window_valid <= 1'b0;
      window_delay <= '0;
      window_slot <= '0;
      chip_valid <= 1'b0;
      chip_delay <= '0;
      chip_slot <= '0;
      bank_enable <= '0;
      restart_sums <= 1'b0;
      hold_load <= 1'b0;
      sum_last <= 1'b0;
      sum_delay <= '0;
      output_load <= 1'b0;
      output_delay <= '0;
      correlator_enable <= 1'b0;
    end else begin
      // Slot at the buffer port
      port_valid <= sweeping;
      port_delay <= delay_index;
      port_slot <= slot;

      // Read data captured next to the buffer
      capture_load <= ram_enable && !ram_write;
      capture_valid <= port_valid;
      capture_delay <= port_delay;
      capture_slot <= port_slot;

      // Window selection and code step
      window_offset <= OFFSET_BITS'({capture_upper, 2'b00} + {1'b0, capture_offset});
      low_from_read <= capture_offset == 3'd0 || capture_closing;
      low_from_first <= capture_offset != 3'd0 && capture_group == 5'd0;
      high_from_last <= capture_closing;
      first_boundary_load <= capture_valid && capture_offset == 3'd0 && capture_slot == '0;
      last_boundary_load <= capture_valid && capture_offset == 3'd1 && capture_group == 5'd31 && !capture_upper;
      code_restart <= capture_slot == '0;
      code_advance <= capture_slot == LAST_SLOT && capture_delay == 7'd127;
      window_valid <= capture_valid;
      window_delay <= capture_delay;
      window_slot <= capture_slot;

      // Descrambling
      chip_valid <= window_valid;
      chip_delay <= window_delay;
      chip_slot <= window_slot;

      // Position sums, restarted at the first chips of each half
      bank_enable <= chip_valid ? BANKS'(1) << chip_slot[BANK_BITS-1:0] : '0;
      restart_sums <= chip_slot[SLOT_BITS-2:0] < (SLOT_BITS-1)'(BANKS);
      hold_load <= chip_valid && chip_slot == HALF_SLOT;
      sum_last <= chip_valid && chip_slot == LAST_SLOT;
      sum_delay <= chip_delay;

      // Output register of both correlators
      output_load <= sum_last;
      output_delay <= sum_delay;

      correlator_enable <= (ram_enable && !ram_write) || capture_valid || window_valid || chip_valid || sum_last;
    end
  end

  // Present the sums of one delay to the back end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      sums_delay <= '0;
      sums_first_segment <= 1'b0;
      sums_last_segment <= 1'b0;
    end else begin
      sums_valid <= output_load;
      if (output_load) begin
        sums_delay <= {output_delay[5:0], output_delay[6]};
        sums_first_segment <= sweep_first;
        sums_last_segment <= sweep_last;
      end
    end
  end

  // Flag the first reset for the checks
  // A four-state simulation can begin with the reset high and every register
  // unknown, so the checks wait for the first reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Sweeps never overlap in the back end, a finished word never finds its
  // phase's queue entry still waiting, a sweep reads no word that is still
  // being collected or waits in the queue, and every correlator load falls in
  // a cycle that the correlator's own clock gate lets through
  logic read_phase;
  logic read_collecting;
  logic read_queued;
  assign read_phase = delay_index[6];
  assign read_collecting = read_word_index == write_position[10:4] && !(!read_phase && write_position[3:0] == 4'd15);
  assign read_queued = pending[read_phase] && pending_word[read_phase] == read_word_index;

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      back_end_drained : assert (!(trigger && back_end_active));
      write_queue_free : assert (!(word_done && pending[store_phase]));
      sweep_reads_written : assert (!(slot_read && (read_collecting || read_queued)));
      correlator_loads_gated : assert (correlator_enable || !(capture_load || first_boundary_load || last_boundary_load || (|bank_enable) || hold_load || output_load));
    end
  end

endmodule
