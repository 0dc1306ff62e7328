# Generated documents

SIZES_SCRIPT := python3 scripts/floorplan_sizes.py
STALE_SIZES := tests/cases/stale_sizes/floorplan_sizes.rst

.PHONY: sizes repair-sizes check-sizes check-sizes-bad

# Compare a committed file with what the sizes script prints for it. A
# difference sets failed to 1, and a script or file that can't be read sets
# it to 2, so that the bad-input target never takes a crash for a finding.
define compare_sizes
echo "check-sizes: $(1) against floorplan_sizes.py $(3) --print $(2)"; \
if ! $(SIZES_SCRIPT) $(3) --print $(2) > $(BUILD)/docs/$(2)$(subst $() ,,$(3)).expected || [ ! -f $(1) ]; then \
  echo "check-sizes: could not compare $(1)"; failed=2; \
elif diff -u $(1) $(BUILD)/docs/$(2)$(subst $() ,,$(3)).expected; then \
  echo "check-sizes: $(1) is current"; \
else \
  echo "check-sizes: $(1) differs from the script's output; run make sizes"; \
  [ $$failed = 2 ] || failed=1; \
fi
endef

# regenerate the layout settings and the plan's tables
sizes:
	$(SIZES_SCRIPT) --write

# the same for the outline that release 2.1 derives again
repair-sizes:
	$(SIZES_SCRIPT) --release 2.1 --write

check-sizes:
	@mkdir -p $(BUILD)/docs
	@failed=0; \
	$(call compare_sizes,flow/floorplan_sizes.mk,sizes); \
	$(call compare_sizes,doc/floorplan_sizes.rst,table); \
	$(call compare_sizes,flow/repair/floorplan_sizes.mk,sizes,--release 2.1); \
	$(call compare_sizes,doc/floorplan_sizes_2_1.rst,table,--release 2.1); \
	if [ $$failed = 0 ]; then echo "check-sizes: PASS"; else echo "check-sizes: FAIL"; exit 1; fi

# The stale table was generated from an older lane synthesis, so the
# comparison must find it out of date.
check-sizes-bad:
	@mkdir -p $(BUILD)/docs
	@failed=0; \
	$(call compare_sizes,$(STALE_SIZES),table); \
	if [ $$failed = 1 ]; then echo "check-sizes-bad: the stale table was found, as it must be"; \
	else echo "check-sizes-bad: FAIL, the comparison did not report the stale table"; exit 1; fi
