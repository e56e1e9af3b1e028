// Peak detector and search end

module bp_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_seen,
  input  logic        final_valid,
  input  logic [1:0]  final_bin,
  input  logic [1:0]  final_group,
  input  logic [63:0] final_sum,
  input  logic [6:0]  delay,
  input  logic        last_segment,
  input  logic [7:0]  threshold_k,
  input  logic [3:0]  slot_number,
  input  logic [15:0] exclusions,
  output logic        report_push,
  output logic [47:0] report_entry,
  output logic        search_done,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    TOTAL,
    LOAD,
    DIVIDE,
    MULTIPLY,
    REPORT,
    FLUSH
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic        take;
  logic        sweep_end;
  logic        clear;
  logic [15:0] peak_value [16];
  logic [6:0]  peak_delay [16];
  logic [1:0]  peak_bin [16];
  logic [15:0] group_peak [4];
  logic [3:0]  greater;
  logic [15:0] wins;
  logic [17:0] lane_total;
  logic        lane_total_valid;
  logic [28:0] total;
  logic [17:0] quotient;
  logic [1:0]  remainder;
  logic [2:0]  trial;
  logic        quotient_bit;
  logic [14:0] noise;
  logic [22:0] product;
  logic [18:0] threshold;
  logic [3:0]  signature;
  logic        candidate_valid;
  (* keep *) logic signature_allowed;
  logic [28:0] candidate;

  // Final cells of the last segment, in sweep order
  assign take = final_valid && last_segment;
  assign sweep_end = take && (final_bin == 2'd2) && (final_group == 2'd3) && (delay == 7'd127);
  assign clear = (state == FLUSH);

  // Compare each lane with its signature's peak; strictly greater wins, so a
  // tie keeps the cell that came first in sweep order. Each lane picks its
  // peak with constant indexes, so no select can reach past the array.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      group_peak[lane] = peak_value[lane];
      for (int group = 1; group < 4; group++) begin
        if (final_group == 2'(group)) begin
          group_peak[lane] = peak_value[4 * group + lane];
        end
      end
      greater[lane] = final_sum[16 * lane +: 16] > group_peak[lane];
    end
    for (int sig = 0; sig < 16; sig++) begin
      wins[sig] = take && (final_group == 2'(sig / 4)) && greater[sig % 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int sig = 0; sig < 16; sig++) begin
        peak_value[sig] <= '0;
        peak_delay[sig] <= '0;
        peak_bin[sig] <= '0;
      end
    end else begin
      for (int sig = 0; sig < 16; sig++) begin
        if (clear) begin
          peak_value[sig] <= '0;
          peak_delay[sig] <= '0;
          peak_bin[sig] <= '0;
        end else if (wins[sig]) begin
          peak_value[sig] <= final_sum[16 * (sig % 4) +: 16];
          peak_delay[sig] <= delay;
          peak_bin[sig] <= final_bin;
        end
      end
    end
  end

  // Total of all final cells, one word behind the comparison
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_total <= '0;
      lane_total_valid <= 1'b0;
      total <= '0;
    end else begin
      lane_total <= 18'(final_sum[15:0]) + 18'(final_sum[31:16]) + 18'(final_sum[47:32]) + 18'(final_sum[63:48]);
      lane_total_valid <= take;
      if (clear) begin
        total <= '0;
      end else if (lane_total_valid) begin
        total <= total + 29'(lane_total);
      end
    end
  end

  // Divide by 3 one bit a cycle, most significant first
  // The divider and the multiplier sit outside the state case, and the step
  // count has a default, because a register that only some of a case's
  // exclusive branches write gets an x default in the equivalence reference.
  assign trial = {remainder, quotient[17]};
  assign quotient_bit = (trial >= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
      remainder <= '0;
    end else begin
      if (state == LOAD) begin
        quotient <= total[28:11];
        remainder <= '0;
      end
      if (state == DIVIDE) begin
        quotient <= {quotient[16:0], quotient_bit};
        remainder <= quotient_bit ? 2'(trial - 3'd3) : trial[1:0];
      end
    end
  end

  // Multiply the noise by K, one bit of K a cycle from the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      if (state == LOAD) begin
        product <= '0;
      end
      if (state == MULTIPLY) begin
        product <= {product[21:0], 1'b0} + (threshold_k[3'd7 - step[2:0]] ? 23'(noise) : 23'd0);
      end
    end
  end

  // Noise and threshold
  assign noise = (quotient[17:15] != 3'd0) ? 15'h7fff : quotient[14:0];
  assign threshold = product[22:4];

  // Report candidate for the signature in turn
  // The exclusion term is kept as a net of its own, so that a change can join it to the comparison's old logic.
  assign signature = step[3:0];
  assign signature_allowed = !exclusions[signature];

  // End of search: noise, threshold, then one signature a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      candidate_valid <= 1'b0;
      candidate <= '0;
      search_done <= 1'b0;
    end else begin
      search_done <= 1'b0;
      candidate_valid <= 1'b0;

      // Count steps, restarted where each phase begins
      step <= step + 5'd1;

      case (state)
        TOTAL: begin
          state <= LOAD;
        end
        LOAD: begin
          step <= '0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (step == 5'd17) begin
            step <= '0;
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (step == 5'd7) begin
            step <= '0;
            state <= REPORT;
          end
        end
        REPORT: begin
          candidate_valid <= ({3'd0, peak_value[signature]} > threshold) && signature_allowed;
          candidate <= {signature, peak_bin[signature], peak_delay[signature], peak_value[signature]};
          if (step == 5'd15) begin
            state <= FLUSH;
          end
        end
        // Push the last candidate and end the search
        FLUSH: begin
          search_done <= 1'b1;
          state <= IDLE;
        end
        // Wait in IDLE for the sweep end. An unused or unknown state returns
        // to IDLE here without a search end.
        default: begin
          state <= sweep_end ? TOTAL : IDLE;
        end
      endcase
    end
  end

  assign report_push = candidate_valid;
  assign report_entry = {slot_number, candidate, noise};
  assign busy = (state != IDLE) || lane_total_valid || candidate_valid || search_done;

  // The last segment's cells stop before the search end begins
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_quiet_end : assert (!take || (state == IDLE));
    end
  end

endmodule
