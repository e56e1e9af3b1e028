// Preamble scrambling code generator

module bp_code_generator #(
  parameter int CHIPS_PER_CYCLE = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       load,
  input  logic [12:0]                code_number,
  input  logic                       step,
  input  logic                       restart,
  input  logic                       advance,
  output logic [CHIPS_PER_CYCLE-1:0] code
);

  localparam int C = CHIPS_PER_CYCLE;

  logic [24:0] segment_x;
  logic [24:0] segment_y;
  logic [24:0] running_x;
  logic [24:0] running_y;
  logic [24:0] source_x;
  logic [24:0] source_y;
  logic [24:0] next_x;
  logic [24:0] next_y;
  logic        segment_clk;
  logic        running_clk;

  // Start each delay from the segment's first chip
  assign source_x = restart ? segment_x : running_x;
  assign source_y = restart ? segment_y : running_y;

  // Advance both sequences by C chips
  always_comb begin
    next_x = source_x >> C;
    next_y = source_y >> C;
    for (int m = 0; m < C; m++) begin
      next_x[25 - C + m] = source_x[m + 3] ^ source_x[m];
      next_y[25 - C + m] = source_y[m + 3] ^ source_y[m + 2] ^ source_y[m + 1] ^ source_y[m];
    end
  end

  // Clock the segment start on a load or a segment step, the running state on a step
  bp_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (load || (step && advance)),
    .test_mode (test_mode),
    .gated_clk (segment_clk)
  );

  bp_clock_gate u_running_gate (
    .clk       (clk),
    .enable    (step),
    .test_mode (test_mode),
    .gated_clk (running_clk)
  );

  // Seed x with the code number and y with ones at the search start
  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_x <= '0;
      segment_y <= '0;
    end else if (load) begin
      segment_x <= {1'b1, 11'd0, code_number};
      segment_y <= '1;
    end else begin
      segment_x <= next_x;
      segment_y <= next_y;
    end
  end

  always_ff @(posedge running_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_x <= '0;
      running_y <= '0;
      code <= '0;
    end else begin
      running_x <= next_x;
      running_y <= next_y;
      code <= source_x[C-1:0] ^ source_y[C-1:0];
    end
  end

endmodule
