# Release 1.3: the commit overrun flag, in metal on the spares of release 1.2

METAL_DIR := $(BUILD)/metal
METAL_THREADS := 8

# sources of release 1.3
# Release 1.1's patched sources with the patches of eco/1.3 applied in name
# order. The copy is made again whenever the copy of release 1.1 or one of
# these patches changes.
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/1.3/*.patch))
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))

.PHONY: metal-sources
metal-sources: $(METAL_SRC)/inputs.sha256

$(METAL_SRC)/inputs.sha256: $(ECO_SRC)/inputs.sha256 $(METAL_PATCHES)
	@rm -rf $(METAL_SRC) $(METAL_SRC).new
	@mkdir -p $(METAL_DIR)
	@echo "metal-sources: copying $(ECO_SRC) to $(METAL_SRC)"
	@cp -r $(ECO_SRC) $(METAL_SRC).new
	@for patch in $(METAL_PATCHES); do \
	  echo "metal-sources: applying $$patch: $$(head -1 $$patch)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(METAL_SRC).new -i $(CURDIR)/$$patch \
	    || { echo "metal-sources: $$patch does not apply"; exit 1; }; \
	done
	@sha256sum $(ECO_SRC)/inputs.sha256 $(METAL_PATCHES) > $(METAL_SRC).new/inputs.sha256
	@mv $(METAL_SRC).new $(METAL_SRC)
	@echo "metal-sources: $(METAL_SRC) holds release 1.1's sources with $(words $(METAL_PATCHES)) more patches"

# the metal stage on release 1.2's final top
METAL_TOP_WORK := $(CURDIR)/$(METAL_DIR)/rast_top-$(REVISION)
METAL_TOP_RESULTS := $(METAL_TOP_WORK)/results/asap7/rast_top/base
METAL_TOP_REPORTS := $(METAL_TOP_WORK)/reports/asap7/rast_top/base
METAL_TOP_LOGS := $(METAL_TOP_WORK)/logs/asap7/rast_top/base
METAL_CHANGE := flow/metal/change_$(REVISION).txt
METAL_STAGE_SCRIPTS := flow/metal/metal_eco.tcl flow/eco/eco_common.tcl
METAL_TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(METAL_TOP_WORK) PROJECT_ROOT=$(CURDIR) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(METAL_THREADS) RAST_LANE_LEF=$(METAL_TOP_WORK)/rast_lane.lef \
	RAST_LANE_LIB=$(SPARE_LANE_WORK)/views/rast_lane_SS.lib RAST_LANE_GDS=$(SPARE_LANE_WORK)/final.gds

.PHONY: metal-top metal-top-place metal-refuse-bad

# start: release 1.2's final top, its constraints and its abstract of the lane
$(METAL_TOP_RESULTS)/metal_start.odb: $(SPARE_TOP_RESULTS)/6_final.odb $(SPARE_TOP_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	cp $(SPARE_TOP_RESULTS)/6_final.odb $@
	cp $(SPARE_TOP_RESULTS)/6_final.sdc $(METAL_TOP_RESULTS)/metal_start.sdc
	cp $(SPARE_TOP_WORK)/rast_lane.lef $(METAL_TOP_WORK)/rast_lane.lef

# Make the connections of the change file, route the touched nets and check
# that no cell changed.
metal-top-place: $(METAL_TOP_RESULTS)/5_route.odb
$(METAL_TOP_RESULTS)/5_route.odb: $(METAL_TOP_RESULTS)/metal_start.odb $(METAL_CHANGE) $(METAL_STAGE_SCRIPTS)
	rm -f $@
	$(METAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal/metal_eco.tcl RUN_LOG_NAME_STEM=5_metal \
	  METAL_CHANGE=$(CURDIR)/$(METAL_CHANGE)
	@test -s $@ || { echo "metal: the stage wrote no $@"; exit 1; }
	@if grep -q "violation type" $(METAL_TOP_REPORTS)/5_route_drc.rpt; then \
	  echo "metal: the router left $$(grep -c 'violation type' $(METAL_TOP_REPORTS)/5_route_drc.rpt) violations"; \
	  exit 1; \
	fi
	cp $(METAL_TOP_RESULTS)/metal_start.sdc $(METAL_TOP_RESULTS)/5_route.sdc

# The frozen flow's last stages, with the lanes of release 1.2 merged in.
metal-top: $(METAL_TOP_WORK)/final.gds
$(METAL_TOP_WORK)/final.gds: $(METAL_TOP_RESULTS)/5_route.odb $(SPARE_LANE_WORK)/final.def flow/rast_top/gds_check.py
	rm -f $(METAL_TOP_RESULTS)/6_1_merged.gds $(METAL_TOP_RESULTS)/6_final.gds
	$(METAL_TOP_FLOW) do-finish
	$(METAL_TOP_FLOW) do-gds
	python3 flow/rast_top/gds_check.py $(METAL_TOP_RESULTS)/6_final.gds $(SPARE_LANE_WORK)/final.gds
	$(METAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_final.tcl RUN_LOG_NAME_STEM=6_report_top
	cp $(METAL_TOP_RESULTS)/6_final.def $(METAL_TOP_WORK)/final.def
	cp $(METAL_TOP_RESULTS)/6_final.gds $@
	@echo "metal: routed top of release 1.3, revision $(REVISION), in $(METAL_TOP_WORK)"

# The stage must refuse a change file that adds a cell, before it loads the
# database, and end with status 1.
METAL_BAD := tests/cases/bad_metal
METAL_BAD_WORK := $(CURDIR)/$(METAL_DIR)/refuse-$(REVISION)
metal-refuse-bad: $(METAL_TOP_RESULTS)/metal_start.odb
	@mkdir -p $(METAL_BAD_WORK)/results/asap7/rast_top/base
	@cp $(METAL_TOP_RESULTS)/metal_start.sdc $(METAL_BAD_WORK)/results/asap7/rast_top/base/metal_start.sdc
	@ln -sfn $(METAL_TOP_RESULTS)/metal_start.odb $(METAL_BAD_WORK)/results/asap7/rast_top/base/metal_start.odb
	@echo "metal-refuse-bad: the stage on $(METAL_BAD)/add_cell.txt, which adds a buffer"
	@$(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(METAL_BAD_WORK) PROJECT_ROOT=$(CURDIR) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=1 RAST_LANE_LEF=$(METAL_TOP_WORK)/rast_lane.lef \
	  RAST_LANE_LIB=$(SPARE_LANE_WORK)/views/rast_lane_SS.lib RAST_LANE_GDS=$(SPARE_LANE_WORK)/final.gds \
	  run RUN_SCRIPT=$(CURDIR)/flow/metal/metal_eco.tcl RUN_LOG_NAME_STEM=5_metal_bad \
	  METAL_CHANGE=$(CURDIR)/$(METAL_BAD)/add_cell.txt > $(METAL_BAD_WORK)/stage.log 2>&1; \
	status=$$?; \
	grep "REFUSED" $(METAL_BAD_WORK)/stage.log | sed 's/^/metal-refuse-bad: /'; \
	if [ $$status != 0 ] && grep -q "REFUSED line .*: cell BUFx2" $(METAL_BAD_WORK)/stage.log \
	   && [ ! -e $(METAL_BAD_WORK)/results/asap7/rast_top/base/5_route.odb ]; then \
	  echo "metal-refuse-bad: the stage refused the added cell and wrote no database, as it must"; \
	else echo "metal-refuse-bad: FAIL, the stage ended with status $$status without refusing the cell"; exit 1; fi

# synthesis of release 1.3's RTL with the frozen script
.PHONY: metal-synth
metal-synth: $(METAL_DIR)/synth/rast_top.v

$(METAL_DIR)/synth/rast_top.v: RTL_FILES = $(METAL_RTL_FILES)
$(METAL_DIR)/synth/rast_top.v: $(METAL_SRC)/inputs.sha256 constraints/rast_top_func.sdc tools/synth_top.tcl $(SYNTH_SCRIPTS)
	$(call synthesize,synth_top.tcl,$@,$(METAL_DIR)/synth/rast_top,constraints/rast_top_func.sdc)

# bounds of sign-off
# The committed [frozen] tables of release 1.3 must equal those that this
# build's connections and router log give.
METAL_GOALS_RUN := R21
METAL_GOALS = python3 scripts/metal_goals.py --revision $(REVISION) --run $(METAL_GOALS_RUN) \
	--connections $(METAL_TOP_REPORTS)/metal_connections.txt --route-log $(METAL_TOP_LOGS)/5_metal.log \
	--out signoff/rast_top_metal_$(REVISION).toml

.PHONY: metal-goals metal-goals-write
metal-goals:
	$(METAL_GOALS) --check

metal-goals-write:
	$(METAL_GOALS)

# spare report of the tops of release 1.3, with the used spares apart and the
# reach counted to the spares that are still free
.PHONY: metal-report-top
metal-report-top:
	@mkdir -p $(METAL_DIR)/report
	$(SPARE_REPORT) --level rast_top --def $(METAL_TOP_WORK)/final.def --lef $(SPARE_LEFS) \
	  $(METAL_TOP_WORK)/rast_lane.lef --settings $(SPARE_TOP_SETTINGS) --used $(METAL_CHANGE) \
	  --json $(METAL_DIR)/report/rast_top-$(REVISION).json

# tree of release 1.3
# The project's checks and proofs run with BUILD pointing here. The lanes are
# release 1.2's, so their layouts, sign-off runs and synthesis are linked in.
.PHONY: metal-tree
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_DIR) REVISION=$(REVISION) RTL_FILES='$(METAL_RTL_FILES)'
METAL_LANE_DB := $(SPARE_DIR)/rast_lane-$(REVISION)/results/asap7/rast_lane/base/6_final.odb
METAL_TOP_DB := $(METAL_DIR)/rast_top-$(REVISION)/results/asap7/rast_top/base/6_final.odb
METAL_CHECK_MAKE = $(METAL_MAKE) CHECK_LANE_DB=$(METAL_LANE_DB) CHECK_TOP_DB=$(METAL_TOP_DB)

metal-tree: $(METAL_SRC)/inputs.sha256
	@mkdir -p $(METAL_DIR)/synth $(METAL_DIR)/signoff
	@ln -sfn ../../eco/synth/rast_lane $(METAL_DIR)/synth/rast_lane
	@for revision in a b; do \
	  ln -sfn ../spare/rast_lane-$$revision $(METAL_DIR)/rast_lane-$$revision; \
	  ln -sfn ../../spare/signoff/rast_lane-$$revision $(METAL_DIR)/signoff/rast_lane-$$revision; \
	done

# proofs
# each top netlist of release 1.3 against its RTL, scan_en held low
.PHONY: metal-equiv-top metal-equiv-ab metal-equiv-release
metal-equiv-top: metal-tree $(METAL_DIR)/synth/rast_top.v
	$(METAL_CHECK_MAKE) check-equiv-top EQUIV_TOP_SETTINGS=$(EQUIV_TOP_METAL_SETTINGS)

# revision B's top against revision A's, with the scan ports kept and scan_en free
METAL_GOLDEN := $(METAL_DIR)/checks/golden
metal-equiv-ab: metal-tree
	$(METAL_MAKE) REVISION=a CHECKS_DIR=$(METAL_GOLDEN) $(METAL_GOLDEN)/rast_top-a.v $(METAL_GOLDEN)/rast_lane-a.v \
	  CHECK_LANE_DB=$(SPARE_DIR)/rast_lane-a/results/asap7/rast_lane/base/6_final.odb \
	  CHECK_TOP_DB=$(METAL_DIR)/rast_top-a/results/asap7/rast_top/base/6_final.odb
	$(METAL_MAKE) check-equiv-scan-top REVISION=b SCAN_GOLDEN_LANE=$(METAL_GOLDEN)/rast_lane-a.v \
	  SCAN_GOLDEN_TOP=$(METAL_GOLDEN)/rast_top-a.v EQUIV_SCAN_TOP_SETTINGS=$(EQUIV_SCAN_TOP_METAL_SETTINGS) \
	  CHECK_TOP_DB=$(METAL_DIR)/rast_top-b/results/asap7/rast_top/base/6_final.odb

# The same proof must find the fault in a copy of revision B's top with the
# scan inputs of two chain flops swapped, and end with status 1.
.PHONY: metal-equiv-ab-bad
metal-equiv-ab-bad: metal-tree
	@mkdir -p $(METAL_CHECKS_DIR)/bad
	$(METAL_MAKE) REVISION=b $(METAL_CHECKS_DIR)/rast_top-b.v \
	  CHECK_TOP_DB=$(METAL_DIR)/rast_top-b/results/asap7/rast_top/base/6_final.odb
	python3 $(BAD_CASES)/bad_scan_order/swap_scan_inputs.py $(METAL_CHECKS_DIR)/rast_top-b.v \
	  $(METAL_CHECKS_DIR)/bad/scan_order_top.v
	@$(EQUIV_SCAN_RUN) --top rast_top --golden $(METAL_GOLDEN)/rast_top-a.v \
	  --netlist $(METAL_CHECKS_DIR)/bad/scan_order_top.v --lib $(CHECK_LIBERTY) \
	  --job $(EQUIV_SCAN_TOP_METAL_SETTINGS) --blackbox rast_lane=$(METAL_GOLDEN)/rast_lane-a.v \
	  --work $(METAL_CHECKS_DIR)/bad/equiv_scan_top; \
	status=$$?; \
	if [ $$status = 1 ]; then echo "metal-equiv-ab-bad: the proof found the swapped chain, as it must"; \
	else echo "metal-equiv-ab-bad: the proof ended with status $$status instead of finding the fault"; exit 1; fi

# Release 1.2's top against the RTL of release 1.3 must fail, and only at the
# flag's register, the ring's read register and the ring output that it
# drives.
METAL_RELEASE_WORK := $(METAL_DIR)/checks/equiv_release-$(REVISION)
METAL_FLAG_POINTS := u_ring_node\.overrun_q u_ring_node\.read_value\[4\] ring_out_data\[4\]
metal-equiv-release: metal-tree $(METAL_DIR)/synth/rast_top.v
	@mkdir -p $(METAL_RELEASE_WORK)
	@$(METAL_MAKE) check-equiv-top CHECKS_DIR=$(METAL_RELEASE_WORK) EQUIV_TOP_SETTINGS=$(EQUIV_TOP_METAL_SETTINGS) \
	  CHECK_TOP_DB=$(SPARE_DIR)/rast_top-$(REVISION)/results/asap7/rast_top/base/6_final.odb; \
	status=$$?; \
	if [ $$status != 2 ]; then echo "metal-equiv-release: the proof ended with status $$status instead of failing"; exit 1; fi
	@$(EQUIV_POINTS) $(METAL_RELEASE_WORK)/equiv_top/report.json --expect $(foreach point,$(METAL_FLAG_POINTS),'$(point)') || \
	  { echo "metal-equiv-release: release 1.2's top differs from the RTL of release 1.3 elsewhere too"; exit 1; }
	@echo "metal-equiv-release: PASS, release 1.2's top differs from the RTL of release 1.3 at the flag alone"

# project checks on the tops of release 1.3
# Each check is the release's own target run on the tree of release 1.3,
# with the lanes of release 1.2.
METAL_CHECKS_DIR := $(METAL_DIR)/checks
METAL_HANDOFF_DIR := $(BUILD)/handoff-1.3-$(REVISION)
METAL_CHECKS := metal-check-scan-top metal-check-reset metal-check-vt metal-check-flat metal-check-floorplan-top \
	metal-check-pins metal-check-liberty metal-report-top metal-layers

.PHONY: metal-checks $(filter metal-check-%,$(METAL_CHECKS))

# Run every check to its end, then list the verdicts and fail if any check
# failed or could not run.
metal-checks: metal-tree
	@mkdir -p $(METAL_CHECKS_DIR)/logs-$(REVISION)
	@summary=$(METAL_CHECKS_DIR)/logs-$(REVISION)/summary.txt; \
	rm -f $$summary; \
	failed=0; \
	for check in $(METAL_CHECKS); do \
	  started=$$(date +%s); \
	  echo "metal-checks: $$check, revision $(REVISION)"; \
	  if $(MAKE) --no-print-directory $$check 2>&1 | tee $(METAL_CHECKS_DIR)/logs-$(REVISION)/$$check.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-28s %-5s %5d s\n' $$check $$verdict $$(( $$(date +%s) - started )) >> $$summary; \
	done; \
	echo "metal-checks: revision $(REVISION), logs in $(METAL_CHECKS_DIR)/logs-$(REVISION)"; \
	sed 's/^/metal-checks:   /' $$summary; \
	if [ $$failed = 0 ]; then echo "metal-checks: PASS"; else echo "metal-checks: FAIL"; fi; \
	exit $$failed

# The flag's flop is left off the chains, so every chain keeps its length.
metal-check-scan-top:
	$(METAL_CHECK_MAKE) check-scan-top

metal-check-reset:
	@test -f $(METAL_SRC)/rtl/rast_pkg.sv || \
	  { echo "metal-check-reset: no sources in $(METAL_SRC), run make metal-sources first"; exit 2; }
	rtl="$(METAL_SRC)/rtl/rast_pkg.sv $$(LC_ALL=C ls $(METAL_SRC)/rtl/*.sv | grep -v '/rast_pkg\.sv$$' | tr '\n' ' ')"; \
	$(METAL_CHECK_MAKE) check-reset RTL_FILES="$$rtl" \
	  CHECK_MACRO_MODEL=$(METAL_SRC)/rtl/macros/fakeregfile_128x64.sv \
	  RESET_LANE='--testbench $(METAL_SRC)/tb/rast_lane_reset_tb.sv --bench-top rast_lane_reset_tb' \
	  RESET_TOP='--testbench $(METAL_SRC)/tb/rast_top_reset_tb.sv --bench-top rast_top_reset_tb'

metal-check-vt:
	$(METAL_CHECK_MAKE) check-vt

# The top's netlist and parasitics come from its sign-off run of release 1.3
# once that run is newer than its database, and the lane's from release 1.2's.
metal-check-flat:
	$(METAL_CHECK_MAKE) check-flat

# The top is held to the top targets on its routed layout, and in revision B
# its pins are compared with revision A's routed top of release 1.3.
metal-check-floorplan-top:
	python3 scripts/check_floorplan.py --level top --revision $(REVISION) --routed \
	  --def $(METAL_TOP_WORK)/final.def --lef $(TOP_CHECK_LEFS) $(METAL_TOP_WORK)/rast_lane.lef \
	  --settings $(TOP_CHECK_SETTINGS) $(if $(filter b,$(REVISION)),--against $(METAL_DIR)/rast_top-a/final.def)

# Pins: B's top against A's, as the hand-off compares them, and each top's
# against release 1.2's top of its revision, every pin in place.
METAL_PINS_DIR = $(METAL_CHECKS_DIR)/pins-$(REVISION)
metal-check-pins:
	$(METAL_MAKE) handoff-pins HANDOFF_DIR=$(METAL_PINS_DIR)
	python3 scripts/pin_file.py --def $(METAL_TOP_WORK)/final.def --level rast_top \
	  --output $(METAL_PINS_DIR)/pins/rast_top_release.pins --against $(SPARE_TOP_WORK)/final.def \
	  --report $(METAL_PINS_DIR)/pins/rast_top_against_release.txt --settings flow/floorplan_sizes.mk

# Liberty against layout, for the top's views of the hand-off of release 1.3.
metal-check-liberty:
	$(METAL_MAKE) check-liberty HANDOFF_DIR=$(METAL_HANDOFF_DIR)

# The report must fail on top A of release 1.3 read with revision B's change
# file, whose spares are still tied while A's used ones are not.
.PHONY: metal-report-bad
metal-report-bad:
	@mkdir -p $(METAL_DIR)/report/bad
	@$(SPARE_REPORT) --level rast_top --def $(METAL_DIR)/rast_top-a/final.def --lef $(SPARE_LEFS) \
	  $(METAL_DIR)/rast_top-a/rast_lane.lef --settings $(SPARE_TOP_SETTINGS) --used flow/metal/change_b.txt \
	  > $(METAL_DIR)/report/bad/report.log; \
	status=$$?; \
	grep '^FAIL' $(METAL_DIR)/report/bad/report.log | sed 's/^/metal-report-bad: /'; \
	if [ $$status = 1 ] && grep -q "^FAIL  used spares joined" $(METAL_DIR)/report/bad/report.log \
	   && grep -q "^FAIL  spare inputs on their tie net" $(METAL_DIR)/report/bad/report.log; then \
	  echo "metal-report-bad: the report found both faults, as it must"; \
	else echo "metal-report-bad: FAIL, the report ended with status $$status without both faults"; exit 1; fi

# mask layers that differ from release 1.2's GDS: only metals and vias above
# the cells may
METAL_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py --names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
METAL_MASKS := M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6 M1.label M2.label M3.label M4.label M5.label M6.label M7.label
.PHONY: metal-layers
metal-layers:
	@mkdir -p $(METAL_DIR)/report
	$(METAL_LAYERS) --old $(SPARE_TOP_WORK)/final.gds --new $(METAL_TOP_WORK)/final.gds \
	  --json $(METAL_DIR)/report/layers-$(REVISION).json --expect $(METAL_MASKS)

# The comparison must fail on a copy of the top's GDS with a gate shape and
# an M8 shape added, and name both layers.
.PHONY: metal-layers-bad
metal-layers-bad:
	@mkdir -p $(METAL_DIR)/report/bad
	$(PYTHON_EXE) $(METAL_BAD)/add_shape.py $(METAL_TOP_WORK)/final.gds $(METAL_DIR)/report/bad/added_shape.gds
	@$(METAL_LAYERS) --old $(METAL_TOP_WORK)/final.gds --new $(METAL_DIR)/report/bad/added_shape.gds \
	  --expect $(METAL_MASKS) > $(METAL_DIR)/report/bad/layers.log; \
	status=$$?; \
	grep "^gds layers" $(METAL_DIR)/report/bad/layers.log | sed 's/^/metal-layers-bad: /'; \
	if [ $$status = 1 ] && grep -q "differ: .*Gate" $(METAL_DIR)/report/bad/layers.log \
	   && grep -q "FAIL, layers outside .* differ: Gate M8" $(METAL_DIR)/report/bad/layers.log; then \
	  echo "metal-layers-bad: the comparison found the gate and M8 shapes, as it must"; \
	else echo "metal-layers-bad: FAIL, the comparison ended with status $$status without naming both layers"; exit 1; fi

# The bounds' check must fail on a copy of the committed table with the
# bound on nets rerouted lowered by one.
.PHONY: metal-goals-bad
metal-goals-bad:
	@mkdir -p $(METAL_DIR)/bad
	@sed 's/^max = \([0-9]*\)$$/&/' signoff/rast_top_metal_$(REVISION).toml | \
	  awk '/figure = "nets_rerouted"/ { rerouted = 1 } rerouted && /^max = / { $$3 = $$3 - 1; rerouted = 0 } { print }' \
	  > $(METAL_DIR)/bad/rast_top_metal_$(REVISION).toml
	@python3 scripts/metal_goals.py --revision $(REVISION) --run $(METAL_GOALS_RUN) \
	  --connections $(METAL_TOP_REPORTS)/metal_connections.txt --route-log $(METAL_TOP_LOGS)/5_metal.log \
	  --out $(METAL_DIR)/bad/rast_top_metal_$(REVISION).toml --check; \
	status=$$?; \
	if [ $$status = 1 ]; then echo "metal-goals-bad: the lowered bound failed the check, as it must"; \
	else echo "metal-goals-bad: the lowered bound ended with status $$status instead of 1"; exit 1; fi

# hand-off of release 1.3
# The tops have no global route of their own, so the congestion comes from
# release 1.0's global routes, whose logs the report names.
.PHONY: handoff-metal
handoff-metal: metal-tree
	$(METAL_MAKE) handoff HANDOFF_DIR=$(METAL_HANDOFF_DIR) HANDOFF_RELEASE_1_1=0 \
	  HANDOFF_LANE_LOGS=$(BUILD)/rast_lane-$(REVISION)/logs/asap7/rast_lane/base \
	  HANDOFF_TOP_LOGS=$(BUILD)/rast_top-$(REVISION)/logs/asap7/rast_top/base

# benches of release 1.3
# Every run of the top's design file on the RTL of release 1.3, and the flag's
# own test alone. The flag's cases that need it set must fail on release
# 1.2's RTL, which has no flag, on STATUS bit 4.
METAL_DESIGN := design_metal.json
METAL_CASES := +cases=$(METAL_SRC)/tests/cases
METAL_FLAG_CASES := quick clear both clear_only resets
METAL_FLAG_MISMATCH := STATUS bit 4

.PHONY: metal-bench metal-bench-release
metal-bench: $(METAL_SRC)/inputs.sha256
	@failed=0; \
	$(ECO_BENCH) --design $(METAL_DESIGN) --work $(METAL_DIR)/bench/rast_top || failed=1; \
	$(ECO_BENCH) --design $(METAL_DESIGN) --run '+test=overrun $(METAL_CASES)' \
	  --work $(METAL_DIR)/bench/rast_top_overrun || failed=1; \
	if [ $$failed = 0 ]; then echo "metal-bench: PASS"; else echo "metal-bench: FAIL"; fi; \
	exit $$failed

metal-bench-release: $(METAL_SRC)/inputs.sha256
	@failed=0; \
	for name in $(METAL_FLAG_CASES); do \
	  echo "metal-bench-release: overrun case $$name on the RTL of release 1.2"; \
	  $(ECO_BENCH) --design $(METAL_DESIGN) --rtl-from $(METAL_SRC)/rtl/=$(ECO_SRC)/rtl/ \
	    --run "+test=overrun +overrun_case=$$name $(METAL_CASES)" --expect-mismatch --mismatch '$(METAL_FLAG_MISMATCH)' \
	    --work $(METAL_DIR)/bench_release/$$name || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "metal-bench-release: PASS, the RTL of release 1.2 fails each case that sets the flag"; \
	else echo "metal-bench-release: FAIL"; fi; \
	exit $$failed

# pictures of top A with the used spares and the change's wires highlighted
METAL_IMAGE = cd scripts && $(PYTHON_EXE) metal_image.py --def $(CURDIR)/$(METAL_DIR)/rast_top-a/final.def \
	--lef $(SPARE_LEFS) $(CURDIR)/$(METAL_DIR)/rast_top-a/rast_lane.lef --change $(CURDIR)/flow/metal/change_a.txt \
	--connections $(CURDIR)/$(METAL_DIR)/rast_top-a/reports/asap7/rast_top/base/metal_connections.txt
.PHONY: metal-images
metal-images:
	$(METAL_IMAGE) --png $(CURDIR)/doc/images/rast_top_a_metal.png --width 800
	$(METAL_IMAGE) --png $(CURDIR)/doc/images/rast_top_a_metal_ring.png --width 400 --window 135 185 185 245.16

# the slack of every path through the change, and the flag flop's clock
.PHONY: metal-paths
metal-paths:
	$(METAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal/metal_paths.tcl RUN_LOG_NAME_STEM=6_metal_paths \
	  METAL_CHANGE=$(CURDIR)/$(METAL_CHANGE)
	@grep -A0 "^metal paths: net" $(METAL_TOP_LOGS)/6_metal_paths.log

# the same report on release 1.2's top, for the slack of each clock before
# the change
.PHONY: metal-paths-release
metal-paths-release:
	$(SPARE_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal/metal_paths.tcl RUN_LOG_NAME_STEM=6_metal_paths \
	  METAL_CHANGE=$(CURDIR)/$(METAL_CHANGE)
