# Layout checks, early sign-off and the layout picture

CHIPS_PER_CYCLE ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

SYNTH_DIR = build/synth/cpc$(CHIPS_PER_CYCLE)
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bearing_prach/cpc$(CHIPS_PER_CYCLE)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/bearing_prach/cpc$(CHIPS_PER_CYCLE)
FLOORPLAN_DEF = $(FLOW_RESULTS)/2_1_floorplan.def
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: check-floorplan signoff-early layout-image ci-flow

# Floorplan and scan targets on the placed design
check-floorplan:
	@echo "check-floorplan: $(PLACED_DEF)"
	FLOW_CONFIG=flow/config.mk LEF_FILES="$(LEF_FILES)" FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Constraints and taps of the placed design in every mode
signoff-early:
	$(SIGNOFF) run signoff/bearing_prach.toml -D cpc=$(CHIPS_PER_CYCLE) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/flow/signoff-early/cpc$(CHIPS_PER_CYCLE)

# Picture of the placed layout
layout-image:
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" PLACED_DEF=$(PLACED_DEF) IMAGE_FILE=$(CURDIR)/doc/layout_placed.png \
	  $(OPENROAD) -exit -no_init flow/layout_image.tcl

# The layout part of CI: synthesis, placement, checks, equivalence and early sign-off, one after another
.NOTPARALLEL: ci-flow
ci-flow: synth synth-reference place place-check check-floorplan equivalence signoff-early
	@echo "ci-flow: CHIPS_PER_CYCLE=$(CHIPS_PER_CYCLE) passed"
