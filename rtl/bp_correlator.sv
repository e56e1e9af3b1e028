// Correlator of one antenna

module bp_correlator #(
  parameter int CHIPS_PER_CYCLE = 8,
  localparam int OFFSET_BITS = (CHIPS_PER_CYCLE == 4) ? 4 : 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            clock_enable,
  input  logic [63:0]                     read_word,
  input  logic                            capture_load,
  input  logic [OFFSET_BITS-1:0]          window_offset,
  input  logic                            low_from_first,
  input  logic                            low_from_read,
  input  logic                            high_from_last,
  input  logic                            first_boundary_load,
  input  logic                            last_boundary_load,
  input  logic [CHIPS_PER_CYCLE-1:0]      code,
  input  logic [16/CHIPS_PER_CYCLE-1:0]   bank_enable,
  input  logic                            restart_sums,
  input  logic                            hold_load,
  input  logic                            output_load,
  output logic [575:0]                    sums
);

  localparam int C = CHIPS_PER_CYCLE;
  localparam int BANKS = 16 / C;

  logic gated_clk;
  logic previous_clk;
  logic first_clk;
  logic last_clk;
  logic [BANKS-1:0] bank_clk;
  logic half_clk;
  logic sums_clk;

  logic [63:0] previous_word;
  logic [63:0] first_boundary;
  logic [63:0] last_boundary;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [127:0] word_pair;

  logic [7:0] window_next [C];
  logic [7:0] window [C];

  logic signed [5:0] chip_i_next [C];
  logic signed [5:0] chip_q_next [C];
  logic signed [5:0] chip_i [C];
  logic signed [5:0] chip_q [C];

  logic signed [8:0] total_i [C];
  logic signed [8:0] total_q [C];
  // Each bank of positions is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic signed [8:0] sum_i [16];
  logic signed [8:0] sum_q [16];
  /* verilator lint_on MULTIDRIVEN */
  logic signed [8:0] half_i [16];
  logic signed [8:0] half_q [16];

  // Run only through a sweep and its tail
  bp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Clock the holding registers only on their loads
  // These gates hang on the free clock beside the sweep gate, not behind it.
  // Every load falls inside the sweep gate's window (the sequencer asserts
  // this), so each register sees the same edges as before.
  bp_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (capture_load),
    .test_mode (test_mode),
    .gated_clk (previous_clk)
  );

  bp_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_boundary_load),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  bp_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (last_boundary_load),
    .test_mode (test_mode),
    .gated_clk (last_clk)
  );

  bp_clock_gate u_half_gate (
    .clk       (clk),
    .enable    (hold_load),
    .test_mode (test_mode),
    .gated_clk (half_clk)
  );

  bp_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_mode (test_mode),
    .gated_clk (sums_clk)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_gate
    bp_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (bank_enable[bank]),
      .test_mode (test_mode),
      .gated_clk (bank_clk[bank])
    );
  end

  // Keep the word before the one just read, and the two boundary words
  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
    end else begin
      previous_word <= read_word;
    end
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_boundary <= '0;
    end else begin
      first_boundary <= read_word;
    end
  end

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_boundary <= '0;
    end else begin
      last_boundary <= read_word;
    end
  end

  // Select the two words that hold the cycle's chips
  always_comb begin
    if (low_from_read) begin
      low_word = read_word;
    end else if (low_from_first) begin
      low_word = first_boundary;
    end else begin
      low_word = previous_word;
    end
    high_word = high_from_last ? last_boundary : read_word;
    word_pair = {high_word, low_word};
  end

  // Rotate the window into chip order
  always_comb begin
    logic [3:0] source_lane;
    for (int lane = 0; lane < C; lane++) begin
      source_lane = 4'(window_offset) + 4'(lane);
      window_next[lane] = word_pair[8 * source_lane +: 8];
    end
  end

  // Multiply by (1 - j), remove the lane's quarter turn and the code
  always_comb begin
    logic signed [5:0] in_phase;
    logic signed [5:0] quadrature;
    logic signed [5:0] sum;
    logic signed [5:0] difference;
    for (int lane = 0; lane < C; lane++) begin
      in_phase = 6'(signed'(window[lane][3:0]));
      quadrature = 6'(signed'(window[lane][7:4]));
      sum = quadrature + in_phase;
      difference = quadrature - in_phase;
      case (lane % 4)
        0: begin
          chip_i_next[lane] = sum;
          chip_q_next[lane] = difference;
        end
        1: begin
          chip_i_next[lane] = difference;
          chip_q_next[lane] = -sum;
        end
        2: begin
          chip_i_next[lane] = -sum;
          chip_q_next[lane] = -difference;
        end
        default: begin
          chip_i_next[lane] = -difference;
          chip_q_next[lane] = sum;
        end
      endcase
      if (code[lane]) begin
        chip_i_next[lane] = -chip_i_next[lane];
        chip_q_next[lane] = -chip_q_next[lane];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < C; lane++) begin
        window[lane] <= '0;
        chip_i[lane] <= '0;
        chip_q[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < C; lane++) begin
        window[lane] <= window_next[lane];
        chip_i[lane] <= chip_i_next[lane];
        chip_q[lane] <= chip_q_next[lane];
      end
    end
  end

  // Add each lane into the position of the active bank
  always_comb begin
    for (int lane = 0; lane < C; lane++) begin
      total_i[lane] = '0;
      total_q[lane] = '0;
      if (!restart_sums) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (bank_enable[bank]) begin
            total_i[lane] = sum_i[bank * C + lane];
            total_q[lane] = sum_q[bank * C + lane];
          end
        end
      end
      total_i[lane] = total_i[lane] + 9'(chip_i[lane]);
      total_q[lane] = total_q[lane] + 9'(chip_q[lane]);
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_ff @(posedge bank_clk[bank] or negedge rst_n) begin
      if (!rst_n) begin
        for (int lane = 0; lane < C; lane++) begin
          sum_i[bank * C + lane] <= '0;
          sum_q[bank * C + lane] <= '0;
        end
      end else begin
        for (int lane = 0; lane < C; lane++) begin
          sum_i[bank * C + lane] <= total_i[lane];
          sum_q[bank * C + lane] <= total_q[lane];
        end
      end
    end
  end

  // Keep the first half of each delay
  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 16; position++) begin
        half_i[position] <= '0;
        half_q[position] <= '0;
      end
    end else begin
      for (int position = 0; position < 16; position++) begin
        half_i[position] <= sum_i[position];
        half_q[position] <= sum_q[position];
      end
    end
  end

  // Present both halves until the next delay is done
  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else begin
      for (int position = 0; position < 16; position++) begin
        sums[(position * 2) * 9 +: 9] <= half_i[position];
        sums[(position * 2 + 1) * 9 +: 9] <= half_q[position];
        sums[((16 + position) * 2) * 9 +: 9] <= sum_i[position];
        sums[((16 + position) * 2 + 1) * 9 +: 9] <= sum_q[position];
      end
    end
  end

endmodule
