// Energy store

module bp_energy_store (
  input  logic        clk,
  input  logic        sram_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reset_seen,
  input  logic        issue_valid,
  input  logic [4:0]  issue_index,
  input  logic [6:0]  delay,
  input  logic        first_segment,
  input  logic [43:0] energy,
  output logic        final_valid,
  output logic [1:0]  final_bin,
  output logic [1:0]  final_group,
  output logic [63:0] final_sum,
  output logic        busy
);

  // An update index is {bin, group, antenna}, so bits 4:2 name the SRAM
  // (2 x bin + group[1]) and bit 1 is the low address bit (group[0]).
  logic [3:0]  schedule_valid;
  logic [4:0]  schedule_index [4];
  logic [4:0]  command_index;
  logic        decode_antenna;
  logic [2:0]  decode_ram;
  logic [4:0]  add_index;
  logic        add_valid;
  logic [5:0]  read_due;
  logic [5:0]  write_due;
  logic [5:0]  select_captured;
  logic        select_forward;
  logic [5:0]  sram_enable;
  logic [5:0]  sram_write;
  logic [7:0]  sram_address [6];
  // Each SRAM's write data is loaded on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0] sram_write_data [6];
  /* verilator lint_on MULTIDRIVEN */
  logic [5:0]  write_clk;
  logic [63:0] read_data [6];
  logic [63:0] captured [6];
  logic [63:0] previous;
  logic [63:0] updated;
  logic [63:0] running_sum;

  // Follow each update from issue to its addition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_valid <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        schedule_index[stage] <= '0;
      end
    end else begin
      schedule_valid <= {schedule_valid[2:0], issue_valid};
      schedule_index[0] <= issue_index;
      for (int stage = 1; stage < 4; stage++) begin
        schedule_index[stage] <= schedule_index[stage - 1];
      end
    end
  end

  assign command_index = schedule_index[0];
  assign decode_antenna = schedule_index[2][0];
  assign decode_ram = schedule_index[2][4:2];
  assign add_index = schedule_index[3];
  assign add_valid = schedule_valid[3];

  // Decode reads three cycles ahead of the SRAM edge. The first segment
  // starts from zero, so it reads nothing.
  always_comb begin
    for (int ram = 0; ram < 6; ram++) begin
      read_due[ram] = schedule_valid[0] && !command_index[0] && !first_segment && (command_index[4:2] == 3'(ram));
    end
  end

  // Decode the addition and its write a cycle early, so that registered
  // one-hot selects pick the operand and load the write data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_captured <= '0;
      select_forward <= 1'b0;
      write_due <= '0;
    end else begin
      for (int ram = 0; ram < 6; ram++) begin
        select_captured[ram] <= !decode_antenna && !first_segment && (decode_ram == 3'(ram));
        write_due[ram] <= schedule_valid[2] && decode_antenna && (decode_ram == 3'(ram));
      end
      select_forward <= decode_antenna;
    end
  end

  // Load the command registers next to each SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      for (int ram = 0; ram < 6; ram++) begin
        sram_address[ram] <= '0;
      end
    end else begin
      sram_enable <= read_due | write_due;
      sram_write <= write_due;
      for (int ram = 0; ram < 6; ram++) begin
        if (read_due[ram]) begin
          sram_address[ram] <= {delay, command_index[1]};
        end else if (write_due[ram]) begin
          sram_address[ram] <= {delay, add_index[1]};
        end
      end
    end
  end

  // Load the write data only on its SRAM's write
  // The gates take the free clock, not this unit's gated one. A write due
  // keeps the store busy, so the unit's gate is open on the same edges.
  for (genvar ram = 0; ram < 6; ram++) begin : g_write_data
    bp_clock_gate u_write_gate (
      .clk       (sram_clk),
      .enable    (write_due[ram]),
      .test_mode (test_mode),
      .gated_clk (write_clk[ram])
    );

    always_ff @(posedge write_clk[ram] or negedge rst_n) begin
      if (!rst_n) begin
        sram_write_data[ram] <= '0;
      end else begin
        sram_write_data[ram] <= updated;
      end
    end
  end

  // Memories
  bp_sram u_ram0 (
    .clk        (sram_clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (read_data[0])
  );

  bp_sram u_ram1 (
    .clk        (sram_clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (read_data[1])
  );

  bp_sram u_ram2 (
    .clk        (sram_clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (read_data[2])
  );

  bp_sram u_ram3 (
    .clk        (sram_clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (read_data[3])
  );

  bp_sram u_ram4 (
    .clk        (sram_clk),
    .enable     (sram_enable[4]),
    .write      (sram_write[4]),
    .address    (sram_address[4]),
    .write_data (sram_write_data[4]),
    .read_data  (read_data[4])
  );

  bp_sram u_ram5 (
    .clk        (sram_clk),
    .enable     (sram_enable[5]),
    .write      (sram_write[5]),
    .address    (sram_address[5]),
    .write_data (sram_write_data[5]),
    .read_data  (read_data[5])
  );

  // Capture read data at the pins before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ram = 0; ram < 6; ram++) begin
        captured[ram] <= '0;
      end
    end else begin
      for (int ram = 0; ram < 6; ram++) begin
        captured[ram] <= read_data[ram];
      end
    end
  end

  // Pick the word read for antenna 0, or antenna 0's sum for antenna 1. The
  // sum is forwarded from its register, so the pair reads the SRAM once.
  always_comb begin
    previous = {64{select_forward}} & running_sum;
    for (int ram = 0; ram < 6; ram++) begin
      previous = previous | ({64{select_captured[ram]}} & captured[ram]);
    end
  end

  // Add with saturation
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [16:0] total;
      total = {1'b0, previous[16 * lane +: 16]} + {6'd0, energy[11 * lane +: 11]};
      updated[16 * lane +: 16] = total[16] ? 16'hffff : total[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_sum <= '0;
      final_valid <= 1'b0;
      final_bin <= '0;
      final_group <= '0;
    end else begin
      running_sum <= updated;
      final_valid <= add_valid && add_index[0];
      final_bin <= add_index[4:3];
      final_group <= add_index[2:1];
    end
  end

  assign final_sum = running_sum;
  assign busy = (|schedule_valid) || (|sram_enable) || final_valid;

  // A read and a write never meet on one SRAM, the bin is never 3, and a
  // write due keeps the unit's clock running
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_one_access : assert ((read_due & write_due) == 6'd0);
      a_bin_range : assert (!add_valid || (add_index[4:3] != 2'd3));
      a_write_busy : assert (write_due == 6'd0 || busy);
    end
  end

endmodule
