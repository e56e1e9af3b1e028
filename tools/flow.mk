# Synthesis, layout and equivalence with the team's tools

SYNTH_THREADS ?= 8
FLOW_THREADS ?= 8
EQCHECK_THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
comma := ,
empty :=
space := $(empty) $(empty)

SYNTH_NETLIST = $(SYNTH_DIR)/bearing_prach.v
REFERENCE = $(SYNTH_DIR)/reference/bearing_prach.v
EQUIVALENCE_DIR = $(FLOW_WORK)/equivalence/cpc$(CHIPS_PER_CYCLE)

# The netlist is synthesized here, so the flow's own synthesis targets are marked done, and a new netlist clears the stages by hand.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) CHIPS_PER_CYCLE=$(CHIPS_PER_CYCLE) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc \
  CTS_ARGS="$(CTS_FLAGS)"
LAYPNR_RUN = $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS)
# CTS_ARGS replaces the cluster size, so it is given again; -max_skew keeps the tree builder from spending skew on timing.
CTS_FLAGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.25

.PHONY: synth synth-reference place-global place-stages place place-check place-timing equivalence equivalence-check cts grt grt-report routed-timing route final handoff handoff-views handoff-check

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN_JSON) constraints/bearing_prach_func.sdc tools/synth.tcl
	@echo "synthesis: CHIPS_PER_CYCLE=$(CHIPS_PER_CYCLE) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages && mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=bearing_prach SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) CHIPS_PER_CYCLE=$(CHIPS_PER_CYCLE) \
	  RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/bearing_prach_func.sdc \
	  $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# Reference for the equivalence check, without the scan outputs
# It is made right after the netlist, from the same RTL.
synth-reference: $(REFERENCE)

$(REFERENCE): $(RTL_FILES) $(DESIGN_JSON) $(SYNTH_NETLIST)
	@mkdir -p $(dir $@)
	$(GATESYN) ref --top bearing_prach $(addprefix --lib ,$(SLOW_LIB_FILES)) -G CHIPS_PER_CYCLE=$(CHIPS_PER_CYCLE) \
	  --remove-port scan_out --findings $@.found -o $@ $(RTL_FILES) > $(dir $@)reference.log 2>&1 \
	  || { tail -20 $(dir $@)reference.log; exit 1; }
	@echo "reference: $@"

# Layout through placement
# A new netlist, constraint or flow script starts the layout again from the floorplan.
# The hooks of the later stages restart only their own stage.
# Scripts that only read a saved stage (reports, DEFs, pictures, views) restart nothing.
LATE_HOOKS = $(wildcard flow/clock_tree_*.tcl flow/route_*.tcl flow/write_views.tcl flow/write_abstract.tcl flow/write_mode_sdc.tcl flow/interface_*.tcl)
READ_ONLY_SCRIPTS = $(wildcard flow/stage_timing.tcl flow/report_timing.tcl flow/layout_image.tcl flow/check_stage.tcl flow/equivalence_netlist.tcl flow/write_def.tcl)
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/bearing_prach_func.sdc flow/config.mk $(filter-out $(LATE_HOOKS) $(READ_ONLY_SCRIPTS),$(wildcard flow/*.tcl))
	@mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/bearing_prach_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

place-global: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb DEF_FILE=$(FLOW_RESULTS)/3_3_place_gp.def $(LAYPNR_RUN) flow/write_def.tcl

place-stages: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) $(FLOW_RESULTS)/3_place.odb

# Write a DEF beside each stage's database, for sign-off and the checks
place: place-stages
	@for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place; do \
	  ODB_FILE=$(FLOW_RESULTS)/$$stage.odb DEF_FILE=$(FLOW_RESULTS)/$$stage.def $(LAYPNR_RUN) flow/write_def.tcl || exit 1; \
	done

# Gate on the placed design: constraints that match nothing, untimed endpoints, illegal macros, open supplies
place-check:
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" ODB_FILE=$(FLOW_RESULTS)/3_place.odb TIMING_SDC=constraints/bearing_prach_func.sdc \
	  $(LAYPNR_RUN) flow/check_stage.tcl

# Slow-corner timing of the placed design under the functional constraints
place-timing:
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) ODB_FILE=$(FLOW_RESULTS)/3_place.odb \
	  TIMING_SDC=constraints/bearing_prach_func.sdc TIMING_REPORT=$(FLOW_REPORTS)/3_place_timing.rpt \
	  $(LAYPNR_RUN) flow/report_timing.tcl

# Equivalence of the placed netlist with the RTL
# Scan is held off and its outputs are left out; with two clocks the glitch and crossing rule is off.
# The reference has x where the RTL reads past a word (its findings name them), so x counts as don't care.
equivalence: place $(REFERENCE)
	@$(MAKE) --no-print-directory equivalence-check EQUIVALENCE_ODB=$(FLOW_RESULTS)/3_place.odb

# The same check on the database in EQUIVALENCE_ODB, against the RTL of DESIGN_JSON synthesized in SYNTH_DIR
EQUIVALENCE_ODB ?= $(FLOW_RESULTS)/3_place.odb
equivalence-check: $(REFERENCE)
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	ODB_FILE=$(EQUIVALENCE_ODB) VERILOG_FILE=$(EQUIVALENCE_DIR)/inputs/layout.v $(LAYPNR_RUN) flow/equivalence_netlist.tcl
	cp $(REFERENCE) $(REFERENCE).boxes $(EQUIVALENCE_DIR)/inputs/
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/bearing_prach.v', 'inputs/bearing_prach.v.boxes']" \
	  "  - ['inputs/layout.v', 'inputs/bearing_prach.v.boxes']" \
	  "verilog_design1_top: 'bearing_prach'" \
	  "verilog_design2_top: 'bearing_prach'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIB_FILES)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_ring']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_core_n: 0, rst_ring_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['inputs/stages']" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: 600" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: $(EQUIVALENCE_ODB) against the RTL"
	cd $$(readlink -f $(EQUIVALENCE_DIR)) && $(EQCHECK) --config job.yaml

# Stages after placement
# A changed clock-tree hook or flow constraint clears the stages from the tree on.
$(FLOW_RESULTS)/clock_tree.stamp: $(wildcard flow/clock_tree_*.tcl) constraints/bearing_prach_flow.sdc $(FLOW_RESULTS)/1_2_yosys.v
	rm -f $(FLOW_RESULTS)/[4-6]_*
	touch $@

cts: place $(FLOW_RESULTS)/clock_tree.stamp
	$(ORFS) $(FLOW_RESULTS)/4_cts.odb
	@for stage in 4_1_cts 4_cts; do \
	  ODB_FILE=$(FLOW_RESULTS)/$$stage.odb DEF_FILE=$(FLOW_RESULTS)/$$stage.def $(LAYPNR_RUN) flow/write_def.tcl || exit 1; \
	done

# A changed routing hook clears the stages from global routing on.
$(FLOW_RESULTS)/route.stamp: $(wildcard flow/route_*.tcl tools/route_*.tcl) $(FLOW_RESULTS)/clock_tree.stamp
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	touch $@

# Global routing alone, to judge a placement before detailed routing
grt: cts $(FLOW_RESULTS)/route.stamp
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

# A globally routed draw: overflow from the router's log, timing at each corner in a session of its own
GRT_REPORT ?= $(FLOW_REPORTS)/5_1_grt_draw.txt
grt-report:
	@rm -f $(GRT_REPORT)
	@log=$(FLOW_WORK)/logs/ihp-sg13g2/bearing_prach/cpc$(CHIPS_PER_CYCLE)/5_1_grt.log; \
	  first=$$(sed -n '1,/GRT-0111/p' $$log | grep "GRT-9038\|GRT-9010" | tail -1 | sed 's/^\[INFO GRT-[0-9]*\] //'); \
	  last=$$(grep "GRT-9038\|GRT-9010\|GRT-0752" $$log | tail -1 | sed 's/^\[INFO GRT-[0-9]*\] //'); \
	  [ -n "$$first" ] && grep -q "GRT-0111" $$log || { echo "grt-report: no overflow line in $$log"; exit 1; }; \
	  echo "grt overflow: end of first route: $$first / last line: $$last" | tee $(GRT_REPORT)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(FLOW_RESULTS)/5_1_grt.odb \
	    TIMING_SDC=constraints/bearing_prach_func.sdc TIMING_REPORT=$(GRT_REPORT) \
	    $(LAYPNR_RUN) flow/stage_timing.tcl > $(FLOW_REPORTS)/5_1_grt_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_REPORTS)/5_1_grt_$$corner.log; exit 1; }; \
	done
	@cat $(GRT_REPORT)

# The routed layout on sign-off's extracted wires of each corner, one corner a session
SIGNOFF_OUT ?= build/signoff/full/cpc$(CHIPS_PER_CYCLE)
ROUTED_REPORT ?= $(FLOW_REPORTS)/6_final_timing.txt
routed-timing:
	@rm -f $(ROUTED_REPORT)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; spef=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef; \
	  else libs="$(FAST_LIB_FILES)"; spef=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef; fi; \
	  [ -f $$spef ] || { echo "routed-timing: no $$spef; run sign-off first"; exit 1; }; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$$spef \
	    TIMING_SDC=constraints/bearing_prach_func.sdc TIMING_REPORT=$(ROUTED_REPORT) \
	    $(LAYPNR_RUN) flow/stage_timing.tcl > $(FLOW_REPORTS)/6_final_timing_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_REPORTS)/6_final_timing_$$corner.log; exit 1; }; \
	done
	@cat $(ROUTED_REPORT)

route: cts $(FLOW_RESULTS)/route.stamp
	$(ORFS) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	@for stage in 5_1_grt 5_2_route 5_3_fillcell 5_route; do \
	  ODB_FILE=$(FLOW_RESULTS)/$$stage.odb DEF_FILE=$(FLOW_RESULTS)/$$stage.def $(LAYPNR_RUN) flow/write_def.tcl || exit 1; \
	done

final: route
	$(ORFS) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc
	@ls -l $(FLOW_RESULTS)/6_final.*

# Hand-off views, each corner's timing view in a session of its own
HANDOFF_DIR ?= build/handoff/cpc$(CHIPS_PER_CYCLE)
handoff: final
	@$(MAKE) --no-print-directory handoff-views

# The views of the routed database in FLOW_RESULTS, as it stands
handoff-views:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/bearing_prach.gds
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/bearing_prach.spef
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF_DIR) $(LAYPNR_RUN) flow/write_abstract.tcl
	VIEW_CORNER=slow VIEW_LIB_FILES="$(SLOW_LIB_FILES)" ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF_DIR)/bearing_prach.spef \
	  VIEW_SDC=constraints/bearing_prach_func.sdc VIEW_DIR=$(HANDOFF_DIR) $(LAYPNR_RUN) flow/write_views.tcl
	VIEW_CORNER=fast VIEW_LIB_FILES="$(FAST_LIB_FILES)" ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF_DIR)/bearing_prach.spef \
	  VIEW_SDC=constraints/bearing_prach_func.sdc VIEW_DIR=$(HANDOFF_DIR) $(LAYPNR_RUN) flow/write_views.tcl
	@for mode in func shift; do \
	  VIEW_LIB_FILES="$(SLOW_LIB_FILES)" ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF_DIR)/bearing_prach.spef \
	    MODE_SDC=constraints/bearing_prach_$$mode.sdc MODE_SDC_OUT=$(HANDOFF_DIR)/bearing_prach_$$mode.sdc \
	    $(LAYPNR_RUN) flow/write_mode_sdc.tcl || exit 1; \
	done
	@ls -l $(HANDOFF_DIR)

# Read the views back as the parent would
# The model is timed in a wrapper with the port budgets and compared with flat timing of the routed block, one corner a session.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
PYTHON_EXE ?= python3
HANDOFF_LEF ?= $(HANDOFF_DIR)/bearing_prach.lef
HANDOFF_GDS ?= $(HANDOFF_DIR)/bearing_prach.gds
HANDOFF_SLOW_LIB ?= $(HANDOFF_DIR)/bearing_prach_slow.lib
HANDOFF_FAST_LIB ?= $(HANDOFF_DIR)/bearing_prach_fast.lib
handoff-check:
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; model=$(HANDOFF_SLOW_LIB); else libs="$(FAST_LIB_FILES)"; model=$(HANDOFF_FAST_LIB); fi; \
	  echo "handoff-check: flat block at the $$corner corner"; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF_DIR)/bearing_prach.spef \
	    TIMING_SDC=constraints/bearing_prach_func.sdc INTERFACE_REPORT=$(HANDOFF_CHECK_DIR)/flat_$$corner.txt \
	    $(LAYPNR_RUN) flow/interface_timing.tcl > $(HANDOFF_CHECK_DIR)/flat_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK_DIR)/flat_$$corner.log; exit 1; }; \
	  echo "handoff-check: model in the wrapper at the $$corner corner"; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" BLOCK_LIB=$$model LEF_FILES="$(LEF_FILES)" BLOCK_LEF=$(HANDOFF_LEF) \
	    INTERFACE_REPORT=$(HANDOFF_CHECK_DIR)/model_$$corner.txt \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/handoff_timing.tcl > $(HANDOFF_CHECK_DIR)/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK_DIR)/model_$$corner.log; exit 1; }; \
	done
	python3 scripts/handoff_compare.py $(HANDOFF_CHECK_DIR)
	$(PYTHON_EXE) scripts/handoff_layout.py --lef $(HANDOFF_LEF) --gds $(HANDOFF_GDS) --map $(PLATFORM_DIR)/sg13g2.map
