# Release 2.0: proofs, project checks, benches and hand-off

RESPIN_CHECKS_DIR := $(RESPIN_DIR)/checks
RESPIN_HANDOFF_DIR := $(BUILD)/handoff-2.0-$(REVISION)

# $(call respin_need,TARGET,FILES): stop when the layout runs have not yet
# written an input
define respin_need
	@missing=""; \
	for file in $(2); do test -e $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1): needs$$missing, not found"; exit 2; fi
endef

# tree of release 2.0
# The project's checks and proofs run with BUILD pointing here. The tops are
# the layouts of release 2.0 and the lanes are release 1.2's, linked in with
# their sign-off runs. The sources, the synthesis and the tops belong to the
# layout runs and are only read, so no rule here builds them.
.PHONY: respin-tree
RESPIN_MAKE = $(MAKE) --no-print-directory BUILD=$(RESPIN_DIR) REVISION=$(REVISION) RTL_FILES='$(RESPIN_RTL_FILES)'
RESPIN_FINAL = $(RESPIN_DIR)/rast_top-$(REVISION)
RESPIN_LANE_DB := $(SPARE_DIR)/rast_lane-$(REVISION)/results/asap7/rast_lane/base/6_final.odb
RESPIN_TOP_DB = $(RESPIN_FINAL)/results/asap7/rast_top/base/6_final.odb
RESPIN_CHECK_MAKE = $(RESPIN_MAKE) CHECK_LANE_DB=$(RESPIN_LANE_DB) CHECK_TOP_DB=$(RESPIN_TOP_DB)

respin-tree:
	@mkdir -p $(RESPIN_DIR)/synth $(RESPIN_DIR)/signoff
	@ln -sfn ../../eco/synth/rast_lane $(RESPIN_DIR)/synth/rast_lane
	@for revision in a b; do \
	  ln -sfn ../spare/rast_lane-$$revision $(RESPIN_DIR)/rast_lane-$$revision; \
	  ln -sfn ../../spare/signoff/rast_lane-$$revision $(RESPIN_DIR)/signoff/rast_lane-$$revision; \
	done

# proofs
# each top netlist of release 2.0 against its RTL, scan_en held low
.PHONY: respin-equiv-top respin-equiv-ab respin-equiv-ab-bad
respin-equiv-top: respin-tree
	$(call respin_need,respin-equiv-top,$(RESPIN_DIR)/synth/rast_top.v $(RESPIN_DIR)/synth/rast_top/stages \
	  $(RESPIN_SRC)/inputs.sha256 $(RESPIN_TOP_DB))
	$(RESPIN_CHECK_MAKE) check-equiv-top

# revision B's top against revision A's, with the scan ports kept and scan_en free
RESPIN_GOLDEN := $(RESPIN_CHECKS_DIR)/golden
RESPIN_TOP_DB_A := $(RESPIN_DIR)/rast_top-a/results/asap7/rast_top/base/6_final.odb
RESPIN_TOP_DB_B := $(RESPIN_DIR)/rast_top-b/results/asap7/rast_top/base/6_final.odb
RESPIN_LANE_DB_A := $(SPARE_DIR)/rast_lane-a/results/asap7/rast_lane/base/6_final.odb

.PHONY: respin-golden
respin-golden: respin-tree
	$(call respin_need,respin-golden,$(RESPIN_TOP_DB_A) $(RESPIN_LANE_DB_A))
	$(RESPIN_MAKE) REVISION=a CHECKS_DIR=$(RESPIN_GOLDEN) $(RESPIN_GOLDEN)/rast_top-a.v $(RESPIN_GOLDEN)/rast_lane-a.v \
	  CHECK_LANE_DB=$(RESPIN_LANE_DB_A) CHECK_TOP_DB=$(RESPIN_TOP_DB_A)

respin-equiv-ab: respin-golden
	$(call respin_need,respin-equiv-ab,$(RESPIN_TOP_DB_B))
	$(RESPIN_MAKE) check-equiv-scan-top REVISION=b SCAN_GOLDEN_LANE=$(RESPIN_GOLDEN)/rast_lane-a.v \
	  SCAN_GOLDEN_TOP=$(RESPIN_GOLDEN)/rast_top-a.v \
	  CHECK_TOP_DB=$(RESPIN_TOP_DB_B)

# The same proof must find the fault in a copy of revision B's top with the
# scan inputs of two chain flops swapped, and end with status 1.
respin-equiv-ab-bad: respin-golden
	$(call respin_need,respin-equiv-ab-bad,$(RESPIN_TOP_DB_B))
	@mkdir -p $(RESPIN_CHECKS_DIR)/bad
	$(RESPIN_MAKE) REVISION=b $(RESPIN_CHECKS_DIR)/rast_top-b.v CHECK_TOP_DB=$(RESPIN_TOP_DB_B)
	python3 $(BAD_CASES)/bad_scan_order/swap_scan_inputs.py $(RESPIN_CHECKS_DIR)/rast_top-b.v \
	  $(RESPIN_CHECKS_DIR)/bad/scan_order_top.v
	@$(EQUIV_SCAN_RUN) --top rast_top --golden $(RESPIN_GOLDEN)/rast_top-a.v \
	  --netlist $(RESPIN_CHECKS_DIR)/bad/scan_order_top.v --lib $(CHECK_LIBERTY) \
	  --job $(EQUIV_SCAN_TOP_SETTINGS) --blackbox rast_lane=$(RESPIN_GOLDEN)/rast_lane-a.v \
	  --work $(RESPIN_CHECKS_DIR)/bad/equiv_scan_top; \
	status=$$?; \
	if [ $$status = 1 ]; then echo "respin-equiv-ab-bad: the proof found the swapped chain, as it must"; \
	else echo "respin-equiv-ab-bad: the proof ended with status $$status instead of finding the fault"; exit 1; fi

# project checks on the tops of release 2.0
# Each check is the project's own target run on the tree of release 2.0,
# with the lanes of release 1.2.
RESPIN_CHECKS := respin-check-scan-top respin-check-reset respin-check-vt respin-check-flat \
	respin-check-floorplan-top respin-check-pins respin-check-liberty respin-report-top
RESPIN_CHECK_SETTINGS = flow/floorplan_sizes.mk flow/rast_top/config.mk flow/respin/config.mk $(RESPIN_TOP_CONFIG)

.PHONY: respin-checks $(RESPIN_CHECKS)

# Run every check to its end, then list the verdicts and fail if any check
# failed or could not run.
respin-checks: respin-tree
	@mkdir -p $(RESPIN_CHECKS_DIR)/logs-$(REVISION)
	@summary=$(RESPIN_CHECKS_DIR)/logs-$(REVISION)/summary.txt; \
	rm -f $$summary; \
	failed=0; \
	for check in $(RESPIN_CHECKS); do \
	  started=$$(date +%s); \
	  echo "respin-checks: $$check, revision $(REVISION)"; \
	  if $(MAKE) --no-print-directory $$check 2>&1 | tee $(RESPIN_CHECKS_DIR)/logs-$(REVISION)/$$check.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-28s %-5s %5d s\n' $$check $$verdict $$(( $$(date +%s) - started )) >> $$summary; \
	done; \
	echo "respin-checks: revision $(REVISION), logs in $(RESPIN_CHECKS_DIR)/logs-$(REVISION)"; \
	sed 's/^/respin-checks:   /' $$summary; \
	if [ $$failed = 0 ]; then echo "respin-checks: PASS"; else echo "respin-checks: FAIL"; fi; \
	exit $$failed

# The spare flops are on no chain, and the flag register of release 1.3 is
# on chain 8 like every other ring register.
respin-check-scan-top: respin-tree
	$(call respin_need,respin-check-scan-top,$(RESPIN_TOP_DB) $(RESPIN_LANE_DB))
	$(RESPIN_CHECK_MAKE) check-scan-top

# The RTL runs take the sources of release 2.0 and their benches.
respin-check-reset: respin-tree
	$(call respin_need,respin-check-reset,$(RESPIN_SRC)/inputs.sha256 $(RESPIN_TOP_DB) $(RESPIN_LANE_DB))
	rtl="$(RESPIN_SRC)/rtl/rast_pkg.sv $$(LC_ALL=C ls $(RESPIN_SRC)/rtl/*.sv | grep -v '/rast_pkg\.sv$$' | tr '\n' ' ')"; \
	$(RESPIN_CHECK_MAKE) check-reset RTL_FILES="$$rtl" \
	  CHECK_MACRO_MODEL=$(RESPIN_SRC)/rtl/macros/fakeregfile_128x64.sv \
	  RESET_LANE='--testbench $(RESPIN_SRC)/tb/rast_lane_reset_tb.sv --bench-top rast_lane_reset_tb' \
	  RESET_TOP='--testbench $(RESPIN_SRC)/tb/rast_top_reset_tb.sv --bench-top rast_top_reset_tb'

respin-check-vt: respin-tree
	$(call respin_need,respin-check-vt,$(RESPIN_TOP_DB) $(RESPIN_LANE_DB))
	$(RESPIN_CHECK_MAKE) check-vt

# The top's netlist and parasitics come from its sign-off run of release 2.0
# once that run is newer than its database, and the flow's otherwise. The
# lane's come from release 1.2's sign-off run.
RESPIN_TOP_SIGNOFF ?= $(RESPIN_DIR)/signoff/rast_top-$(REVISION)
respin-check-flat: respin-tree
	$(call respin_need,respin-check-flat,$(RESPIN_TOP_DB))
	$(RESPIN_CHECK_MAKE) check-flat FLAT_TOP_SIGNOFF=$(RESPIN_TOP_SIGNOFF) \
	  FLAT_WORK=$(RESPIN_CHECKS_DIR)/flat/rast_top-$(REVISION)

# The top is held to the top targets on its routed layout, and in revision B
# its pins are compared with revision A's routed top of release 2.0.
respin-check-floorplan-top:
	$(call respin_need,respin-check-floorplan-top,$(RESPIN_FINAL)/final.def \
	  $(if $(filter b,$(REVISION)),$(RESPIN_DIR)/rast_top-a/final.def))
	python3 scripts/check_floorplan.py --level top --revision $(REVISION) --routed \
	  --def $(RESPIN_FINAL)/final.def --lef $(TOP_CHECK_LEFS) $(RESPIN_FINAL)/rast_lane.lef \
	  --settings $(RESPIN_CHECK_SETTINGS) \
	  $(if $(filter b,$(REVISION)),--against $(RESPIN_DIR)/rast_top-a/final.def)

# Pins: B's top against A's, as the hand-off compares them, and each top's
# against release 1.3's top of its revision, every pin in place.
RESPIN_PINS_DIR = $(RESPIN_CHECKS_DIR)/pins-$(REVISION)
respin-check-pins: respin-tree
	$(call respin_need,respin-check-pins,$(RESPIN_FINAL)/final.def $(METAL_TOP_WORK)/final.def)
	$(RESPIN_MAKE) handoff-pins HANDOFF_DIR=$(RESPIN_PINS_DIR)
	python3 scripts/pin_file.py --def $(RESPIN_FINAL)/final.def --level rast_top \
	  --output $(RESPIN_PINS_DIR)/pins/rast_top_release.pins --against $(METAL_TOP_WORK)/final.def \
	  --report $(RESPIN_PINS_DIR)/pins/rast_top_against_release.txt --settings flow/floorplan_sizes.mk

# Liberty against layout, for the top's views of the hand-off of release 2.0.
respin-check-liberty: respin-tree
	$(RESPIN_MAKE) check-liberty HANDOFF_DIR=$(RESPIN_HANDOFF_DIR)

# spare report
# The spares of release 2.0 are placed with the logic, the spine included,
# so every logic cell is held to the plan's bound, and the ring node must
# have the plan's whole groups within that bound of its cells' centroid.
RESPIN_SPARE_REPORT = python3 scripts/spare_report.py --plan $(RESPIN_SPARE_PLAN) --level rast_top --spine-spares \
	--ring-node u_ring_node. --lef $(SPARE_LEFS) $(RESPIN_FINAL)/rast_lane.lef --settings $(RESPIN_CHECK_SETTINGS)

.PHONY: respin-report-bad
respin-report-top:
	$(call respin_need,respin-report-top,$(RESPIN_FINAL)/final.def $(RESPIN_FINAL)/spare_list.json)
	@mkdir -p $(RESPIN_CHECKS_DIR)/report
	$(RESPIN_SPARE_REPORT) --def $(RESPIN_FINAL)/final.def --list $(RESPIN_FINAL)/spare_list.json \
	  --json $(RESPIN_CHECKS_DIR)/report/rast_top-$(REVISION).json

# The report must fail on a copy of the routed top in which no group near
# the ring node is whole, and on that check alone. Held to the bound in the
# spine as well, release 1.2's top, whose spine takes no spare, must fail on
# the distances alone, the spine's among them.
RESPIN_REPORT_BAD := tests/cases/bad_spare_ring
RESPIN_REPORT_BAD_DIR := $(RESPIN_CHECKS_DIR)/report/bad
RESPIN_REPORT_BAD_LOG = $(RESPIN_REPORT_BAD_DIR)/rast_top-$(REVISION).log
RESPIN_REPORT_SPINE_LOG = $(RESPIN_REPORT_BAD_DIR)/spine_release_1.2-$(REVISION).log
respin-report-bad:
	$(call respin_need,respin-report-bad,$(RESPIN_FINAL)/final.def $(RESPIN_FINAL)/spare_list.json \
	  $(SPARE_TOP_WORK)/final.def)
	@mkdir -p $(RESPIN_REPORT_BAD_DIR)
	python3 $(RESPIN_REPORT_BAD)/scatter_ring_groups.py $(RESPIN_FINAL)/final.def \
	  $(RESPIN_REPORT_BAD_DIR)/rast_top-$(REVISION).def
	@$(RESPIN_SPARE_REPORT) --def $(RESPIN_REPORT_BAD_DIR)/rast_top-$(REVISION).def \
	  --list $(RESPIN_FINAL)/spare_list.json > $(RESPIN_REPORT_BAD_LOG); \
	status=$$?; \
	grep '^FAIL' $(RESPIN_REPORT_BAD_LOG) | sed 's/^/respin-report-bad: /'; \
	faults=$$(grep -c '^FAIL' $(RESPIN_REPORT_BAD_LOG)); \
	if [ $$status = 1 ] && [ $$faults = 1 ] && \
	   grep -q '^FAIL  whole groups within reach of the ring node' $(RESPIN_REPORT_BAD_LOG); then \
	  echo "respin-report-bad: the report found no whole group near the ring node, and nothing else, as it must"; \
	else echo "respin-report-bad: FAIL, the scattered groups ended with status $$status and $$faults failed checks"; exit 1; fi
	@echo "respin-report-bad: release 1.2's top of revision $(REVISION), its spine held to the plan's bound"
	@$(SPARE_REPORT) --level rast_top --def $(SPARE_TOP_WORK)/final.def --lef $(SPARE_LEFS) \
	  $(SPARE_TOP_WORK)/rast_lane.lef --settings $(SPARE_TOP_SETTINGS) --spine-spares > $(RESPIN_REPORT_SPINE_LOG); \
	status=$$?; \
	grep '^FAIL.* from the spine' $(RESPIN_REPORT_SPINE_LOG) | sed 's/^/respin-report-bad: /'; \
	others=$$(grep '^FAIL' $(RESPIN_REPORT_SPINE_LOG) | grep -vc '^FAIL  distance to the nearest '); \
	if [ $$status = 1 ] && [ $$others = 0 ] && grep -q '^FAIL  distance to the nearest .* from the spine' $(RESPIN_REPORT_SPINE_LOG); then \
	  echo "respin-report-bad: the spine's cells failed the bound, and nothing but distances failed, as it must"; \
	else echo "respin-report-bad: FAIL, release 1.2's top ended with status $$status and $$others failures beside the distances"; exit 1; fi

# benches of release 2.0
# Every run of the top's design file on the RTL of release 2.0, and the
# crossing's and the flag's own tests alone. The crossing case in which a set
# that has crossed would be replaced must fail on release 1.3's RTL, whose
# core takes a set while another waits, with a pixel word of the wrong set.
# Case fourth fails there on STATUS bit 1 before any pixel is compared, and
# case deadlock passes there, because release 1.3 acknowledges at once too,
# so neither is listed. The names follow the bench patch of release 2.0.
RESPIN_DESIGN := design_respin.json
RESPIN_CASES := +cases=$(RESPIN_SRC)/tests/cases
RESPIN_OWN_TESTS ?= crossing overrun
RESPIN_CROSSING_TEST ?= crossing
RESPIN_CROSSING_CASES ?= three
RESPIN_PIXEL_MISMATCH := pix[0-5] tile column [0-9]+ word [0-9]+: expected
RESPIN_BENCH_DIR := $(RESPIN_CHECKS_DIR)/bench

.PHONY: respin-bench respin-bench-release
respin-bench:
	$(call respin_need,respin-bench,$(RESPIN_SRC)/inputs.sha256)
	@failed=0; \
	$(ECO_BENCH) --design $(RESPIN_DESIGN) --work $(RESPIN_BENCH_DIR)/rast_top || failed=1; \
	for test in $(RESPIN_OWN_TESTS); do \
	  $(ECO_BENCH) --design $(RESPIN_DESIGN) --run "+test=$$test $(RESPIN_CASES)" \
	    --work $(RESPIN_BENCH_DIR)/rast_top_$$test || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "respin-bench: PASS"; else echo "respin-bench: FAIL"; fi; \
	exit $$failed

respin-bench-release:
	$(call respin_need,respin-bench-release,$(RESPIN_SRC)/inputs.sha256 $(METAL_SRC)/inputs.sha256)
	@failed=0; \
	for name in $(RESPIN_CROSSING_CASES); do \
	  echo "respin-bench-release: $(RESPIN_CROSSING_TEST) case $$name on the RTL of release 1.3"; \
	  $(ECO_BENCH) --design $(RESPIN_DESIGN) --rtl-from $(RESPIN_SRC)/rtl/=$(METAL_SRC)/rtl/ \
	    --run "+test=$(RESPIN_CROSSING_TEST) +crossing_case=$$name $(RESPIN_CASES)" --expect-mismatch \
	    --mismatch '$(RESPIN_PIXEL_MISMATCH)' --work $(RESPIN_BENCH_DIR)/release/$$name || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "respin-bench-release: PASS, the RTL of release 1.3 renders a pixel with the wrong set"; \
	else echo "respin-bench-release: FAIL"; fi; \
	exit $$failed

# hand-off of release 2.0
# The congestion reports are those of the top's own first global route. The
# lanes have no global route of their own since release 1.0, so theirs come
# from release 1.0's lanes, whose logs the report names.
.PHONY: handoff-respin handoff-respin-notes
handoff-respin: respin-tree
	@status=0; \
	$(MAKE) --no-print-directory handoff-respin-notes || status=1; \
	$(RESPIN_MAKE) handoff HANDOFF_DIR=$(RESPIN_HANDOFF_DIR) HANDOFF_RELEASE_1_1=0 \
	  HANDOFF_LANE_LOGS=$(BUILD)/rast_lane-$(REVISION)/logs/asap7/rast_lane/base || status=1; \
	if [ $$status != 0 ]; then echo "handoff: release 2.0, revision $(REVISION), INCOMPLETE"; fi; \
	exit $$status

# Data of the integration notes: the scan chains and spare groups of the top,
# its first global route's overflow by floorplan region, and its pins against
# release 1.3's. The router writes no list of overflowing edges when there is
# none, so the route's log must then end with no overflow. Revision B keeps
# revision A's chains, which A's stitch reports.
RESPIN_NOTES_DIR = $(RESPIN_HANDOFF_DIR)/notes
RESPIN_TOP_REPORTS_DIR = $(RESPIN_FINAL)/reports/asap7/rast_top/base
RESPIN_SCAN_REPORT := $(RESPIN_DIR)/rast_top-a/reports/asap7/rast_top/base/scan_chains.txt
RESPIN_GRT_LOG = $(RESPIN_FINAL)/logs/asap7/rast_top/base/5_1_grt.log
handoff-respin-notes:
	$(call respin_need,handoff-respin-notes,$(RESPIN_SCAN_REPORT) $(RESPIN_GRT_LOG) \
	  $(RESPIN_FINAL)/final.def $(RESPIN_FINAL)/spare_list.json $(METAL_TOP_WORK)/final.def)
	@mkdir -p $(RESPIN_NOTES_DIR)
	cp $(RESPIN_SCAN_REPORT) $(RESPIN_NOTES_DIR)/scan_chains.txt
	cp $(RESPIN_FINAL)/spare_list.json $(RESPIN_NOTES_DIR)/spare_list.json
	@over=$$(awk '/Final congestion report/ { found = 1 } found && $$1 == "Total" { print $$NF; exit }' $(RESPIN_GRT_LOG)); \
	if [ -f $(RESPIN_TOP_REPORTS_DIR)/congestion.rpt ]; then \
	  listed=$$(sed -n 's/.*congestion:\([0-9]*\).*/\1/p' $(RESPIN_TOP_REPORTS_DIR)/congestion.rpt | awk '{ sum += $$1 } END { print sum + 0 }'); \
	  if [ "$$listed" != "$$over" ]; then \
	    echo "handoff: $(RESPIN_TOP_REPORTS_DIR)/congestion.rpt lists $$listed tracks over, its route's log '$$over'"; exit 1; \
	  fi; \
	  cp $(RESPIN_TOP_REPORTS_DIR)/congestion.rpt $(RESPIN_NOTES_DIR)/congestion_first_route.rpt; \
	  python3 scripts/congestion_map.py --report $(RESPIN_TOP_REPORTS_DIR)/congestion.rpt --revision $(REVISION) \
	    --settings flow/floorplan_sizes.mk flow/rast_top/config.mk --lane-lef $(RESPIN_FINAL)/rast_lane.lef \
	    > $(RESPIN_NOTES_DIR)/congestion_by_region.txt || exit 1; \
	else \
	  if [ "$$over" != 0 ]; then \
	    echo "handoff: no congestion report beside $(RESPIN_GRT_LOG), whose last round ends with '$$over' tracks over"; exit 1; \
	  fi; \
	  echo "no gcell edge over capacity in the last round of $(RESPIN_GRT_LOG)" > $(RESPIN_NOTES_DIR)/congestion_by_region.txt; \
	fi
	@sed 's/^/handoff: /' $(RESPIN_NOTES_DIR)/congestion_by_region.txt
	$(RESPIN_SPARE_REPORT) --def $(RESPIN_FINAL)/final.def --list $(RESPIN_FINAL)/spare_list.json \
	  --json $(RESPIN_NOTES_DIR)/spare_report.json > $(RESPIN_NOTES_DIR)/spare_report.txt
	python3 scripts/pin_file.py --def $(RESPIN_FINAL)/final.def --level rast_top \
	  --output $(RESPIN_NOTES_DIR)/rast_top.pins --against $(METAL_TOP_WORK)/final.def \
	  --report $(RESPIN_NOTES_DIR)/rast_top_against_1.3.txt --settings flow/floorplan_sizes.mk
	@echo "handoff: notes of release 2.0, revision $(REVISION), in $(RESPIN_NOTES_DIR)"
