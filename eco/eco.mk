# Release 1.2 sources: the release 1.1 RTL and testbench with the ECO's patches

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_VARIANT = cpc$(CHIPS_PER_CYCLE)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bearing_prach/$(ECO_VARIANT)

.PHONY: eco-sources eco-bench eco-mutants eco-image FORCE

# Patch a copy of the sources
# rsync by checksum keeps the file times of unchanged files, so later stages rebuild only on a change of content.
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): FORCE
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new
	@cp -r rtl tb design.json $(ECO_DIR)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_DIR)/src.new --no-backup-if-mismatch < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	  d["files"] = [p + f for f in d["files"]]; \
	  d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2); print()' $(ECO_DIR)/src.new/design.json $(ECO_SRC)/ > /dev/null
	@mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/ && rm -rf $(ECO_DIR)/src.new
	@echo "eco-sources: $(ECO_SRC) from $(ECO_PATCHES)"

# Lock, design and every testbench run on the patched sources
eco-bench: eco-sources
	signoff run signoff/bearing_prach_eco.toml --only lock,design,bench -j $(JOBS) --out build/signoff/eco_bench

# Error-injection runs on the patched sources
eco-mutants: eco-sources
	signoff run signoff/bearing_prach_eco.toml --only mutants -j $(JOBS) --out build/signoff/eco_mutants

# Picture of the ECO layout with the new cells marked
PYTHON_EXE ?= python3
eco-image:
	$(PYTHON_EXE) scripts/eco_image.py --gds $(ECO_RESULTS)/6_final.gds --def $(ECO_RESULTS)/6_final.def \
	  --start $(FLOW_RESULTS)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef --layers $(PLATFORM_DIR)/sg13g2.lyp \
	  --output doc/layout_eco.png
