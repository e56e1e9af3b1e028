# bearing_prach layout settings

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
CHIPS_PER_CYCLE ?= 8

export DESIGN_NAME = bearing_prach
export DESIGN_NICKNAME = bearing_prach
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = cpc$(CHIPS_PER_CYCLE)

# Synthesis
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/cpc$(CHIPS_PER_CYCLE)/bearing_prach.v
export SDC_FILE = $(PROJECT_DIR)/constraints/bearing_prach_func.sdc
export SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells
# Every flop is sg13g2_sdfrbpq_1 once scan is in, so repair may not resize or replace flops.
# No flop reads its inverted output, so the scan flop without Q_N serves and is 5.4 um2 smaller than sg13g2_sdfrbp_1.
export DONT_USE_CELLS = sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
export SCAN_FLOP = sg13g2_sdfrbpq_1

# Floorplan
# die_size.tcl derives the die from the netlist (52% utilization of cells, scan flops and macros, aspect 1.25) and reports it, but places the frozen outline.
export CORE_TARGET_UTILIZATION = 52
export CORE_TARGET_ASPECT = 1.25
# The outline was fixed at RTL freeze from the netlist of commit e8a4ee9; later netlists keep it.
export FROZEN_CORE_UM = 1887.36 1512.00
export FROZEN_DIE_UM = 1907.52 1534.68
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_finish.tcl
# tie_cells.tcl groups the tie loads in place of the flow's cell for each load.
export SKIP_REPAIR_TIE_FANOUT = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# The macro placer finds the macros fixed and adds no halo of its own; macro_place.tcl sets the pin-edge halos.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_finish.tcl

# Pins
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Clock gates took 14% of the standard-cell area out, so 0.55 spreads the same logic over the room that 0.62 filled in
# release 1.0; at 0.62 the Hadamard bins that turn round the top store row overflowed a track at its east corners.
export PLACE_DENSITY = 0.55
# Release 2.0 routes placement draw 2 of three judged at global routing (runs/release_2_0.rst): with release 1.2's pins
# and the reset tree, draws 1 to 3 ended with no edge short of tracks and slow setup of +0.548, +0.505 and +0.445 ns.
# Draw 2 is the middle one on setup and report_ready slack, so the layout is a typical draw and not the best alone.
export GLOBAL_PLACEMENT_ARGS ?= -random_seed 2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# After global placement the scan chains are stitched and the core reset is built again as a tree (reset_tree.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_finish.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_placed.tcl

# Clock tree
# The SRAM clock pins are taken off before the tree and driven from the root through a branch of their own.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_repair.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/bearing_prach_flow.sdc
# Hold into the SRAMs needs a margin of 0.1 ns to stand at sign-off.
export HOLD_SLACK_MARGIN = 0.1
# Once the tree stands, each scan chain is ordered again by its leaves (scan_reorder.tcl; run record of release 2.1).
export SCAN_REORDER ?= 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed route and finish
# Decap cells break Metal1 spacing (M1.b) in the kit's rules, so only plain fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Hold is repaired once more on the extracted routed wires, to 0.05 ns plus what sign-off's extraction takes away.
# On the release 1.0 layout sign-off read fast-corner hold up to 0.039 ns below the flow's extraction (0.88 times the
# capacitance, and its own via resistance), so the margin is 0.09 ns and sign-off keeps at least 0.05 ns.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
export ROUTED_HOLD_MARGIN = 0.09
