// Report queue and east output register

module bp_report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_east_n,
  input  logic        reset_seen,
  input  logic        test_mode,
  input  logic        push,
  input  logic [47:0] push_data,
  output logic [47:0] report_data,
  output logic        report_valid,
  input  logic        report_ready,
  output logic        report_dropped
);

  logic        storage_clk;
  logic [47:0] entry [16];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [3:0]  next_slot;
  logic        full;
  logic        single;
  logic        accept;
  logic        load_output;
  logic        pop;
  logic        head_load;
  logic        head_bypass;
  logic [47:0] head_data;
  logic        head_valid;

  // Pointers carry a wrap bit, so full comes from registers alone. A report
  // that meets a full queue is dropped even if the same edge pops, which
  // keeps report_ready off the storage enables.
  assign full = (write_pointer == {~read_pointer[4], read_pointer[3:0]});
  assign single = (write_pointer == read_pointer + 5'd1);
  assign next_slot = read_pointer[3:0] + 4'd1;
  assign accept = push && !full;
  assign load_output = !report_valid || report_ready;
  assign pop = load_output && head_valid;

  // Clock the storage only when a report is written
  bp_clock_gate u_storage_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 16; slot++) begin
        entry[slot] <= '0;
      end
    end else if (accept) begin
      entry[write_pointer[3:0]] <= push_data;
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      report_dropped <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      report_dropped <= push && full;
    end
  end

  // Head register, a copy of the entry at the read pointer
  // The output register loads from these flops, so report_ready reaches the
  // registers only through their load enables. The next head is chosen from
  // registers and the push, and a report written into the head's own slot on
  // this edge is taken from the push.
  assign head_load = pop || (accept && !head_valid);
  assign head_bypass = accept && (single || !head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (head_load) begin
      head_data <= head_bypass ? push_data : entry[next_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (accept || pop) begin
      head_valid <= accept || !single;
    end
  end

  // East output register, on its own reset at the east edge
  always_ff @(posedge clk or negedge rst_east_n) begin
    if (!rst_east_n) begin
      report_valid <= 1'b0;
      report_data <= '0;
    end else if (load_output) begin
      report_valid <= head_valid;
      report_data <= head_data;
    end
  end

  // The queue never holds more than its depth, and the head matches its slot
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_fill_range : assert (5'(write_pointer - read_pointer) <= 5'd16);
      a_head_copy : assert (head_valid == (write_pointer != read_pointer) && head_data == entry[read_pointer[3:0]]);
    end
  end

endmodule
