# Release 3.0: proofs, project checks and hand-off

GRADE_CHECKS_DIR := $(GRADE_DIR)/checks
GRADE_SIGNOFF_DIR := $(GRADE_DIR)/signoff
GRADE_HANDOFF_DIR := $(if $(filter $(BUILD)/grade,$(GRADE_DIR)),$(BUILD),$(GRADE_DIR))/handoff-3.0-$(REVISION)
GRADE_RELEASE_PINS := tests/cases/pins_2_0

# $(call grade_need,TARGET,FILES): stop when the layout runs have not yet
# written an input
define grade_need
	@missing=""; \
	for file in $(2); do test -e $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1): needs$$missing, not found"; exit 2; fi
endef

# tree of release 3.0
# The grade's folder holds synthesis, lanes, tops and sign-off runs as the
# project's checks expect them, so they run with BUILD pointing there. The
# grade's own rules would then name the same files as the layout runs, so
# the checks point them one folder down, where nothing is built. Databases
# are named by paths relative to the project, which no layout rule matches.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) GRADE_DIR=$(GRADE_DIR)/grade REVISION=$(REVISION) \
	RTL_FILES='$(grade_rtl)'
GRADE_LANE_FINAL = $(GRADE_DIR)/rast_lane-$(REVISION)
GRADE_TOP_FINAL = $(GRADE_DIR)/rast_top-$(REVISION)
GRADE_LANE_DB = $(GRADE_LANE_FINAL)/results/asap7/rast_lane/base/6_final.odb
GRADE_TOP_DB = $(GRADE_TOP_FINAL)/results/asap7/rast_top/base/6_final.odb
GRADE_CHECK_MAKE = $(GRADE_MAKE) CHECK_LANE_DB=$(GRADE_LANE_DB) CHECK_TOP_DB=$(GRADE_TOP_DB)

# proofs
# each netlist of release 3.0 against its RTL, scan_en held low
.PHONY: grade-equiv-lane grade-equiv-top grade-golden grade-equiv-ab grade-equiv-ab-bad
grade-equiv-lane:
	$(call grade_need,grade-equiv-lane,$(GRADE_SRC)/inputs.sha256 $(GRADE_DIR)/synth/rast_lane/stages $(GRADE_LANE_DB))
	$(GRADE_CHECK_MAKE) check-equiv-lane

grade-equiv-top:
	$(call grade_need,grade-equiv-top,$(GRADE_SRC)/inputs.sha256 $(GRADE_DIR)/synth/rast_top/stages $(GRADE_TOP_DB))
	$(GRADE_CHECK_MAKE) check-equiv-top

# revision B's netlists against revision A's, with the scan ports kept and
# scan_en free, so that the chains are proved too
GRADE_GOLDEN := $(GRADE_CHECKS_DIR)/golden
GRADE_LANE_DB_A := $(GRADE_DIR)/rast_lane-a/results/asap7/rast_lane/base/6_final.odb
GRADE_LANE_DB_B := $(GRADE_DIR)/rast_lane-b/results/asap7/rast_lane/base/6_final.odb
GRADE_TOP_DB_A := $(GRADE_DIR)/rast_top-a/results/asap7/rast_top/base/6_final.odb
GRADE_TOP_DB_B := $(GRADE_DIR)/rast_top-b/results/asap7/rast_top/base/6_final.odb

grade-golden:
	$(call grade_need,grade-golden,$(GRADE_LANE_DB_A) $(GRADE_TOP_DB_A))
	$(GRADE_MAKE) REVISION=a CHECKS_DIR=$(GRADE_GOLDEN) $(GRADE_GOLDEN)/rast_lane-a.v $(GRADE_GOLDEN)/rast_top-a.v \
	  CHECK_LANE_DB=$(GRADE_LANE_DB_A) CHECK_TOP_DB=$(GRADE_TOP_DB_A)

grade-equiv-ab: grade-golden
	$(call grade_need,grade-equiv-ab,$(GRADE_LANE_DB_B) $(GRADE_TOP_DB_B))
	$(GRADE_MAKE) check-equiv-scan-lane REVISION=b SCAN_GOLDEN_LANE=$(GRADE_GOLDEN)/rast_lane-a.v \
	  CHECK_LANE_DB=$(GRADE_LANE_DB_B)
	$(GRADE_MAKE) check-equiv-scan-top REVISION=b SCAN_GOLDEN_LANE=$(GRADE_GOLDEN)/rast_lane-a.v \
	  SCAN_GOLDEN_TOP=$(GRADE_GOLDEN)/rast_top-a.v CHECK_TOP_DB=$(GRADE_TOP_DB_B)

# The same proof must find the fault in a copy of revision B's top with the
# scan inputs of two chain flops swapped, and end with status 1.
grade-equiv-ab-bad: grade-golden
	$(call grade_need,grade-equiv-ab-bad,$(GRADE_TOP_DB_B))
	@mkdir -p $(GRADE_CHECKS_DIR)/bad
	$(GRADE_MAKE) REVISION=b $(GRADE_CHECKS_DIR)/rast_top-b.v CHECK_TOP_DB=$(GRADE_TOP_DB_B)
	python3 $(BAD_CASES)/bad_scan_order/swap_scan_inputs.py $(GRADE_CHECKS_DIR)/rast_top-b.v \
	  $(GRADE_CHECKS_DIR)/bad/scan_order_top.v
	@$(EQUIV_SCAN_RUN) --top rast_top --golden $(GRADE_GOLDEN)/rast_top-a.v \
	  --netlist $(GRADE_CHECKS_DIR)/bad/scan_order_top.v --lib $(CHECK_LIBERTY) \
	  --job $(EQUIV_SCAN_TOP_SETTINGS) --blackbox rast_lane=$(GRADE_GOLDEN)/rast_lane-a.v \
	  --work $(GRADE_CHECKS_DIR)/bad/equiv_scan_top; \
	status=$$?; \
	if [ $$status = 1 ]; then echo "grade-equiv-ab-bad: the proof found the swapped chain, as it must"; \
	else echo "grade-equiv-ab-bad: the proof ended with status $$status instead of finding the fault"; exit 1; fi

# project checks on the layouts of release 3.0
# Each check is the project's own target run on the grade's tree, the lane
# and the top of one revision together.
GRADE_CHECKS := grade-check-scan-lane grade-check-scan-top grade-check-reset grade-check-vt grade-check-flat \
	grade-check-floorplan-lane grade-check-floorplan-top grade-check-pins grade-check-liberty \
	grade-report-lane grade-report-top
GRADE_LANE_CHECK_SETTINGS = flow/floorplan_sizes.mk flow/rast_lane/config.mk flow/rast_lane/config_$(REVISION).mk \
	flow/grade/lane_config.mk
GRADE_TOP_CHECK_SETTINGS = $(RESPIN_CHECK_SETTINGS) flow/grade/top_config.mk

.PHONY: grade-checks $(GRADE_CHECKS)

# Run every check to its end, then list the verdicts and fail if any check
# failed or could not run.
grade-checks:
	@mkdir -p $(GRADE_CHECKS_DIR)/logs-$(REVISION)
	@summary=$(GRADE_CHECKS_DIR)/logs-$(REVISION)/summary.txt; \
	rm -f $$summary; \
	failed=0; \
	for check in $(GRADE_CHECKS); do \
	  started=$$(date +%s); \
	  echo "grade-checks: $$check, revision $(REVISION)"; \
	  if $(MAKE) --no-print-directory $$check 2>&1 | tee $(GRADE_CHECKS_DIR)/logs-$(REVISION)/$$check.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-28s %-5s %5d s\n' $$check $$verdict $$(( $$(date +%s) - started )) >> $$summary; \
	done; \
	echo "grade-checks: revision $(REVISION), logs in $(GRADE_CHECKS_DIR)/logs-$(REVISION)"; \
	sed 's/^/grade-checks:   /' $$summary; \
	if [ $$failed = 0 ]; then echo "grade-checks: PASS"; else echo "grade-checks: FAIL"; fi; \
	exit $$failed

# The spare flops are on no chain.
grade-check-scan-lane:
	$(call grade_need,grade-check-scan-lane,$(GRADE_LANE_DB))
	$(GRADE_CHECK_MAKE) check-scan-lane

grade-check-scan-top:
	$(call grade_need,grade-check-scan-top,$(GRADE_TOP_DB) $(GRADE_LANE_DB))
	$(GRADE_CHECK_MAKE) check-scan-top

# The RTL runs take the sources of release 3.0 and their benches.
grade-check-reset:
	$(call grade_need,grade-check-reset,$(GRADE_SRC)/inputs.sha256 $(GRADE_TOP_DB) $(GRADE_LANE_DB))
	$(GRADE_CHECK_MAKE) check-reset CHECK_MACRO_MODEL=$(GRADE_SRC)/rtl/macros/fakeregfile_128x64.sv \
	  RESET_LANE='--testbench $(GRADE_SRC)/tb/rast_lane_reset_tb.sv --bench-top rast_lane_reset_tb' \
	  RESET_TOP='--testbench $(GRADE_SRC)/tb/rast_top_reset_tb.sv --bench-top rast_top_reset_tb'

grade-check-vt:
	$(call grade_need,grade-check-vt,$(GRADE_TOP_DB) $(GRADE_LANE_DB))
	$(GRADE_CHECK_MAKE) check-vt

# flat timing at the grade's clock
# Each level's netlist and parasitics come from its sign-off run of release
# 3.0 once that run is newer than its database, and the flow's otherwise.
GRADE_FLAT_SETTINGS = FLAT_SDC_func=constraints/rast_top_1500_func.sdc FLAT_SDC_shift=constraints/rast_top_1500_shift.sdc \
	FLAT_LANE_SIGNOFF=$(GRADE_SIGNOFF_DIR)/rast_lane_1500-$(REVISION) \
	FLAT_TOP_SIGNOFF=$(GRADE_SIGNOFF_DIR)/rast_top_1500-$(REVISION)
GRADE_FLAT = $(GRADE_CHECK_MAKE) check-flat $(GRADE_FLAT_SETTINGS)

grade-check-flat:
	$(call grade_need,grade-check-flat,$(GRADE_TOP_DB) $(GRADE_LANE_DB))
	$(GRADE_FLAT) FLAT_WORK=$(GRADE_CHECKS_DIR)/flat/rast_top-$(REVISION)

# The check must fail on the grade's functional constraints with the clk
# period cut by 40 ps, and must stop without a lane's parasitics. The
# sub-make ends with status 2 on any failure, so its last line decides.
GRADE_FLAT_BAD := $(GRADE_CHECKS_DIR)/flat/bad
.PHONY: grade-flat-bad
grade-flat-bad:
	$(call grade_need,grade-flat-bad,$(GRADE_TOP_DB) $(GRADE_LANE_DB))
	@mkdir -p $(GRADE_FLAT_BAD)
	@echo "grade-flat-bad: the grade's functional constraints with the clk period cut by 40 ps"
	python3 $(FLAT_BAD)/cut_period.py --cut 40 constraints/rast_top_1500_func.sdc \
	  $(GRADE_FLAT_BAD)/rast_top_1500_func_cut.sdc
	@$(GRADE_FLAT) FLAT_SESSIONS=func-SS FLAT_SDC_func=$(GRADE_FLAT_BAD)/rast_top_1500_func_cut.sdc \
	  FLAT_WORK=$(GRADE_FLAT_BAD)/cut_period > $(GRADE_FLAT_BAD)/cut_period.log 2>&1; \
	sed 's/^/grade-flat-bad: /' $(GRADE_FLAT_BAD)/cut_period.log | grep 'check-flat:'; \
	if grep -qx 'check-flat: FAIL' $(GRADE_FLAT_BAD)/cut_period.log; then \
	  echo "grade-flat-bad: the cut period failed the check, as it must"; \
	else echo "grade-flat-bad: the cut period did not fail the check"; exit 1; fi
	@echo "grade-flat-bad: a lane SPEF that does not exist"
	@rm -f $(GRADE_FLAT_BAD)/missing.spef
	@$(GRADE_FLAT) FLAT_SESSIONS=func-FF FLAT_LANE_SPEF_FF=$(GRADE_FLAT_BAD)/missing.spef \
	  FLAT_WORK=$(GRADE_FLAT_BAD)/missing_spef > $(GRADE_FLAT_BAD)/missing_spef.log 2>&1; \
	sed 's/^/grade-flat-bad: /' $(GRADE_FLAT_BAD)/missing_spef.log | grep 'check-flat:'; \
	if grep -qx 'check-flat: NOT RUN' $(GRADE_FLAT_BAD)/missing_spef.log; then \
	  echo "grade-flat-bad: the missing SPEF stopped the check, as it must"; \
	else echo "grade-flat-bad: the missing SPEF did not stop the check"; exit 1; fi

# floorplan checks
# The lane is held to the lane targets both where it was placed, spares
# included, as CI holds it, and on its routed layout. The top is held to
# the top targets on its routed layout, with revision B's pins compared
# with revision A's.
grade-check-floorplan-lane:
	$(call grade_need,grade-check-floorplan-lane,$(GRADE_LANE_FINAL)/results/asap7/rast_lane/base/3_place.def \
	  $(GRADE_LANE_FINAL)/final.def)
	@failed=0; \
	for stage in placed routed; do \
	  if [ $$stage = placed ]; then def=$(GRADE_LANE_FINAL)/results/asap7/rast_lane/base/3_place.def; routed=; \
	  else def=$(GRADE_LANE_FINAL)/final.def; routed=--routed; fi; \
	  python3 scripts/check_floorplan.py --level lane --revision $(REVISION) $$routed --def $$def --lef $(LANE_LEFS) \
	    --settings $(GRADE_LANE_CHECK_SETTINGS) --pending signoff/pending --open utilization=grade-utilization \
	    || failed=1; \
	done; \
	exit $$failed

grade-check-floorplan-top:
	$(call grade_need,grade-check-floorplan-top,$(GRADE_TOP_FINAL)/final.def \
	  $(if $(filter b,$(REVISION)),$(GRADE_DIR)/rast_top-a/final.def))
	python3 scripts/check_floorplan.py --level top --revision $(REVISION) --routed \
	  --def $(GRADE_TOP_FINAL)/final.def --lef $(TOP_CHECK_LEFS) $(GRADE_TOP_FINAL)/rast_lane.lef \
	  --settings $(GRADE_TOP_CHECK_SETTINGS) \
	  $(if $(filter b,$(REVISION)),--against $(GRADE_DIR)/rast_top-a/final.def)

# pins
# B's top against A's, as the hand-off compares them, and every pin of each
# level against release 2.0's pin file of its revision. Every comparison is
# made before the verdict.
GRADE_PINS_DIR = $(GRADE_CHECKS_DIR)/pins-$(REVISION)
grade-check-pins:
	$(call grade_need,grade-check-pins,$(GRADE_LANE_FINAL)/final.def $(GRADE_TOP_FINAL)/final.def \
	  $(GRADE_RELEASE_PINS)/rast_lane_$(REVISION).pins $(GRADE_RELEASE_PINS)/rast_top_$(REVISION).pins)
	@failed=0; \
	$(GRADE_MAKE) handoff-pins HANDOFF_DIR=$(GRADE_PINS_DIR) || failed=1; \
	for level in rast_lane rast_top; do \
	  if [ $$level = rast_lane ]; then def=$(GRADE_LANE_FINAL)/final.def; else def=$(GRADE_TOP_FINAL)/final.def; fi; \
	  echo "grade-check-pins: $$level against release 2.0's $(GRADE_RELEASE_PINS)/$${level}_$(REVISION).pins"; \
	  python3 scripts/pin_file.py --def $$def --level $$level --output $(GRADE_PINS_DIR)/pins/$${level}_release.pins \
	    --against-pins $(GRADE_RELEASE_PINS)/$${level}_$(REVISION).pins \
	    --report $(GRADE_PINS_DIR)/pins/$${level}_against_2.0.txt || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "grade-check-pins: PASS"; else echo "grade-check-pins: FAIL"; fi; \
	exit $$failed

# The comparison with a committed pin file must fail on a copy of release
# 2.0's file of top A with one west pin moved, and name that pin.
GRADE_PINS_BAD := tests/cases/bad_pin_file
GRADE_PINS_BAD_PIN := trap_abs_valid
GRADE_PINS_BAD_DIR := $(GRADE_CHECKS_DIR)/bad/pins
.PHONY: grade-pins-bad
grade-pins-bad:
	$(call grade_need,grade-pins-bad,$(GRADE_DIR)/rast_top-a/final.def)
	@mkdir -p $(GRADE_PINS_BAD_DIR)
	python3 $(GRADE_PINS_BAD)/move_pin.py $(GRADE_RELEASE_PINS)/rast_top_a.pins $(GRADE_PINS_BAD_DIR)/rast_top_a_moved.pins \
	  --pin $(GRADE_PINS_BAD_PIN)
	@python3 scripts/pin_file.py --def $(GRADE_DIR)/rast_top-a/final.def --level rast_top \
	  --output $(GRADE_PINS_BAD_DIR)/rast_top_a.pins --against-pins $(GRADE_PINS_BAD_DIR)/rast_top_a_moved.pins \
	  --report $(GRADE_PINS_BAD_DIR)/rast_top_a_against_moved.txt; \
	status=$$?; \
	if [ $$status = 1 ] && grep -q '^$(GRADE_PINS_BAD_PIN) ' $(GRADE_PINS_BAD_DIR)/rast_top_a_against_moved.txt; then \
	  echo "grade-pins-bad: the moved pin failed the comparison, as it must"; \
	else echo "grade-pins-bad: the moved pin ended with status $$status, or the report does not name it"; exit 1; fi

# Liberty against layout, for the top's views of the hand-off of release 3.0
# and for the lane's own views. The hand-off's views, reports and flat
# timing take the grade's constraints.
GRADE_HANDOFF_MAKE = $(GRADE_MAKE) HANDOFF_GRADE=_1500 $(GRADE_FLAT_SETTINGS)
grade-check-liberty:
	$(GRADE_HANDOFF_MAKE) -k check-liberty check-liberty-lane HANDOFF_DIR=$(GRADE_HANDOFF_DIR)

# spare report
# The spares of release 3.0 are placed with the logic at both levels, the
# top's spine included, so every logic cell is held to the grade's bounds,
# and the top's ring node must have the plan's whole groups within reach.
GRADE_SPARE_REPORT = python3 scripts/spare_report.py --plan $(GRADE_SPARE_PLAN)
GRADE_TOP_SPARE_REPORT = $(GRADE_SPARE_REPORT) --level rast_top --spine-spares --ring-node u_ring_node. \
	--lef $(SPARE_LEFS) $(GRADE_TOP_FINAL)/rast_lane.lef --settings $(GRADE_TOP_CHECK_SETTINGS)
GRADE_REPORT_DIR := $(GRADE_CHECKS_DIR)/report

.PHONY: grade-report-bad
grade-report-lane:
	$(call grade_need,grade-report-lane,$(GRADE_LANE_FINAL)/final.def $(GRADE_LANE_FINAL)/spare_list.json)
	@mkdir -p $(GRADE_REPORT_DIR)
	$(GRADE_SPARE_REPORT) --level rast_lane --def $(GRADE_LANE_FINAL)/final.def --lef $(SPARE_LEFS) \
	  --settings $(GRADE_LANE_CHECK_SETTINGS) --list $(GRADE_LANE_FINAL)/spare_list.json \
	  --json $(GRADE_REPORT_DIR)/rast_lane-$(REVISION).json

grade-report-top:
	$(call grade_need,grade-report-top,$(GRADE_TOP_FINAL)/final.def $(GRADE_TOP_FINAL)/spare_list.json)
	@mkdir -p $(GRADE_REPORT_DIR)
	$(GRADE_TOP_SPARE_REPORT) --def $(GRADE_TOP_FINAL)/final.def --list $(GRADE_TOP_FINAL)/spare_list.json \
	  --json $(GRADE_REPORT_DIR)/rast_top-$(REVISION).json

# The report must fail on a copy of the routed top in which no group near
# the ring node is whole, and on that check alone.
GRADE_REPORT_BAD_LOG = $(GRADE_REPORT_DIR)/bad/rast_top-$(REVISION).log
grade-report-bad:
	$(call grade_need,grade-report-bad,$(GRADE_TOP_FINAL)/final.def $(GRADE_TOP_FINAL)/spare_list.json)
	@mkdir -p $(GRADE_REPORT_DIR)/bad
	python3 $(RESPIN_REPORT_BAD)/scatter_ring_groups.py $(GRADE_TOP_FINAL)/final.def \
	  $(GRADE_REPORT_DIR)/bad/rast_top-$(REVISION).def
	@$(GRADE_TOP_SPARE_REPORT) --def $(GRADE_REPORT_DIR)/bad/rast_top-$(REVISION).def \
	  --list $(GRADE_TOP_FINAL)/spare_list.json > $(GRADE_REPORT_BAD_LOG); \
	status=$$?; \
	grep '^FAIL' $(GRADE_REPORT_BAD_LOG) | sed 's/^/grade-report-bad: /'; \
	faults=$$(grep -c '^FAIL' $(GRADE_REPORT_BAD_LOG)); \
	if [ $$status = 1 ] && [ $$faults = 1 ] && \
	   grep -q '^FAIL  whole groups within reach of the ring node' $(GRADE_REPORT_BAD_LOG); then \
	  echo "grade-report-bad: the report found no whole group near the ring node, and nothing else, as it must"; \
	else echo "grade-report-bad: FAIL, the scattered groups ended with status $$status and $$faults failed checks"; exit 1; fi

# the project's other bad inputs, on the layouts of release 3.0
# The reset case copies the project's own RTL, so the tree keeps it.
.PHONY: grade-bad-inputs grade-equiv-scan-bad grade-liberty-bad grade-pins-against-bad
grade-bad-inputs:
	$(call grade_need,grade-bad-inputs,$(GRADE_LANE_DB_A))
	$(MAKE) --no-print-directory BUILD=$(GRADE_DIR) GRADE_DIR=$(GRADE_DIR)/grade REVISION=a \
	  CHECK_LANE_DB=$(GRADE_LANE_DB_A) check-bad-inputs

grade-equiv-scan-bad: grade-golden
	$(call grade_need,grade-equiv-scan-bad,$(GRADE_LANE_DB_B))
	$(GRADE_MAKE) check-equiv-scan-bad REVISION=b SCAN_GOLDEN_LANE=$(GRADE_GOLDEN)/rast_lane-a.v \
	  CHECK_LANE_DB=$(GRADE_LANE_DB_B)

grade-liberty-bad:
	$(GRADE_HANDOFF_MAKE) check-liberty-bad REVISION=a \
	  HANDOFF_DIR=$(if $(filter $(BUILD)/grade,$(GRADE_DIR)),$(BUILD),$(GRADE_DIR))/handoff-3.0-a

grade-pins-against-bad:
	$(GRADE_MAKE) check-pins-bad REVISION=a

# hand-off of release 3.0
# The views are written from the grade's constraints, and the congestion
# reports are those of each level's own first global route.
.PHONY: handoff-grade handoff-grade-notes
handoff-grade:
	@status=0; \
	$(MAKE) --no-print-directory handoff-grade-notes || status=1; \
	$(GRADE_HANDOFF_MAKE) handoff HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_RELEASE_1_1=0 || status=1; \
	if [ $$status != 0 ]; then echo "handoff: release 3.0, revision $(REVISION), INCOMPLETE"; fi; \
	exit $$status

# Data of the integration notes: the scan chains of both levels, whose
# lengths every pattern set is generated again for, the spare lists and
# reports, the top's first global route's overflow by floorplan region, and
# each level's pins against release 2.0's. The router writes no list of
# overflowing edges when there is none, so the route's log must then end
# with no overflow. Revision B keeps revision A's chains, which A's stitch
# reports.
GRADE_NOTES_DIR = $(GRADE_HANDOFF_DIR)/notes
GRADE_TOP_REPORTS_DIR = $(GRADE_TOP_FINAL)/reports/asap7/rast_top/base
GRADE_SCAN_REPORTS := $(GRADE_DIR)/rast_lane-a/reports/asap7/rast_lane/base/scan_chains.txt \
	$(GRADE_DIR)/rast_top-a/reports/asap7/rast_top/base/scan_chains.txt
GRADE_GRT_LOG = $(GRADE_TOP_FINAL)/logs/asap7/rast_top/base/5_1_grt.log
handoff-grade-notes:
	$(call grade_need,handoff-grade-notes,$(GRADE_SCAN_REPORTS) $(GRADE_GRT_LOG) $(GRADE_TOP_FINAL)/final.def \
	  $(GRADE_TOP_FINAL)/spare_list.json $(GRADE_LANE_FINAL)/final.def $(GRADE_LANE_FINAL)/spare_list.json)
	@mkdir -p $(GRADE_NOTES_DIR)
	cp $(word 1,$(GRADE_SCAN_REPORTS)) $(GRADE_NOTES_DIR)/rast_lane_scan_chains.txt
	cp $(word 2,$(GRADE_SCAN_REPORTS)) $(GRADE_NOTES_DIR)/rast_top_scan_chains.txt
	cp $(GRADE_LANE_FINAL)/spare_list.json $(GRADE_NOTES_DIR)/rast_lane_spare_list.json
	cp $(GRADE_TOP_FINAL)/spare_list.json $(GRADE_NOTES_DIR)/rast_top_spare_list.json
	@over=$$(awk '/Final congestion report/ { found = 1 } found && $$1 == "Total" { print $$NF; exit }' $(GRADE_GRT_LOG)); \
	if [ -f $(GRADE_TOP_REPORTS_DIR)/congestion.rpt ]; then \
	  listed=$$(sed -n 's/.*congestion:\([0-9]*\).*/\1/p' $(GRADE_TOP_REPORTS_DIR)/congestion.rpt | awk '{ sum += $$1 } END { print sum + 0 }'); \
	  if [ "$$listed" != "$$over" ]; then \
	    echo "handoff: $(GRADE_TOP_REPORTS_DIR)/congestion.rpt lists $$listed tracks over, its route's log '$$over'"; exit 1; \
	  fi; \
	  cp $(GRADE_TOP_REPORTS_DIR)/congestion.rpt $(GRADE_NOTES_DIR)/congestion_first_route.rpt; \
	  python3 scripts/congestion_map.py --report $(GRADE_TOP_REPORTS_DIR)/congestion.rpt --revision $(REVISION) \
	    --settings flow/floorplan_sizes.mk flow/rast_top/config.mk --lane-lef $(GRADE_TOP_FINAL)/rast_lane.lef \
	    > $(GRADE_NOTES_DIR)/congestion_by_region.txt || exit 1; \
	else \
	  if [ "$$over" != 0 ]; then \
	    echo "handoff: no congestion report beside $(GRADE_GRT_LOG), whose last round ends with '$$over' tracks over"; exit 1; \
	  fi; \
	  echo "no gcell edge over capacity in the last round of $(GRADE_GRT_LOG)" > $(GRADE_NOTES_DIR)/congestion_by_region.txt; \
	fi
	@sed 's/^/handoff: /' $(GRADE_NOTES_DIR)/congestion_by_region.txt
	$(GRADE_SPARE_REPORT) --level rast_lane --def $(GRADE_LANE_FINAL)/final.def --lef $(SPARE_LEFS) \
	  --settings $(GRADE_LANE_CHECK_SETTINGS) --list $(GRADE_LANE_FINAL)/spare_list.json \
	  --json $(GRADE_NOTES_DIR)/rast_lane_spare_report.json > $(GRADE_NOTES_DIR)/rast_lane_spare_report.txt
	$(GRADE_TOP_SPARE_REPORT) --def $(GRADE_TOP_FINAL)/final.def --list $(GRADE_TOP_FINAL)/spare_list.json \
	  --json $(GRADE_NOTES_DIR)/rast_top_spare_report.json > $(GRADE_NOTES_DIR)/rast_top_spare_report.txt
	python3 scripts/pin_file.py --def $(GRADE_LANE_FINAL)/final.def --level rast_lane \
	  --output $(GRADE_NOTES_DIR)/rast_lane.pins --against-pins $(GRADE_RELEASE_PINS)/rast_lane_$(REVISION).pins \
	  --report $(GRADE_NOTES_DIR)/rast_lane_against_2.0.txt
	python3 scripts/pin_file.py --def $(GRADE_TOP_FINAL)/final.def --level rast_top \
	  --output $(GRADE_NOTES_DIR)/rast_top.pins --against-pins $(GRADE_RELEASE_PINS)/rast_top_$(REVISION).pins \
	  --report $(GRADE_NOTES_DIR)/rast_top_against_2.0.txt
	@echo "handoff: notes of release 3.0, revision $(REVISION), in $(GRADE_NOTES_DIR)"
