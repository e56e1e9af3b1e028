// Sample buffer of one antenna

module bp_sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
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
  logic [1:0][55:0] staging;
  logic [1:0][63:0] write_queue;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
      write_queue <= '0;
    end else if (store_valid) begin
      if (store_lane == 3'd7) begin
        write_queue[store_phase] <= {sample_reg, staging[store_phase]};
      end

      // Write each lane by a constant index, as lane 7 has no place here
      for (int lane = 0; lane < 7; lane++) begin
        if (store_lane == 3'(lane)) begin
          staging[store_phase][8 * lane +: 8] <= sample_reg;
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
