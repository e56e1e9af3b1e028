// bearing_prach as one instance

module bearing_prach_chip (
  input         clk_core,
  input         clk_ring,
  input         rst_core_n,
  input         rst_ring_n,
  input  [15:0] s_axis_tdata,
  input         s_axis_tvalid,
  input  [4:0]  s_axis_tuser,
  output [47:0] report_data,
  output        report_valid,
  input         report_ready,
  input         ring_si,
  input         ring_update,
  output        ring_so,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input         scan_en,
  input         test_mode
);

  bearing_prach u_block (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .report_data(report_data),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .ring_si(ring_si),
    .ring_update(ring_update),
    .ring_so(ring_so),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

endmodule
