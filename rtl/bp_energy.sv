// Cell energy

module bp_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [55:0] bin_i,
  input  logic [55:0] bin_q,
  output logic [43:0] energy
);

  logic [22:0] square_i [4];
  logic [22:0] square_q [4];

  // Square both components. A square is 0 or 1 modulo 4, so the two low bits
  // of I^2 + Q^2 never carry into bit 2 and are not kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        square_i[lane] <= '0;
        square_q[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic signed [13:0] value_i;
        logic signed [13:0] value_q;
        value_i = bin_i[14 * lane +: 14];
        value_q = bin_q[14 * lane +: 14];
        square_i[lane] <= 23'((25'(value_i) * 25'(value_i)) >> 2);
        square_q[lane] <= 23'((25'(value_q) * 25'(value_q)) >> 2);
      end
    end
  end

  // Add, drop 10 bits and saturate to 11 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] scaled;
        scaled = 16'(({1'b0, square_i[lane]} + {1'b0, square_q[lane]}) >> 8);
        energy[11 * lane +: 11] <= (scaled[15:11] != 5'd0) ? 11'h7ff : scaled[10:0];
      end
    end
  end

endmodule
