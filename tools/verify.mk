# Scan shift and four-state reset checks with the team's simulator

SHELL := /bin/bash
CHIPS_PER_CYCLE ?= 8
PDK_ROOT ?= /opt/pdk
POPPY ?= poppy
LAYPNR ?= $(shell command -v laypnr)
VERIFY_THREADS ?= 2

VERIFY_DIR = $(CURDIR)/build/verify/cpc$(CHIPS_PER_CYCLE)
VERIFY_RESULTS = $(CURDIR)/build/flow/results/ihp-sg13g2/bearing_prach/cpc$(CHIPS_PER_CYCLE)
XCHECK_RTL_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# Four states from X, specify blocks off, the SRAM's functional model
POPPY_SIM = $(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(VERIFY_THREADS) \
  --build-threads $(VERIFY_THREADS) --seed 1

# The latest layout stage that has a database
VERIFY_STAGES = 6_final 5_route 4_cts 3_place
VERIFY_STAGE ?= $(firstword $(foreach stage,$(VERIFY_STAGES),$(if $(wildcard $(VERIFY_RESULTS)/$(stage).odb),$(stage))) 3_place)
SCAN_NETLIST ?= $(VERIFY_DIR)/netlist/$(VERIFY_STAGE).v
# The clock-tree stage orders the chains again and keeps the placement's order beside them for 3_place.
PLACED_CHAINS = $(wildcard $(VERIFY_RESULTS)/scan_chains_3_place.tsv)
SCAN_CHAINS ?= $(if $(and $(filter 3_place,$(VERIFY_STAGE)),$(PLACED_CHAINS)),$(PLACED_CHAINS),$(VERIFY_RESULTS)/scan_chains.tsv)

.PHONY: verify verify-netlist scan-shift reset-xcheck reset-xcheck-netlist FORCE crossing-test power-check power-check-netlist

verify: scan-shift reset-xcheck reset-xcheck-netlist power-check power-check-netlist

# Netlist of the layout stage, chains stitched
verify-netlist: $(SCAN_NETLIST)

# The stamp follows the database's content, so a copy with an old file time still rebuilds the netlist.
$(VERIFY_DIR)/netlist/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(VERIFY_RESULTS)/$*.odb tests/scan/write_netlist.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VERIFY_DIR)/netlist/%.v: $(VERIFY_DIR)/netlist/%.sha256
	@mkdir -p $(dir $@)
	ODB_FILE=$(VERIFY_RESULTS)/$*.odb VERILOG_FILE=$@ $(LAYPNR) -exit -no_init -threads $(VERIFY_THREADS) tests/scan/write_netlist.tcl \
	  > $(VERIFY_DIR)/netlist/$*.log 2>&1 || { tail -20 $(VERIFY_DIR)/netlist/$*.log; rm -f $@; exit 1; }

# Shift a pattern through every chain of the netlist
scan-shift: $(SCAN_NETLIST)
	@echo "scan-shift: $(SCAN_NETLIST) with the chains of $(SCAN_CHAINS)"
	@rm -rf $(VERIFY_DIR)/scan && mkdir -p $(VERIFY_DIR)/scan
	python3 tests/scan/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --output $(VERIFY_DIR)/scan/scan_chains.svh
	cd $(VERIFY_DIR)/scan && $(POPPY_SIM) --top scan_shift_tb -I$(VERIFY_DIR)/scan $(CELL_MODELS) $(SCAN_NETLIST) \
	  $(CURDIR)/tests/scan/scan_shift_tb.sv 2>&1 | tee scan_shift.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^scan: PASS' scan_shift.log

# Reset from X on the RTL
reset-xcheck:
	@echo "reset-xcheck: RTL at CHIPS_PER_CYCLE=$(CHIPS_PER_CYCLE)"
	@rm -rf $(VERIFY_DIR)/xcheck_rtl && mkdir -p $(VERIFY_DIR)/xcheck_rtl
	cd $(VERIFY_DIR)/xcheck_rtl && $(POPPY_SIM) --top reset_xcheck_tb -G CHIPS_PER_CYCLE=$(CHIPS_PER_CYCLE) \
	  $(CELL_MODELS) $(XCHECK_RTL_FILES) $(CURDIR)/tests/xcheck/reset_xcheck_tb.sv 2>&1 | tee reset_xcheck.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^xcheck: PASS' reset_xcheck.log

# Reset from X on the netlist
reset-xcheck-netlist: $(SCAN_NETLIST)
	@echo "reset-xcheck-netlist: $(SCAN_NETLIST)"
	@rm -rf $(VERIFY_DIR)/xcheck_netlist && mkdir -p $(VERIFY_DIR)/xcheck_netlist
	cd $(VERIFY_DIR)/xcheck_netlist && $(POPPY_SIM) --top reset_xcheck_tb -G CHIPS_PER_CYCLE=0 \
	  $(CELL_MODELS) $(SCAN_NETLIST) $(CURDIR)/tests/xcheck/reset_xcheck_tb.sv 2>&1 | tee reset_xcheck.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^xcheck: PASS' reset_xcheck.log

# Idle and search activity of the SRAMs and clock gates, in every testbench run
# The monitors bind to the kit's clock gate cell and SRAM macro by module name, so the same runs serve the RTL and both netlists.
POWER_DIR = $(VERIFY_DIR)/power
POWER_CHECK = POWER_SIM="$(POPPY_SIM)" POWER_MODELS="$(CELL_MODELS)" tools/power_check.sh

power-check:
	$(POWER_CHECK) $(POWER_DIR)/rtl $(XCHECK_RTL_FILES)

power-check-netlist: $(SCAN_NETLIST)
	$(POWER_CHECK) $(POWER_DIR)/synth $(CURDIR)/$(SYNTH_NETLIST)
	$(POWER_CHECK) $(POWER_DIR)/final $(SCAN_NETLIST)

# Crossing skew of the ring and the core control, on their own
CROSSING_RTL_DIR ?= $(CURDIR)/rtl
CROSSING_DIR ?= $(VERIFY_DIR)/crossing

crossing-test:
	@echo "crossing-test: $(CROSSING_RTL_DIR)"
	@rm -rf $(CROSSING_DIR) && mkdir -p $(CROSSING_DIR)
	cd $(CROSSING_DIR) && $(POPPY_SIM) --top crossing_tb $(CELL_MODELS) \
	  $(addprefix $(CROSSING_RTL_DIR)/,bp_sync.sv bp_clock_gate.sv bp_ring.sv bp_control.sv) \
	  $(CURDIR)/tests/crossing/crossing_tb.sv 2>&1 | tee crossing.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^crossing: PASS' crossing.log

.PRECIOUS: $(VERIFY_DIR)/netlist/%.sha256

FORCE:
