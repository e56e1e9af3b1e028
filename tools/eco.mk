# ECO stage with the team's tools: synthesis of the patched RTL and the edit of the routed start database (eco/eco.mk)

ECO_SYNTH_DIR = build/eco/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/bearing_prach.v
ECO_RTL_FILES = $(shell test -f $(ECO_DESIGN) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/bearing_prach/$(ECO_VARIANT)
ECO_THREADS ?= 8

.PHONY: eco-synth eco-patch eco-layout eco-own-checks eco-handoff eco-equivalence

# Synthesis of the patched RTL, with the main line's script and settings
eco-synth: eco-sources
	@$(MAKE) --no-print-directory $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(ECO_RTL_FILES) constraints/bearing_prach_func.sdc tools/synth.tcl
	@echo "eco synthesis: $(ECO_RTL_FILES)"
	@rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	DESIGN_TOP=bearing_prach SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) CHIPS_PER_CYCLE=$(CHIPS_PER_CYCLE) \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=constraints/bearing_prach_func.sdc \
	  $(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/counts.txt

# The patch: the changed registers' cones, found by simulating both netlists
ECO_PATCH_DIR = $(ECO_DIR)/patch
eco-patch: eco-synth
	@mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_patch.py --new $(ECO_SYNTH_NETLIST) --layout $(ECO_START)/6_final.v \
	  --liberty $(SLOW_LIB_FILES) --patch $(ECO_PATCH_DIR)/patch.txt --report $(ECO_PATCH_DIR)/summary.txt

# The edit of the routed database, then the flow's final report and GDS on it
eco-layout: eco-patch
	@rm -rf $(ECO_RESULTS) $(ECO_REPORTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_START_ODB=$(ECO_START)/6_final.odb ECO_GUIDES=$(ECO_START)/route.guide ECO_PATCH=$(ECO_PATCH_DIR)/patch.txt \
	  ECO_CHAINS_IN=$(ECO_START)/scan_chains.tsv ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.tsv \
	  ECO_REPORT=$(ECO_REPORTS)/eco.txt ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb FLOW_DIR=$(CURDIR)/flow \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" ECO_TIMING_TCL=tools/eco_timing.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" ECO_SDC=$(ECO_START)/6_final.sdc ECO_SPEF=$(ECO_START)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) ECO_SETUP_MARGIN=0.3 \
	  $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/eco_apply.tcl > $(ECO_REPORTS)/eco.log 2>&1 \
	  || { tail -30 $(ECO_REPORTS)/eco.log; exit 1; }
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_REPORTS)/final.log 2>&1 || { tail -30 $(ECO_REPORTS)/final.log; exit 1; }
	@grep -E '^(patch|cells|nets|fill|largest|chain|buffer|tie)' $(ECO_REPORTS)/eco.txt
	@ls -l $(ECO_RESULTS)/6_final.*

# The project's own checks on the ECO layout
# Scan shift through the ECO's chains, reset from X and the power check with the patched testbench, on the
# resynthesized and the ECO netlists; then the clock trees, SRAM read loads and strict antenna rules of the ECO layout.
# Equivalence of the ECO layout's netlist with the patched RTL, by the team's equivalence tool
# It ends INCONCLUSIVE: the page bit's spare flop is clocked by the ungated branch where the RTL's register is behind the
# configuration clock gate, and the tool pairs no register with it (run record of release 2.2).
eco-equivalence: eco-synth
	$(MAKE) --no-print-directory equivalence-check SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN) \
	  EQUIVALENCE_DIR=$(FLOW_WORK)/equivalence/$(ECO_VARIANT) EQUIVALENCE_ODB=$(ECO_RESULTS)/6_final.odb

ECO_VERIFY = VERIFY_RESULTS=$(ECO_RESULTS) VERIFY_DIR=$(CURDIR)/build/verify/$(ECO_VARIANT) VERIFY_STAGE=6_final
ECO_POWER = POWER_TB_DIR=$(ECO_SRC)/tb POWER_DESIGN_JSON=$(ECO_DESIGN)
eco-own-checks: eco-sources
	$(MAKE) --no-print-directory scan-shift reset-xcheck-netlist $(ECO_VERIFY)
	$(MAKE) --no-print-directory reset-xcheck XCHECK_RTL_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL_FILES))" VERIFY_DIR=$(CURDIR)/build/verify/$(ECO_VARIANT)
	$(ECO_POWER) $(MAKE) --no-print-directory power-check XCHECK_RTL_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL_FILES))" VERIFY_DIR=$(CURDIR)/build/verify/$(ECO_VARIANT)
	$(ECO_POWER) $(MAKE) --no-print-directory power-check-netlist SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) $(ECO_VERIFY)
	$(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_DEF=$(ECO_RESULTS)/6_final.def CLOCK_TREE_SPEF=$(ECO_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory check-sram-reads FLOW_RESULTS=$(ECO_RESULTS)
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds ANTENNA_DIR=$(CURDIR)/build/antenna/$(ECO_VARIANT)

# Hand-off views of the ECO layout, and their read-back; the LEF is compared with the start's
ECO_HANDOFF = FLOW_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=build/handoff/$(ECO_VARIANT)
ECO_START_HANDOFF ?= build/handoff/cpc$(CHIPS_PER_CYCLE)
eco-handoff:
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF)
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)
	@for view in bearing_prach.lef; do \
	  test -f $(ECO_START_HANDOFF)/$$view || { echo "eco-handoff: no $$view of the start in $(ECO_START_HANDOFF) to compare with (make handoff)"; exit 1; }; \
	  if cmp -s $(ECO_START_HANDOFF)/$$view build/handoff/$(ECO_VARIANT)/$$view; then \
	    echo "eco-handoff: $$view equals the start's"; \
	  else \
	    echo "eco-handoff: $$view differs from the start's"; diff $(ECO_START_HANDOFF)/$$view build/handoff/$(ECO_VARIANT)/$$view | head -20; \
	  fi; \
	done

# Release 2.2: the status page in metal alone on release 2.1's routed layout (eco/status_page.tcl)
# make eco-map writes the mapping onto spares and the changed nets without routing; make eco-final routes it and writes
# the variant's final report, DEF and GDS.
METAL_ECO_RUN = ECO_START_ODB=$(ECO_START)/6_final.odb \
  ECO_REPORT=$(ECO_REPORTS)/status_page.txt ECO_MAPPING=$(ECO_REPORTS)/mapping.tsv \
  ECO_ROUTE_TCL=tools/eco_route.tcl ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb \
  $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) eco/status_page.tcl
.PHONY: eco-map eco-final

eco-map:
	@mkdir -p $(ECO_REPORTS)
	ECO_PLAN_ONLY=1 $(METAL_ECO_RUN) > $(ECO_REPORTS)/eco_map.log 2>&1 || { tail -30 $(ECO_REPORTS)/eco_map.log; exit 1; }
	@cat $(ECO_REPORTS)/status_page.txt
	@column -t -s '	' $(ECO_REPORTS)/mapping.tsv

eco-final: final
	@rm -rf $(ECO_RESULTS) $(ECO_REPORTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(METAL_ECO_RUN) > $(ECO_REPORTS)/status_page.log 2>&1 || { tail -30 $(ECO_REPORTS)/status_page.log; exit 1; }
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_START)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_REPORTS)/final.log 2>&1 || { tail -30 $(ECO_REPORTS)/final.log; exit 1; }
	ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO_RESULTS)/6_final.def $(LAYPNR_RUN) flow/write_def.tcl
	@cat $(ECO_REPORTS)/status_page.txt
	@md5sum $(ECO_RESULTS)/6_final.def
