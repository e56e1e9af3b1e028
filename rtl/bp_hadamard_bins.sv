// Hadamard transform and frequency bins

module bp_hadamard_bins (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1151:0] sums,
  input  logic [4:0]    update_index,
  output logic [55:0]   bin_i,
  output logic [55:0]   bin_q
);

  // H16 is H4 x H4 on (signature[3:2], position[3:2]) and (signature[1:0],
  // position[1:0]), so each update forms one row of the outer H4 for its
  // signature group, then the inner H4 gives the group's four signatures.
  logic               antenna;
  logic [1:0]         group;
  logic [575:0]       antenna_sums;
  logic signed [10:0] row_sum_next [2][2][4];
  logic signed [10:0] row_sum [2][2][4];
  logic [1:0]         stage_bin;
  logic signed [12:0] signature_sum [2][2][4];

  // Read the sums without a register. They hold from their pulse until the
  // next one, which comes after the last of the 24 updates has been issued.
  assign antenna = update_index[0];
  assign group = update_index[2:1];
  assign antenna_sums = antenna ? sums[1151:576] : sums[575:0];

  // Outer H4 row for the signature group, per half and component
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int component = 0; component < 2; component++) begin
        for (int low = 0; low < 4; low++) begin
          logic signed [8:0] position [4];
          logic signed [9:0] first;
          logic signed [9:0] second;
          for (int high = 0; high < 4; high++) begin
            position[high] = antenna_sums[((half * 16 + high * 4 + low) * 2 + component) * 9 +: 9];
          end
          first = group[0] ? 10'(position[0]) - 10'(position[1]) : 10'(position[0]) + 10'(position[1]);
          second = group[0] ? 10'(position[2]) - 10'(position[3]) : 10'(position[2]) + 10'(position[3]);
          row_sum_next[half][component][low] = group[1] ? 11'(first) - 11'(second) : 11'(first) + 11'(second);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_bin <= '0;
      for (int half = 0; half < 2; half++) begin
        for (int component = 0; component < 2; component++) begin
          for (int low = 0; low < 4; low++) begin
            row_sum[half][component][low] <= '0;
          end
        end
      end
    end else begin
      stage_bin <= update_index[4:3];
      row_sum <= row_sum_next;
    end
  end

  // Inner H4 gives the four signatures of the group
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int component = 0; component < 2; component++) begin
        logic signed [11:0] plus_low;
        logic signed [11:0] minus_low;
        logic signed [11:0] plus_high;
        logic signed [11:0] minus_high;
        plus_low = 12'(row_sum[half][component][0]) + 12'(row_sum[half][component][1]);
        minus_low = 12'(row_sum[half][component][0]) - 12'(row_sum[half][component][1]);
        plus_high = 12'(row_sum[half][component][2]) + 12'(row_sum[half][component][3]);
        minus_high = 12'(row_sum[half][component][2]) - 12'(row_sum[half][component][3]);
        signature_sum[half][component][0] = 13'(plus_low) + 13'(plus_high);
        signature_sum[half][component][1] = 13'(minus_low) + 13'(minus_high);
        signature_sum[half][component][2] = 13'(plus_low) - 13'(plus_high);
        signature_sum[half][component][3] = 13'(minus_low) - 13'(minus_high);
      end
    end
  end

  // Combine the halves: A + B, A - jB or A + jB
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_i <= '0;
      bin_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic signed [13:0] a_i;
        logic signed [13:0] a_q;
        logic signed [13:0] b_i;
        logic signed [13:0] b_q;
        a_i = 14'(signature_sum[0][0][lane]);
        a_q = 14'(signature_sum[0][1][lane]);
        b_i = 14'(signature_sum[1][0][lane]);
        b_q = 14'(signature_sum[1][1][lane]);
        case (stage_bin)
          2'd0: begin
            bin_i[14 * lane +: 14] <= a_i + b_i;
            bin_q[14 * lane +: 14] <= a_q + b_q;
          end
          2'd1: begin
            bin_i[14 * lane +: 14] <= a_i + b_q;
            bin_q[14 * lane +: 14] <= a_q - b_i;
          end
          default: begin
            bin_i[14 * lane +: 14] <= a_i - b_q;
            bin_q[14 * lane +: 14] <= a_q + b_i;
          end
        endcase
      end
    end
  end

endmodule
