# bearing-prach sign-off configuration
include = "signoff/bearing_prach.limits.toml"
design = "design.json"

# cpc selects the correlator width (CHIPS_PER_CYCLE), stage the layout that is judged
[vars]
cpc = "8"
stage = "6_final"

[files]
synth = "build/synth/cpc$cpc/bearing_prach.v"
def = "build/flow/results/ihp-sg13g2/bearing_prach/cpc$cpc/$stage.def"
gds = "build/flow/results/ihp-sg13g2/bearing_prach/cpc$cpc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bearing_prach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bearing_prach_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Raw reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each pin passes a two-stage bp_reset_sync in its own domain, on both edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the flops' clears directly and are timed as inputs"

# Toggles and synchronized resets between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle*", "u_control.ack_toggle*"]
reason = "the configuration update toggle enters clk_core through u_control.u_sync_update, the status acknowledge toggle enters clk_ring through u_ring.u_sync_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ring.stage2*", "u_control.core_ready*"]
reason = "the ring's synchronized reset enters clk_core through u_control.u_sync_ring_reset, and the core's ready flag (low through a core reset and eight cycles after) enters clk_ring through u_ring.u_sync_core_ready, so a reset of one side masks the toggles"

# Held data qualified by the toggles
[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_config*", "u_ring.shadow_good*"]
reason = "the shadow configuration is held from the update toggle until clk_core loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.status_snapshot*"]
reason = "the status snapshot is held from the request until clk_ring loads it on the synchronized acknowledge toggle"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after the floorplan and are stitched into eight chains after global placement, and the RTL ties scan_out low and leaves scan_in unread"

# SRAM read pins
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 with no unit, which reads as 0 pF, so no load meets it; each read pin drives only its capture register in the band at the pin edge, within the 64 fF that the pin's delay tables reach"

# Supply at the assumed chip TopMetal2 straps, over the block's TopMetal1 straps
[power]
sources.VDD = [
  ["TopMetal1", 60.08, 100.0], ["TopMetal1", 360.08, 100.0], ["TopMetal1", 660.08, 100.0], ["TopMetal1", 960.08, 100.0], ["TopMetal1", 1260.08, 100.0], ["TopMetal1", 1560.08, 100.0],
  ["TopMetal1", 60.08, 500.0], ["TopMetal1", 360.08, 500.0], ["TopMetal1", 660.08, 500.0], ["TopMetal1", 960.08, 500.0], ["TopMetal1", 1260.08, 500.0], ["TopMetal1", 1560.08, 500.0],
  ["TopMetal1", 60.08, 900.0], ["TopMetal1", 360.08, 900.0], ["TopMetal1", 660.08, 900.0], ["TopMetal1", 960.08, 900.0], ["TopMetal1", 1260.08, 900.0], ["TopMetal1", 1560.08, 900.0],
  ["TopMetal1", 60.08, 1300.0], ["TopMetal1", 360.08, 1300.0], ["TopMetal1", 660.08, 1300.0], ["TopMetal1", 960.08, 1300.0], ["TopMetal1", 1260.08, 1300.0], ["TopMetal1", 1560.08, 1300.0],
]
sources.VSS = [
  ["TopMetal1", 30.08, 300.0], ["TopMetal1", 330.08, 300.0], ["TopMetal1", 630.08, 300.0], ["TopMetal1", 930.08, 300.0], ["TopMetal1", 1230.08, 300.0], ["TopMetal1", 1530.08, 300.0],
  ["TopMetal1", 30.08, 700.0], ["TopMetal1", 330.08, 700.0], ["TopMetal1", 630.08, 700.0], ["TopMetal1", 930.08, 700.0], ["TopMetal1", 1230.08, 700.0], ["TopMetal1", 1530.08, 700.0],
  ["TopMetal1", 30.08, 1100.0], ["TopMetal1", 330.08, 1100.0], ["TopMetal1", 630.08, 1100.0], ["TopMetal1", 930.08, 1100.0], ["TopMetal1", 1230.08, 1100.0], ["TopMetal1", 1530.08, 1100.0],
]

# Wrappers simulated as written in the error-injection runs
[[mutants.keep]]
module = "bp_sram"
reason = "the SRAM's kit model drives its inputs through timing-check delays, which are lost when the RTL is read for mutation"

[[mutants.keep]]
module = "bp_clock_gate"
reason = "the clock gate is a kit latch cell whose gated clock must keep its edge order"

# Release 2.0 (8 chips per cycle), set before its first route, and carried unchanged as release 2.1's goals (the base with
# spare cells), whose spares come out of the area goal's room
# Setup and hold: release 1.0's signed-off margins, held by releases 1.1 and 1.2. Hold is taken over every mode and
# corner, which is at least as strict as the fast corner alone.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.217

[[goal]]
figure = "hold_slack_ns"
min = 0.047

# Area: release 1.2's routed 714,006 um2 times the placed ratio of 8 to 4 chips per cycle (690,290 / 670,865 um2) is
# 734,700 um2; the goal is 2% above it.
[[goal]]
figure = "cell_area_um2"
max = 750000

# Power at the workload: release 1.1's goal (10% below release 1.0's 36.05 mW), carried
[[goal]]
figure = "power_mw"
max = 32.4
