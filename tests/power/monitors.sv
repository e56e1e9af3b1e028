// Clock gate and SRAM activity monitors

// Flag a pulse of one clock gate while no search runs. The sample buffers'
// gates follow the stream and the control's gates follow the register ring, so they may pulse then.
module bearing_prach_gate_monitor (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);

  import bearing_prach_power::*;

  string name;
  bit may_pulse_idle;
  bit reported = 1'b0;

  initial begin
    name = $sformatf("%m");
    monitors++;
    may_pulse_idle = contains(name, "u_buffer") || contains(name, "u_control");
  end

  always @(posedge GCLK) begin
    if (judging && idle && !SCE && !may_pulse_idle && !reported) begin
      reported = 1'b1;
      violations.push_back($sformatf("clock gate %s passed an edge while no search runs", name));
    end
  end

endmodule

// Count the reads and writes of one SRAM, and flag an access while no search runs. A sample buffer
// SRAM may then take writes of finished words, and nothing else.
module bearing_prach_sram_monitor (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  import bearing_prach_power::*;

  string name;
  bit store;
  int number;
  bit reported = 1'b0;

  initial begin
    name = $sformatf("%m");
    store = contains(name, "u_store");
    number = store ? index_after(name, "u_ram") : index_after(name, "u_buffer");
    monitors++;
    if (number < 0 || number > (store ? 5 : 1))
      violations.push_back($sformatf("SRAM %s has no store or buffer number in its name", name));
  end

  always @(posedge A_CLK) begin
    if (A_MEN !== 1'b0 && number >= 0) begin
      if (store) begin
        if (A_WEN)
          store_writes[number]++;
        if (A_REN)
          store_reads[number]++;
      end else begin
        if (A_WEN)
          buffer_writes[number]++;
        if (A_REN)
          buffer_reads[number]++;
      end
      if (judging && idle && (store || A_WEN !== 1'b1) && !reported) begin
        reported = 1'b1;
        violations.push_back($sformatf("SRAM %s is enabled for a %s while no search runs", name,
                                       A_WEN === 1'b1 ? "write" : "read"));
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 bearing_prach_gate_monitor u_power_monitor (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE),
  .GCLK (GCLK)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist bearing_prach_sram_monitor u_power_monitor (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);
