# Release 2.1: the project's checks on the layouts of release 2.1
#
# Each check is the project's own target run with BUILD pointing at release
# 2.1's folder, which holds its lanes and tops. The layouts belong to the
# layout runs (make repair-lane, make repair-top) and are only read here.

REPAIR_CHECKS_DIR := $(REPAIR_DIR)/checks
REPAIR_MAKE = $(MAKE) --no-print-directory BUILD=$(REPAIR_DIR) REVISION=$(REVISION) RTL_FILES='$(REPAIR_RTL_FILES)'
REPAIR_TOP_FINAL = $(REPAIR_DIR)/rast_top-$(REVISION)
REPAIR_TOP_SETTINGS = flow/floorplan_sizes.mk flow/rast_top/config.mk flow/respin/config.mk \
	flow/respin/config_$(REVISION).mk flow/repair/top_config.mk flow/repair/floorplan_sizes.mk

# $(call repair_need,TARGET,FILES): stop when the layout runs have not yet
# written an input
define repair_need
	@missing=""; \
	for file in $(2); do test -e $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1): needs$$missing, not found"; exit 2; fi
endef

# Revision B's run adds its proof against revision A.
REPAIR_CHECKS := repair-check-floorplan-lane repair-check-floorplan-top repair-check-pins repair-check-scan \
	repair-check-vt $(if $(filter b,$(REVISION)),repair-equiv-ab)
.PHONY: repair-checks $(REPAIR_CHECKS) repair-equiv-ab-lane repair-equiv-ab-top

# Run every check to its end, then list the verdicts and fail if any check
# failed or could not run.
repair-checks:
	@mkdir -p $(REPAIR_CHECKS_DIR)/logs-$(REVISION)
	@summary=$(REPAIR_CHECKS_DIR)/logs-$(REVISION)/summary.txt; \
	rm -f $$summary; \
	failed=0; \
	for check in $(REPAIR_CHECKS); do \
	  started=$$(date +%s); \
	  echo "repair-checks: $$check, revision $(REVISION)"; \
	  if $(MAKE) --no-print-directory $$check REVISION=$(REVISION) 2>&1 \
	      | tee $(REPAIR_CHECKS_DIR)/logs-$(REVISION)/$$check.log; then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %-5s %5d s\n' $$check $$verdict $$(( $$(date +%s) - started )) >> $$summary; \
	done; \
	echo "repair-checks: revision $(REVISION), logs in $(REPAIR_CHECKS_DIR)/logs-$(REVISION)"; \
	sed 's/^/repair-checks:   /' $$summary; \
	if [ $$failed = 0 ]; then echo "repair-checks: PASS"; else echo "repair-checks: FAIL"; fi; \
	exit $$failed

# The top is held to the top targets of release 2.1's outline on its routed
# layout, and in revision B its pins are compared with revision A's.
repair-check-floorplan-top:
	$(call repair_need,repair-check-floorplan-top,$(REPAIR_TOP_FINAL)/final.def \
	  $(if $(filter b,$(REVISION)),$(REPAIR_DIR)/rast_top-a/final.def))
	python3 scripts/check_floorplan.py --level top --revision $(REVISION) --routed \
	  --def $(REPAIR_TOP_FINAL)/final.def --lef $(TOP_CHECK_LEFS) $(REPAIR_TOP_FINAL)/rast_lane.lef \
	  --settings $(REPAIR_TOP_SETTINGS) \
	  $(if $(filter b,$(REVISION)),--against $(REPAIR_DIR)/rast_top-a/final.def)

# Pins: the lane's and the top's pin files, and revision B's top against
# revision A's, every pin off the east edge in place.
REPAIR_PINS_DIR = $(REPAIR_CHECKS_DIR)/pins-$(REVISION)
repair-check-pins:
	$(call repair_need,repair-check-pins,$(REPAIR_TOP_FINAL)/final.def $(REPAIR_DIR)/rast_lane-$(REVISION)/final.def \
	  $(REPAIR_DIR)/rast_top-a/final.def)
	@mkdir -p $(REPAIR_PINS_DIR)
	python3 scripts/pin_file.py --def $(REPAIR_DIR)/rast_lane-$(REVISION)/final.def --level rast_lane \
	  --output $(REPAIR_PINS_DIR)/rast_lane.pins
	python3 scripts/pin_file.py --def $(REPAIR_TOP_FINAL)/final.def --level rast_top \
	  --output $(REPAIR_PINS_DIR)/rast_top.pins \
	  $(if $(filter b,$(REVISION)),--against $(REPAIR_DIR)/rast_top-a/final.def \
	    --report $(REPAIR_PINS_DIR)/rast_top_against_a.txt --settings flow/repair/floorplan_sizes.mk)

# Revision B's lane and top against revision A's scan-inserted netlists, the
# scan ports kept and scan_en free, so that the chain order is proved too.
# Revision A's lane netlist is the golden box of the lanes in the top's proof.
repair-equiv-ab: repair-equiv-ab-lane repair-equiv-ab-top
repair-equiv-ab-lane:
	$(call repair_need,repair-equiv-ab-lane,$(REPAIR_DIR)/rast_lane-b/results/asap7/rast_lane/base/6_final.odb \
	  $(REPAIR_DIR)/rast_lane-a/results/asap7/rast_lane/base/rast_lane_scan.v)
	$(REPAIR_MAKE) REVISION=b check-equiv-scan-lane
repair-equiv-ab-top:
	$(call repair_need,repair-equiv-ab-top,$(REPAIR_DIR)/rast_top-b/results/asap7/rast_top/base/6_final.odb \
	  $(REPAIR_DIR)/rast_top-a/results/asap7/rast_top/base/rast_top_scan.v)
	$(REPAIR_MAKE) REVISION=b check-equiv-scan-top

# Scan chains of the routed lane and top flushed in simulation, and the
# threshold voltage shares of both, as the project's checks of release 1.0
# run them.
repair-check-scan:
	$(call repair_need,repair-check-scan,$(REPAIR_TOP_FINAL)/results/asap7/rast_top/base/6_final.odb \
	  $(REPAIR_DIR)/rast_lane-$(REVISION)/results/asap7/rast_lane/base/6_final.odb)
	$(REPAIR_MAKE) check-scan-lane check-scan-top
repair-check-vt:
	$(call repair_need,repair-check-vt,$(REPAIR_TOP_FINAL)/results/asap7/rast_top/base/6_final.odb \
	  $(REPAIR_DIR)/rast_lane-$(REVISION)/results/asap7/rast_lane/base/6_final.odb)
	$(REPAIR_MAKE) check-vt

# hand-off of release 2.1
# The project's hand-off on release 2.1's folder, with its floorplan sizes
# for the top's abstract and the pin comparison, and its bump feed points
# for the top's IR report.
REPAIR_HANDOFF_DIR = $(BUILD)/handoff-2.1-$(REVISION)
.PHONY: handoff-repair
handoff-repair:
	$(REPAIR_MAKE) handoff HANDOFF_DIR=$(CURDIR)/$(REPAIR_HANDOFF_DIR) HANDOFF_RELEASE_1_1=0 \
	  HANDOFF_SIZES=flow/repair/floorplan_sizes.mk HANDOFF_POWER_SOURCES=signoff/rast_top_repair_power_$(REVISION).toml

# Liberty against layout, for the top's views of the hand-off of release 2.1
# and for the lane's own views. Run make handoff-repair first.
.PHONY: repair-check-liberty
repair-check-liberty:
	$(REPAIR_MAKE) -k check-liberty check-liberty-lane HANDOFF_DIR=$(CURDIR)/$(REPAIR_HANDOFF_DIR)

# The lane cells that the flat timing of this revision's routed lane and top
# finds on setup paths under REPAIR_FLAT_LIFT_MARGIN ps, with those of the
# list before, for the lane's flow to lift to SL. The list is committed,
# since the lane's layout reads it and the flat timing needs the top that is
# laid out on that lane.
REPAIR_FLAT_LIFT_MARGIN ?= 0
REPAIR_FLAT_LIFT_LIST := flow/repair/lane_flat_lift_$(REVISION).txt
.PHONY: repair-flat-lift
repair-flat-lift:
	@rm -f $(REPAIR_FLAT_LIFT_LIST).new $(REPAIR_DIR)/flat_lift-$(REVISION)/func_SS/figures.txt
	@$(REPAIR_MAKE) check-flat FLAT_SESSIONS=func-SS FLAT_WORK=$(CURDIR)/$(REPAIR_DIR)/flat_lift-$(REVISION) \
	  FLAT_LIFT_OUT=$(CURDIR)/$(REPAIR_FLAT_LIFT_LIST).new FLAT_LIFT_KEEP=$(CURDIR)/$(REPAIR_FLAT_LIFT_LIST) \
	  FLAT_LIFT_MARGIN=$(REPAIR_FLAT_LIFT_MARGIN); \
	result=$$(sed -n 's/^result //p' $(REPAIR_DIR)/flat_lift-$(REVISION)/func_SS/figures.txt 2>/dev/null); \
	if [ -z "$$result" ] || [ ! -s $(REPAIR_FLAT_LIFT_LIST).new ]; then \
	  echo "repair-flat-lift: the flat timing left no result or no list"; exit 2; fi
	@mv $(REPAIR_FLAT_LIFT_LIST).new $(REPAIR_FLAT_LIFT_LIST)
	@echo "repair-flat-lift: $$(grep -vc '^#' $(REPAIR_FLAT_LIFT_LIST)) cells in $(REPAIR_FLAT_LIFT_LIST)"
