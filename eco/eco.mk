# ECO stage on a routed layout

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
# Give the change as eco/*.patch, made with diff -u from the project's root so that patch -p1 applies it
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_VARIANT = cpc$(CHIPS_PER_CYCLE)_metal
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bearing_prach/$(ECO_VARIANT)
# Give the routed start in ECO_START, a folder with 6_final.odb, .v, .def, .sdc, .spef, route.guide and scan_chains.tsv
# (the main line's own layout by default)
ECO_START ?= $(FLOW_RESULTS)
# Give the edited layout's sign-off configuration, which names build/eco/src/design.json and the ECO results, in ECO_CONFIG
ECO_CONFIG ?= signoff/bearing_prach_eco.toml

.PHONY: eco-sources eco-config eco-bench eco-mutants eco-image eco-signoff eco-masks FORCE

# Patch a copy of the sources
# rsync by checksum keeps the file times of unchanged files, so later stages rebuild only on a change of content.
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/, so there is no change to make (see eco/eco.mk)"; exit 1; }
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

# The edited layout's sign-off configuration must exist
eco-config:
	@test -f $(ECO_CONFIG) || { echo "eco: no sign-off configuration $(ECO_CONFIG) for the edited layout (give ECO_CONFIG)"; exit 1; }

# Lock, design and every testbench run on the patched sources
eco-bench: eco-sources eco-config
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/eco_bench

# Error-injection runs on the patched sources
eco-mutants: eco-sources eco-config
	signoff run $(ECO_CONFIG) --only mutants -j $(JOBS) --out build/signoff/eco_mutants

# Picture of the ECO layout with the spares that the change uses marked (red), and the other spares (blue)
PYTHON_EXE ?= python3
eco-image:
	$(PYTHON_EXE) scripts/eco_image.py --gds $(ECO_RESULTS)/6_final.gds --def $(ECO_RESULTS)/6_final.def \
	  --mark "^($$(tail -n +2 $(ECO_REPORTS)/mapping.tsv | cut -f2 | paste -sd'|'))$$=0xdc1e1e" --mark 'spare_.*=0x2858dc' \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef --layers $(PLATFORM_DIR)/sg13g2.lyp \
	  --output doc/layout_eco.png

# Sign-off of the ECO layout, and the project's own checks on it
eco-signoff: eco-config
	$(MAKE) --no-print-directory eco-final eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full/$(ECO_VARIANT)
	$(MAKE) --no-print-directory eco-own-checks

# Masks that the ECO changes: each GDS layer of the ECO layout against the start's
eco-masks:
	set -o pipefail; $(PYTHON_EXE) scripts/mask_changes.py --before $(ECO_START)/6_final.gds --after $(ECO_RESULTS)/6_final.gds --top bearing_prach \
	  --names $(PLATFORM_DIR)/sg13g2.lyp | tee $(ECO_REPORTS)/masks.txt
