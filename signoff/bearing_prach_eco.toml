# bearing-prach release 2.2 sign-off configuration: the status page in metal alone on release 2.1's routed layout
include = "signoff/bearing_prach.limits.toml"
name = "bearing_prach_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/bearing_prach.v"
def = "build/flow/results/ihp-sg13g2/bearing_prach/cpc8_metal/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bearing_prach/cpc8_metal/6_final.gds"

# Release 2.1's routed layout is the start: every base-layer cell, the clock tree, the pins and the upper masks stay
[frozen]
start = "build/flow/results/ihp-sg13g2/bearing_prach/cpc8/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
# Metal1 is not listed: each new Via1's bottom enclosure counts as a Metal1 change here (73 nets in a trial), though the Metal1 mask stays the same
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a change in metal alone: spare cells are joined by wiring on Metal2 to Metal4 and Via1 to Via3, and no cell is added, moved, resized or removed"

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
from = ["u_ring.shadow_config*", "u_ring.shadow_good*", "spare_24_sdfrbpq_1_clk_ring_12"]
reason = "the shadow configuration is held from the update toggle until clk_core loads it on the synchronized toggle; spare_24_sdfrbpq_1_clk_ring_12 is the spare flop that holds the status page bit of the shadow (shadow_config[42] of the patched RTL), loaded and held like the other shadow bits"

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

# Release 2.2's targets, derived in the specification from the mapping onto spares before the first ECO run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose connections the mapping changes: 21 new, 38 that gain or lose a pin, and 23 spare tie nets that lose pins
[[goal]]
figure = "nets_rerouted"
max = 82

# Release 2.1's goals, carried
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.217

[[goal]]
figure = "hold_slack_ns"
min = 0.047

[[goal]]
figure = "cell_area_um2"
max = 750000

[[goal]]
figure = "power_mw"
max = 32.4
