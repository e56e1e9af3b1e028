# Layout checks, early sign-off and the layout picture

CHIPS_PER_CYCLE ?= 8
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

SYNTH_DIR = build/synth/cpc$(CHIPS_PER_CYCLE)
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bearing_prach/cpc$(CHIPS_PER_CYCLE)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/bearing_prach/cpc$(CHIPS_PER_CYCLE)
FLOORPLAN_DEF = $(FLOW_RESULTS)/2_1_floorplan.def
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: spare-report spare-map scan-hops hold-endpoints size-figures check-floorplan check-clock-tree check-sram-reads signoff-early signoff own-checks antenna-strict layout-image layout-image-routed ci-flow

# Floorplan and scan targets on the placed design
check-floorplan:
	@echo "check-floorplan: $(PLACED_DEF)"
	FLOW_CONFIG=flow/config.mk LEF_FILES="$(LEF_FILES)" FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Constraints and taps of the placed design in every mode
signoff-early:
	$(SIGNOFF) run signoff/bearing_prach.toml -D cpc=$(CHIPS_PER_CYCLE) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/flow/signoff-early/cpc$(CHIPS_PER_CYCLE)

# Insertion delay, skew and the SRAM branch's lead, one session a corner
# It reads the tree's DEF by default; give CLOCK_TREE_DEF and CLOCK_TREE_SPEF for the routed layout.
CLOCK_TREE_DEF ?= $(FLOW_RESULTS)/4_cts.def
CLOCK_TREE_SPEF ?=
check-clock-tree:
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" LEF_FILES="$(LEF_FILES)" LAYOUT_DEF=$(CLOCK_TREE_DEF) SPEF_FILE=$(CLOCK_TREE_SPEF) \
	    TIMING_SDC=constraints/bearing_prach_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) \
	    $(OPENROAD) -exit -no_init -threads 8 scripts/check_clock_tree.tcl || exit 1; \
	done

# Load on every SRAM read pin and the slew at its capture registers, routed layout at the slow corner
check-sram-reads:
	SCAN_FLOP=sg13g2_sdfrbpq_1 SRAM=$(SRAM) LEF_FILES="$(LEF_FILES)" CORNER_LIB_FILES="$(SLOW_LIB_FILES)" \
	  LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def SPEF_FILE=$(FLOW_RESULTS)/6_final.spef TIMING_SDC=constraints/bearing_prach_func.sdc \
	  $(OPENROAD) -exit -no_init -threads 8 scripts/check_sram_reads.tcl

# Every sign-off check and the project's own checks on the routed layout, built first if it is missing or stale
# After a change that moves the main figures, give SIGNOFF_FLAGS=--record and commit runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	$(SIGNOFF) run signoff/bearing_prach.toml -D cpc=$(CHIPS_PER_CYCLE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full/cpc$(CHIPS_PER_CYCLE)
	$(MAKE) --no-print-directory own-checks

# Floorplan and scan targets, scan shift, reset check, the routed clock trees, the SRAM read loads and the strict antenna rules
# of the routed layout
own-checks: check-floorplan verify
	$(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_DEF=$(FLOW_RESULTS)/6_final.def CLOCK_TREE_SPEF=$(FLOW_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory check-sram-reads
	$(MAKE) --no-print-directory antenna-strict

# Antenna rules on the GDS, with a diode counted only where it sits on the net
# The kit's deck passes a net whose driver only a higher metal joins, so the nets into the SRAMs, whose abstract has no antenna areas, could pass unchecked.
# A run-time copy of the deck drops that allowance and looks for a diode on each net instead. It takes about 25 minutes.
ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR = $(CURDIR)/build/antenna/cpc$(CHIPS_PER_CYCLE)
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_final.gds
antenna-strict:
	@echo "antenna-strict: $(ANTENNA_GDS)"
	@rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $(ANTENNA_DECK_DIR)/antenna.drc > $(ANTENNA_DIR)/antenna_strict.drc
	@grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/antenna_strict.drc && grep -q '"d" => diode, var =>' $(ANTENNA_DIR)/antenna_strict.drc \
	  || { echo "antenna-strict: FAIL, the kit's deck no longer has the lines that the copy changes"; exit 1; }
	klayout -b -r $(ANTENNA_DIR)/antenna_strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=bearing_prach \
	  -rd report=$(ANTENNA_DIR)/antenna_strict.lyrdb > $(ANTENNA_DIR)/antenna_strict.log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/antenna_strict.lyrdb

# Spare cells of the routed layout: count, area and leakage by kind, and the largest distance from a cell to each kind
spare-report:
	python3 scripts/spare_distance.py --def $(FLOW_RESULTS)/6_final.def | tee $(FLOW_REPORTS)/6_final_spares.txt

# Picture of the routed layout with the spare cells marked (doc/layout_spares.png, generated): clk_ring flops orange,
# clk_core flops red, gates and ties blue
PYTHON_EXE ?= python3
spare-map:
	$(PYTHON_EXE) scripts/eco_image.py --gds $(FLOW_RESULTS)/6_final.gds --def $(FLOW_RESULTS)/6_final.def \
	  --mark 'spare_.*_clk_ring_.*=0xf09600' --mark 'spare_.*_sdfrbpq_.*=0xdc1e1e' --mark 'spare_.*=0x2858dc' \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef --layers $(PLATFORM_DIR)/sg13g2.lyp \
	  --output doc/layout_spares.png

# Every scan hop of the routed layout at the fast corner, on the flow's wires and constraints (scan_en free)
HOPS_FILE ?= $(FLOW_REPORTS)/6_final_scan_hops.tsv
scan-hops:
	LEF_FILES="$(LEF_FILES)" CORNER_LIB_FILES="$(FAST_LIB_FILES)" LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def \
	  SPEF_FILE=$(FLOW_RESULTS)/6_final.spef TIMING_SDC=constraints/bearing_prach_flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.tsv HOPS_FILE=$(HOPS_FILE) \
	  $(OPENROAD) -exit -no_init -threads 8 scripts/scan_hops.tcl > $(FLOW_REPORTS)/6_final_scan_hops.log 2>&1 \
	  || { tail -20 $(FLOW_REPORTS)/6_final_scan_hops.log; exit 1; }
	@tail -1 $(FLOW_REPORTS)/6_final_scan_hops.log

# Fast-corner hold of every endpoint on the flow's wires and on sign-off's, each in a session of its own, compared by kind
# Sign-off must have run on the layout (SIGNOFF_OUT). The margin column is what the goal needs from the flow's repair.
HOLD_GOAL ?= 0.047
hold-endpoints:
	@spef=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef; [ -f $$spef ] || { echo "hold-endpoints: no $$spef; run sign-off first"; exit 1; }; \
	  for wires in flow signoff; do \
	    if [ $$wires = flow ]; then file=$(FLOW_RESULTS)/6_final.spef; else file=$$spef; fi; \
	    SRAM=$(SRAM) LEF_FILES="$(LEF_FILES)" CORNER_LIB_FILES="$(FAST_LIB_FILES)" LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def \
	      SPEF_FILE=$$file TIMING_SDC=constraints/bearing_prach_flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	      ENDPOINT_FILE=$(FLOW_REPORTS)/6_final_hold_$$wires.tsv \
	      $(OPENROAD) -exit -no_init -threads 8 scripts/hold_endpoints.tcl > $(FLOW_REPORTS)/6_final_hold_$$wires.log 2>&1 \
	      || { tail -20 $(FLOW_REPORTS)/6_final_hold_$$wires.log; exit 1; }; \
	  done
	python3 scripts/hold_endpoints.py $(FLOW_REPORTS)/6_final_hold_flow.tsv $(FLOW_REPORTS)/6_final_hold_signoff.tsv --near 0.15 --margin-goal $(HOLD_GOAL)

# Cells by kind and area in the synthesized netlist and the placed layout, and the utilization of the core
SIZE_REPORT = $(FLOW_REPORTS)/3_place_sizes.txt
size-figures:
	@mkdir -p $(FLOW_REPORTS)
	LEF_FILES="$(LEF_FILES)" SYNTH_NETLIST=$(SYNTH_DIR)/bearing_prach.v PLACED_DEF=$(PLACED_DEF) SIZE_REPORT=$(SIZE_REPORT) \
	  $(OPENROAD) -exit -no_init scripts/size_figures.tcl > $(FLOW_REPORTS)/3_place_sizes.log 2>&1 || { tail -20 $(FLOW_REPORTS)/3_place_sizes.log; exit 1; }
	@cat $(SIZE_REPORT)

# Picture of the placed layout
layout-image:
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" PLACED_DEF=$(PLACED_DEF) IMAGE_FILE=$(CURDIR)/doc/layout_placed.png \
	  $(OPENROAD) -exit -no_init flow/layout_image.tcl

# Picture of the routed layout
layout-image-routed:
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" PLACED_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_FILE=$(CURDIR)/doc/layout_routed.png \
	  $(OPENROAD) -exit -no_init flow/layout_image.tcl

# The layout part of CI: synthesis, placement, checks, equivalence and early sign-off, one after another
.NOTPARALLEL: ci-flow
ci-flow: synth synth-reference place place-check check-floorplan equivalence signoff-early
	@echo "ci-flow: CHIPS_PER_CYCLE=$(CHIPS_PER_CYCLE) passed"
