// Sample buffer of one antenna

module bp_sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  sample,
  input  logic        store_valid,
  input  logic        store_phase,
  input  logic [2:0]  store_lane,
  input  logic        ram_enable,
  input  logic        ram_write,
  input  logic [7:0]  ram_address,
  input  logic        ram_write_phase,
  output logic [63:0] read_word
);

  logic [7:0] sample_reg;
  // Every lane and queue entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][55:0] staging;
  logic [1:0][63:0] write_queue;
  /* verilator lint_on MULTIDRIVEN */
  logic [63:0] read_data;

  // Register the stream at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_reg <= '0;
    end else begin
      sample_reg <= sample;
    end
  end

  // Collect lanes 0 to 6 of each phase, and move the word out with lane 7
  // Each lane of each phase and each queue entry has its own clock gate, as a
  // lane loads once in 16 beats.
  for (genvar phase = 0; phase < 2; phase++) begin : g_phase
    logic queue_clk;

    bp_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (store_valid && store_phase == phase[0] && store_lane == 3'd7),
      .test_mode (test_mode),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_queue[phase] <= '0;
      end else begin
        write_queue[phase] <= {sample_reg, staging[phase]};
      end
    end

    for (genvar lane = 0; lane < 7; lane++) begin : g_lane
      logic lane_clk;

      bp_clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (store_valid && store_phase == phase[0] && store_lane == 3'(lane)),
        .test_mode (test_mode),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          staging[phase][8 * lane +: 8] <= '0;
        end else begin
          staging[phase][8 * lane +: 8] <= sample_reg;
        end
      end
    end
  end

  bp_sram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (write_queue[ram_write_phase]),
    .read_data  (read_data)
  );

  // Capture read data next to the pins on every edge. The SRAM holds its
  // output until the next read, so the register follows the last word read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_data;
    end
  end

endmodule
