# ECO sources and their benches

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb
ECO_INPUTS = $(sort $(ECO_PATCHES) flow/eco_sources.mk \
	$(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))
ECO_CASE_GENERATORS := model/gen_lane_cases.py model/gen_top_cases.py tb/gen_edge_case.py

.PHONY: eco-sources eco-bench eco-bench-release eco-clean eco-fingerprint

eco-sources: $(ECO_SRC)/inputs.sha256

# The ECO's synthesis reads the copy, so it waits for the copy to be made.
ECO_SOURCES_STAMP := $(ECO_SRC)/inputs.sha256

# Fingerprint the patches and the frozen sources. The file is rewritten only
# when one of them changes, is added or is removed, and the copy is then made
# again. Each make writes a file of its own first, because CI runs several
# makes that fingerprint the same sources at once.
eco-fingerprint: ;
$(ECO_DIR)/inputs.sha256: eco-fingerprint
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(ECO_INPUTS) > $$new; \
	if cmp -s $$new $@; then rm -f $$new; \
	else mv -f $$new $@; echo "eco-sources: the patches or the frozen sources changed"; fi

# Copy the frozen sources, apply every patch in name order and generate the
# benches' cases from the patched model. The copy is built beside the old
# one and replaces it only when it is complete, so a failed step leaves no
# copy behind.
$(ECO_SRC)/inputs.sha256: $(ECO_DIR)/inputs.sha256
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@echo "eco-sources: copying $(ECO_COPIED) to $(ECO_SRC)"
	@tar -c --exclude=__pycache__ --exclude='*.pyc' $(ECO_COPIED) | tar -x -C $(ECO_SRC).new
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch: $$(head -1 $$patch)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC).new -i $(CURDIR)/$$patch \
	    || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@for generator in $(ECO_CASE_GENERATORS); do \
	  echo "eco-sources: generating cases with $$generator"; \
	  PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC).new/$$generator \
	    || { echo "eco-sources: $$generator failed"; exit 1; }; \
	done

# Check that nothing outside the copy was written
	@sha256sum --check --quiet $(ECO_DIR)/inputs.sha256 \
	  || { echo "eco-sources: a frozen file changed while the copy was made"; exit 1; }
	@cp $(ECO_DIR)/inputs.sha256 $(ECO_SRC).new/inputs.sha256
	@mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco-sources: $(ECO_SRC) holds the sources with $(words $(ECO_PATCHES)) patches applied"

eco-clean:
	rm -rf $(ECO_DIR)

# benches of the patched design
ECO_BENCH = python3 scripts/run_bench.py --simulator '$(CHECK_SIM_RTL)'
ECO_LANE_DESIGN := designs/rast_lane_eco.json
ECO_TOP_DESIGN := design_eco.json
ECO_TIE_RUN := +test=tie +cases=$(ECO_SRC)/tests/cases
ECO_PIXEL_MISMATCH := ^ *pixel [0-3] (re|im): expected

# Make every run of both design files, and the top's tie test alone, whose
# tiles the top's workload run also renders.
eco-bench: eco-sources
	@failed=0; \
	$(ECO_BENCH) --design $(ECO_LANE_DESIGN) --work $(ECO_DIR)/bench/rast_lane || failed=1; \
	$(ECO_BENCH) --design $(ECO_TOP_DESIGN) --work $(ECO_DIR)/bench/rast_top || failed=1; \
	$(ECO_BENCH) --design $(ECO_TOP_DESIGN) --run '$(ECO_TIE_RUN)' --work $(ECO_DIR)/bench/rast_top_tie || failed=1; \
	if [ $$failed = 0 ]; then echo "eco-bench: PASS"; else echo "eco-bench: FAIL"; fi; \
	exit $$failed

# The tie tests of the patched benches on the frozen RTL, which rounds ties
# up. Each must fail on compared pixels, and a run that passes, or fails for
# another reason, fails this target.
eco-bench-release: eco-sources
	@failed=0; \
	$(ECO_BENCH) --design $(ECO_LANE_DESIGN) --rtl-from $(ECO_SRC)/rtl/=rtl/ --run '$(ECO_TIE_RUN)' \
	  --expect-mismatch --mismatch '$(ECO_PIXEL_MISMATCH)' --work $(ECO_DIR)/bench_release/rast_lane || failed=1; \
	$(ECO_BENCH) --design $(ECO_TOP_DESIGN) --rtl-from $(ECO_SRC)/rtl/=rtl/ --run '$(ECO_TIE_RUN)' \
	  --expect-mismatch --mismatch '$(ECO_PIXEL_MISMATCH)' --work $(ECO_DIR)/bench_release/rast_top || failed=1; \
	if [ $$failed = 0 ]; then echo "eco-bench-release: PASS, the release RTL fails the tie tests"; \
	else echo "eco-bench-release: FAIL"; fi; \
	exit $$failed
