# Release 2.1: the tile rate and the reset assertion repaired in both revisions
#
# Release 2.0's patched sources with the patches of eco/2.1. Everything lands
# under build/repair.

REPAIR_DIR := $(BUILD)/repair
REPAIR_SRC := $(REPAIR_DIR)/src
REPAIR_PATCHES := $(sort $(wildcard eco/2.1/*.patch))
REPAIR_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design_repair.json'))['files']))")

.PHONY: repair-sources repair-bench repair-bench-lane repair-bench-top repair-synth

# sources of release 2.1
# The copy is made again whenever release 2.0's copy or one of these patches
# changes. The RTL's own fingerprint keeps its date while the RTL is
# unchanged, so that a change of the bench alone starts no synthesis.
repair-sources: $(REPAIR_SRC)/inputs.sha256

$(REPAIR_SRC)/inputs.sha256: $(RESPIN_SRC)/inputs.sha256 $(REPAIR_PATCHES)
	@rm -rf $(REPAIR_SRC).new $(REPAIR_DIR)/rtl.sha256.old
	@if [ -f $(REPAIR_SRC)/rtl.sha256 ]; then cp -p $(REPAIR_SRC)/rtl.sha256 $(REPAIR_DIR)/rtl.sha256.old; fi
	@rm -rf $(REPAIR_SRC)
	@mkdir -p $(REPAIR_DIR)
	@echo "repair-sources: copying $(RESPIN_SRC) to $(REPAIR_SRC)"
	@cp -r $(RESPIN_SRC) $(REPAIR_SRC).new
	@rm -f $(REPAIR_SRC).new/rtl.sha256
	@for patch in $(REPAIR_PATCHES); do \
	  echo "repair-sources: applying $$patch: $$(head -1 $$patch)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(REPAIR_SRC).new -i $(CURDIR)/$$patch \
	    || { echo "repair-sources: $$patch does not apply"; exit 1; }; \
	done
	@for generator in $(ECO_CASE_GENERATORS); do \
	  echo "repair-sources: generating cases with $$generator"; \
	  PYTHONDONTWRITEBYTECODE=1 python3 $(REPAIR_SRC).new/$$generator \
	    || { echo "repair-sources: $$generator failed"; exit 1; }; \
	done
	@sha256sum $(RESPIN_SRC)/inputs.sha256 $(REPAIR_PATCHES) > $(REPAIR_SRC).new/inputs.sha256
	@(cd $(REPAIR_SRC).new && find rtl -type f | LC_ALL=C sort | xargs sha256sum) > $(REPAIR_SRC).new/rtl.sha256
	@if [ -f $(REPAIR_DIR)/rtl.sha256.old ] && cmp -s $(REPAIR_DIR)/rtl.sha256.old $(REPAIR_SRC).new/rtl.sha256; then \
	  touch -r $(REPAIR_DIR)/rtl.sha256.old $(REPAIR_SRC).new/rtl.sha256; \
	else echo "repair-sources: the RTL changed"; fi
	@rm -f $(REPAIR_DIR)/rtl.sha256.old
	@mv $(REPAIR_SRC).new $(REPAIR_SRC)
	@echo "repair-sources: $(REPAIR_SRC) holds release 2.0's sources with $(words $(REPAIR_PATCHES)) more patches"

$(REPAIR_SRC)/rtl.sha256: $(REPAIR_SRC)/inputs.sha256

# benches of release 2.1: every run of the locked benches, patched as
# release 2.1's patches say, on this build's sources
REPAIR_LANE_DESIGN := designs/rast_lane_repair.json
REPAIR_TOP_DESIGN := design_repair.json
REPAIR_BENCH_DIR := $(REPAIR_DIR)/bench

repair-bench: repair-bench-lane repair-bench-top
repair-bench-lane: $(REPAIR_SRC)/inputs.sha256
	$(ECO_BENCH) --design $(REPAIR_LANE_DESIGN) --work $(REPAIR_BENCH_DIR)/rast_lane
repair-bench-top: $(REPAIR_SRC)/inputs.sha256
	$(ECO_BENCH) --design $(REPAIR_TOP_DESIGN) --work $(REPAIR_BENCH_DIR)/rast_top

# synthesis of both levels with the frozen scripts and constraints
repair-synth: $(REPAIR_DIR)/synth/rast_lane.v $(REPAIR_DIR)/synth/rast_top.v

$(REPAIR_DIR)/synth/rast_lane.v: RTL_FILES = $(REPAIR_RTL_FILES)
$(REPAIR_DIR)/synth/rast_lane.v: $(REPAIR_SRC)/rtl.sha256 constraints/rast_lane_func.sdc tools/synth_lane.tcl $(SYNTH_SCRIPTS)
	$(call synthesize,synth_lane.tcl,$@,$(REPAIR_DIR)/synth/rast_lane,constraints/rast_lane_func.sdc)

$(REPAIR_DIR)/synth/rast_top.v: RTL_FILES = $(REPAIR_RTL_FILES)
$(REPAIR_DIR)/synth/rast_top.v: $(REPAIR_SRC)/rtl.sha256 constraints/rast_top_func.sdc tools/synth_top.tcl $(SYNTH_SCRIPTS)
	$(call synthesize,synth_top.tcl,$@,$(REPAIR_DIR)/synth/rast_top,constraints/rast_top_func.sdc)
