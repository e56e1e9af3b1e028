# bearing-prach targets, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 31,000-cell estimate, as a ceiling
cells = 62000

# static IR drop: the block's share of the chip's 3% per rail (the chip grid takes the other 2%)
[limits]
ir_drop_pct = 1.0

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clk_core, 138.24 MHz in func, 25 MHz in scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.217]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.217]

# clk_ring, 25 MHz, asynchronous to clk_core
[[timing.clock]]
name = ["clk_ring"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.217]

# west: sample stream with the access-slot strobe and number in TUSER
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.26]

# east: preamble reports
[[timing.port]]
name = ["report_ready"]
modes = ["func"]
input_ns = [0.0, 4.70]

[[timing.port]]
name = ["report_*"]
modes = ["func"]
output_ns = [0.0, 4.70]

[[timing.port]]
name = ["report_*"]
load_ff = 20.0

# north: register ring, and the test ports in func
[[timing.port]]
name = ["ring_*", "scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan shift: every port at 40% of the 40 ns clock each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: a sustained run over four segments at the chosen width, 8 chips per cycle
[[goal]]
figure = "bench_segment_cycles"
max = 4096

# AICH deadline: a report within 1,024 chips of its preamble's last chip
[[goal]]
figure = "bench_report_latency_cycles"
max = 36864

# outline fixed at RTL freeze: die 1,907.52 x 1,534.68 um from 52% starting utilization at 1.25:1
[[goal]]
figure = "die_area_um2"
max = 2927433
