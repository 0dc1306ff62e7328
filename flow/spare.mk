# Release 1.2: spare cells in the routed lanes and tops of release 1.1

SPARE_DIR := $(BUILD)/spare

# The router's passes, and so the bounds of sign-off, repeat exactly only at
# one thread count, so the spare stages run at this count in CI and in full
# sign-off alike.
SPARE_THREADS := 8
SPARE_PLAN := flow/spare/spare_plan.json
SPARE_STAGE_SCRIPTS := flow/spare/spare_place.tcl flow/eco/eco_common.tcl
SPARE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeregfile_128x64.lef

.PHONY: spare-lane spare-lane-list spare-lane-place spare-lane-final spare-lane-views

# The lane's spares go in over release 1.1's final database, in a work
# folder of their own, with the frozen flow's settings.
SPARE_LANE_WORK := $(CURDIR)/$(SPARE_DIR)/rast_lane-$(REVISION)
SPARE_LANE_RESULTS := $(SPARE_LANE_WORK)/results/asap7/rast_lane/base
SPARE_LANE_REPORTS := $(SPARE_LANE_WORK)/reports/asap7/rast_lane/base
SPARE_LANE_LOGS := $(SPARE_LANE_WORK)/logs/asap7/rast_lane/base
SPARE_LANE_FLOW := $(FLOW_MAKE) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(SPARE_LANE_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(SPARE_THREADS)
SPARE_LANE_LIST := $(SPARE_LANE_WORK)/spare_list.json

# $(call spare_route_check,DATABASE,LOG,REPORTS): stop on a missing database or a router violation
define spare_route_check
	@test -s $(1) || { echo "spare: the run wrote no $(1), see $(2)"; exit 1; }
	@if grep -q "violation type" $(3)/5_route_drc.rpt; then \
	  echo "spare: the router left $$(grep -c 'violation type' $(3)/5_route_drc.rpt) violations, see $(3)/5_route_drc.rpt"; \
	  exit 1; \
	fi
endef

# start: release 1.1's final database and constraints
$(SPARE_LANE_RESULTS)/spare_start.odb: $(ECO_LANE_RESULTS)/6_final.odb $(ECO_LANE_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	cp $(ECO_LANE_RESULTS)/6_final.odb $@
	cp $(ECO_LANE_RESULTS)/6_final.sdc $(SPARE_LANE_RESULTS)/spare_start.sdc

# the spare list, the same in both revisions, and its group sites in this one
spare-lane-list: $(SPARE_LANE_LIST)
$(SPARE_LANE_LIST): $(ECO_LANE_WORK)/final.def $(SPARE_PLAN) scripts/spare_plan.py
	mkdir -p $(@D)
	python3 scripts/spare_plan.py --plan $(SPARE_PLAN) --level rast_lane --def $(ECO_LANE_WORK)/final.def \
	  --lef $(SPARE_LEFS) --out $@

# Place and tie the spares, route their tie nets and fill.
spare-lane-place: $(SPARE_LANE_RESULTS)/5_route.odb
$(SPARE_LANE_RESULTS)/5_route.odb: $(SPARE_LANE_RESULTS)/spare_start.odb $(SPARE_LANE_LIST) $(SPARE_STAGE_SCRIPTS)
	rm -f $@
	$(SPARE_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare/spare_place.tcl RUN_LOG_NAME_STEM=5_spare \
	  SPARE_LIST=$(SPARE_LANE_LIST)
	$(call spare_route_check,$@,$(SPARE_LANE_LOGS)/5_spare.log,$(SPARE_LANE_REPORTS))
	cp $(SPARE_LANE_RESULTS)/spare_start.sdc $(SPARE_LANE_RESULTS)/5_route.sdc

# The frozen flow's last stages: extraction, reports, GDS and views. Its
# threshold recovery would swap the SLVT spares to LVT first, since they have
# no timed path, and release cells after them, so it acts here only above the
# specification's 25%, and every cell keeps its flavour.
SPARE_VT_TARGET := 25
spare-lane-final: $(SPARE_LANE_RESULTS)/6_final.odb
$(SPARE_LANE_RESULTS)/6_final.odb: $(SPARE_LANE_RESULTS)/5_route.odb
	$(SPARE_LANE_FLOW) do-finish VT_RECOVER_TARGET=$(SPARE_VT_TARGET)
	$(SPARE_LANE_FLOW) do-gds
	$(SPARE_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/report_final.tcl RUN_LOG_NAME_STEM=6_report_lane

SPARE_LANE_VIEW_RUN = $(SPARE_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/views.tcl
spare-lane-views: $(SPARE_LANE_RESULTS)/views/rast_lane_SS.lib
$(SPARE_LANE_RESULTS)/views/rast_lane_SS.lib: $(SPARE_LANE_RESULTS)/6_final.odb
	$(SPARE_LANE_VIEW_RUN) VIEW_CORNER=SS RUN_LOG_NAME_STEM=6_views_SS
	$(SPARE_LANE_VIEW_RUN) VIEW_CORNER=TT RUN_LOG_NAME_STEM=6_views_TT
	$(SPARE_LANE_VIEW_RUN) VIEW_CORNER=FF RUN_LOG_NAME_STEM=6_views_FF

# Copy the lane to where sign-off and the top read it.
SPARE_LANE_VIEWS := $(addprefix $(SPARE_LANE_RESULTS)/views/,rast_lane.lef rast_lane_SS.lib rast_lane_TT.lib rast_lane_FF.lib)
spare-lane: $(SPARE_LANE_WORK)/final.def
$(SPARE_LANE_WORK)/final.def: $(SPARE_LANE_RESULTS)/views/rast_lane_SS.lib
	mkdir -p $(SPARE_LANE_WORK)/views
	cp $(SPARE_LANE_RESULTS)/6_final.gds $(SPARE_LANE_WORK)/final.gds
	cp $(SPARE_LANE_VIEWS) $(SPARE_LANE_WORK)/views/
	cp $(SPARE_LANE_RESULTS)/6_final.def $@
	@echo "spare: routed lane of release 1.2, revision $(REVISION), in $(SPARE_LANE_WORK)"

.PHONY: spare-top spare-top-list spare-top-place

# The top's spares go in over the released top's final database, which
# release 1.1 keeps, and the merge then takes the lanes of release 1.2.
SPARE_TOP_WORK := $(CURDIR)/$(SPARE_DIR)/rast_top-$(REVISION)
SPARE_TOP_RESULTS := $(SPARE_TOP_WORK)/results/asap7/rast_top/base
SPARE_TOP_REPORTS := $(SPARE_TOP_WORK)/reports/asap7/rast_top/base
SPARE_TOP_LOGS := $(SPARE_TOP_WORK)/logs/asap7/rast_top/base
SPARE_TOP_LIST := $(SPARE_TOP_WORK)/spare_list.json
SPARE_TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(SPARE_TOP_WORK) PROJECT_ROOT=$(CURDIR) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(SPARE_THREADS) RAST_LANE_LEF=$(SPARE_TOP_WORK)/rast_lane.lef \
	RAST_LANE_LIB=$(SPARE_LANE_WORK)/views/rast_lane_SS.lib RAST_LANE_GDS=$(SPARE_LANE_WORK)/final.gds

# the spine between the two lane rows, over the die's width, in um
SPARE_DIE_WIDTH = $(shell awk '$$2 == "RAST_DIE_WIDTH_$(call uppercase,$(REVISION))" { print $$4 }' flow/floorplan_sizes.mk)
SPARE_SPINE = $(shell awk '$$2 == "RAST_ROW_Y" { row0 = $$4; row1 = $$5 } $$2 == "RAST_LANE_HEIGHT" { height = $$4 } \
	END { print 0, row0 + height, "$(SPARE_DIE_WIDTH)", row1 }' flow/floorplan_sizes.mk)
uppercase = $(subst a,A,$(subst b,B,$(1)))

# start: the released top's final database and constraints, and its abstract of the lane
$(SPARE_TOP_RESULTS)/spare_start.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_WORK)/rast_lane.lef
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.sdc $(SPARE_TOP_RESULTS)/spare_start.sdc
	cp $(TOP_WORK)/rast_lane.lef $(SPARE_TOP_WORK)/rast_lane.lef

# the spare list, and its group sites outside the spine
spare-top-list: $(SPARE_TOP_LIST)
$(SPARE_TOP_LIST): $(TOP_WORK)/final.def $(SPARE_PLAN) scripts/spare_plan.py flow/floorplan_sizes.mk
	mkdir -p $(@D)
	python3 scripts/spare_plan.py --plan $(SPARE_PLAN) --level rast_top --def $(TOP_WORK)/final.def \
	  --lef $(SPARE_LEFS) $(TOP_WORK)/rast_lane.lef --exclude $(SPARE_SPINE) --out $@

# Place and tie the spares with the spine blocked, route their tie nets and
# fill. The stage reads the lane's timing views but places nothing by them,
# so a new lane does not make it run again.
spare-top-place: $(SPARE_TOP_RESULTS)/5_route.odb
$(SPARE_TOP_RESULTS)/5_route.odb: $(SPARE_TOP_RESULTS)/spare_start.odb $(SPARE_TOP_LIST) $(SPARE_STAGE_SCRIPTS) \
		| $(SPARE_LANE_WORK)/final.def
	rm -f $@
	$(SPARE_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare/spare_place.tcl RUN_LOG_NAME_STEM=5_spare \
	  SPARE_LIST=$(SPARE_TOP_LIST) SPARE_KEEPOUT="$(SPARE_SPINE)"
	$(call spare_route_check,$@,$(SPARE_TOP_LOGS)/5_spare.log,$(SPARE_TOP_REPORTS))
	cp $(SPARE_TOP_RESULTS)/spare_start.sdc $(SPARE_TOP_RESULTS)/5_route.sdc

# The frozen flow's last stages, with the lanes of release 1.2 merged in.
spare-top: $(SPARE_TOP_WORK)/final.gds
$(SPARE_TOP_WORK)/final.gds: $(SPARE_TOP_RESULTS)/5_route.odb $(SPARE_LANE_WORK)/final.def flow/rast_top/gds_check.py
	rm -f $(SPARE_TOP_RESULTS)/6_1_merged.gds $(SPARE_TOP_RESULTS)/6_final.gds
	$(SPARE_TOP_FLOW) do-finish
	$(SPARE_TOP_FLOW) do-gds
	python3 flow/rast_top/gds_check.py $(SPARE_TOP_RESULTS)/6_final.gds $(SPARE_LANE_WORK)/final.gds
	$(SPARE_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_final.tcl RUN_LOG_NAME_STEM=6_report_top
	cp $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TOP_WORK)/final.def
	cp $(SPARE_TOP_RESULTS)/6_final.gds $@
	@echo "spare: routed top of release 1.2, revision $(REVISION), in $(SPARE_TOP_WORK)"

# bounds of sign-off
# The committed [frozen] tables of release 1.2 must equal those that this
# build's spare list and router log give.
SPARE_GOALS_RUN := R19
SPARE_GOALS = python3 scripts/spare_goals.py --revision $(REVISION) --run $(SPARE_GOALS_RUN)

.PHONY: spare-goals spare-goals-write
spare-goals:
	$(SPARE_GOALS) --level rast_lane --list $(SPARE_LANE_LIST) --route-log $(SPARE_LANE_LOGS)/5_spare.log \
	  --out signoff/rast_lane_spare_$(REVISION).toml --check
	$(if $(wildcard $(SPARE_TOP_LOGS)/5_spare.log),$(SPARE_GOALS) --level rast_top --list $(SPARE_TOP_LIST) \
	  --route-log $(SPARE_TOP_LOGS)/5_spare.log --out signoff/rast_top_spare_$(REVISION).toml --check)

spare-goals-write:
	$(SPARE_GOALS) --level rast_lane --list $(SPARE_LANE_LIST) --route-log $(SPARE_LANE_LOGS)/5_spare.log \
	  --out signoff/rast_lane_spare_$(REVISION).toml
	$(SPARE_GOALS) --level rast_top --list $(SPARE_TOP_LIST) --route-log $(SPARE_TOP_LOGS)/5_spare.log \
	  --out signoff/rast_top_spare_$(REVISION).toml

# spare report
# Each routed layout's spares by cell and region, and the largest distance
# from a logic cell to the nearest spare of each kind, against the plan.
SPARE_REPORT = python3 scripts/spare_report.py --plan $(SPARE_PLAN)
SPARE_REPORT_DIR := $(SPARE_DIR)/report
SPARE_LANE_SETTINGS = flow/floorplan_sizes.mk flow/rast_lane/config.mk $(LANE_CONFIG)
SPARE_TOP_SETTINGS = flow/floorplan_sizes.mk flow/rast_top/config.mk $(TOP_CONFIG)

.PHONY: spare-report spare-report-lane spare-report-top spare-report-bad
spare-report: spare-report-lane spare-report-top

spare-report-lane:
	@mkdir -p $(SPARE_REPORT_DIR)
	$(SPARE_REPORT) --level rast_lane --def $(SPARE_LANE_WORK)/final.def --lef $(SPARE_LEFS) \
	  --settings $(SPARE_LANE_SETTINGS) --json $(SPARE_REPORT_DIR)/rast_lane-$(REVISION).json

spare-report-top:
	@mkdir -p $(SPARE_REPORT_DIR)
	$(SPARE_REPORT) --level rast_top --def $(SPARE_TOP_WORK)/final.def --lef $(SPARE_LEFS) \
	  $(SPARE_TOP_WORK)/rast_lane.lef --settings $(SPARE_TOP_SETTINGS) --json $(SPARE_REPORT_DIR)/rast_top-$(REVISION).json

# The report must fail on a copy of each routed layout with one group moved
# into the notch or the spine and one spare of another group removed.
SPARE_BAD := tests/cases/bad_spare
spare-report-bad:
	@mkdir -p $(SPARE_REPORT_DIR)/bad
	@failed=0; \
	for level in rast_lane rast_top; do \
	  if [ $$level = rast_lane ]; then def=$(SPARE_LANE_WORK)/final.def; lefs="$(SPARE_LEFS)"; \
	    settings="$(SPARE_LANE_SETTINGS)"; area=notch; \
	  else def=$(SPARE_TOP_WORK)/final.def; lefs="$(SPARE_LEFS) $(SPARE_TOP_WORK)/rast_lane.lef"; \
	    settings="$(SPARE_TOP_SETTINGS)"; area=spine; fi; \
	  python3 $(SPARE_BAD)/drop_spares.py $$def $(SPARE_REPORT_DIR)/bad/$$level.def --level $$level \
	    --settings flow/floorplan_sizes.mk || { failed=1; continue; }; \
	  $(SPARE_REPORT) --level $$level --def $(SPARE_REPORT_DIR)/bad/$$level.def --lef $$lefs --settings $$settings \
	    > $(SPARE_REPORT_DIR)/bad/$$level.log; \
	  status=$$?; \
	  grep '^FAIL' $(SPARE_REPORT_DIR)/bad/$$level.log | sed "s/^/spare-report-bad: $$level: /"; \
	  if [ $$status != 1 ]; then echo "spare-report-bad: $$level: the bad copy ended with status $$status instead of 1"; failed=1; \
	  elif ! grep -q "^FAIL  groups complete: .*g07 has no xor" $(SPARE_REPORT_DIR)/bad/$$level.log || \
	       ! grep -q "^FAIL  spares outside the $$area" $(SPARE_REPORT_DIR)/bad/$$level.log; then \
	    echo "spare-report-bad: $$level: the report missed the dropped xor or the group in the $$area"; failed=1; \
	  else echo "spare-report-bad: $$level: the bad copy failed the report on both faults, as it must"; fi; \
	done; \
	exit $$failed

# proofs
# The release's own proofs run on the tree of release 1.2, which takes the
# patched RTL and synthesis of release 1.1.
.PHONY: spare-tree spare-equiv-lane spare-equiv-top spare-equiv-ab
SPARE_PROOF_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) RTL_FILES='$(ECO_RTL_FILES)'

spare-tree:
	@mkdir -p $(SPARE_DIR)/synth
	@ln -sfn ../eco/src $(SPARE_DIR)/src
	@ln -sfn ../../eco/synth/rast_lane $(SPARE_DIR)/synth/rast_lane
	@ln -sfn ../../synth/rast_top $(SPARE_DIR)/synth/rast_top

# each level's routed netlist of REVISION against the patched RTL, scan_en held low
# Databases are named by paths relative to the project, as checks.mk writes
# them, so that no rule of the layout flow matches them and builds a stage in
# this tree.
SPARE_LANE_DB := $(SPARE_DIR)/rast_lane-$(REVISION)/results/asap7/rast_lane/base/6_final.odb
SPARE_TOP_DB := $(SPARE_DIR)/rast_top-$(REVISION)/results/asap7/rast_top/base/6_final.odb
SPARE_PROOF_LANE_DB ?= $(SPARE_LANE_DB)
spare-equiv-lane: spare-tree $(ECO_SOURCES_STAMP)
	$(SPARE_PROOF_MAKE) check-equiv-lane REVISION=$(REVISION) CHECK_LANE_DB=$(SPARE_PROOF_LANE_DB)

spare-equiv-top: spare-tree $(ECO_SOURCES_STAMP)
	$(SPARE_PROOF_MAKE) check-equiv-top REVISION=$(REVISION) CHECK_TOP_DB=$(SPARE_TOP_DB)

# revision B's netlists against revision A's, with the scan ports kept and
# scan_en free, so that the chains are proved too
SPARE_GOLDEN := $(SPARE_DIR)/checks/golden
spare-equiv-ab: spare-tree
	$(SPARE_PROOF_MAKE) REVISION=a CHECKS_DIR=$(SPARE_GOLDEN) $(SPARE_GOLDEN)/rast_lane-a.v $(SPARE_GOLDEN)/rast_top-a.v \
	  CHECK_LANE_DB=$(SPARE_DIR)/rast_lane-a/results/asap7/rast_lane/base/6_final.odb \
	  CHECK_TOP_DB=$(SPARE_DIR)/rast_top-a/results/asap7/rast_top/base/6_final.odb
	$(SPARE_PROOF_MAKE) check-equiv-scan-lane REVISION=b SCAN_GOLDEN_LANE=$(SPARE_GOLDEN)/rast_lane-a.v \
	  CHECK_LANE_DB=$(SPARE_DIR)/rast_lane-b/results/asap7/rast_lane/base/6_final.odb
	$(SPARE_PROOF_MAKE) check-equiv-scan-top REVISION=b SCAN_GOLDEN_LANE=$(SPARE_GOLDEN)/rast_lane-a.v \
	  SCAN_GOLDEN_TOP=$(SPARE_GOLDEN)/rast_top-a.v \
	  CHECK_TOP_DB=$(SPARE_DIR)/rast_top-b/results/asap7/rast_top/base/6_final.odb

# project checks on the layouts of release 1.2
# Each check is the release's own target run on the tree of release 1.2,
# with the netlists written from the final databases.
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) REVISION=$(REVISION)
SPARE_CHECKS_DIR := $(SPARE_DIR)/checks
SPARE_HANDOFF_DIR := $(BUILD)/handoff-1.2-$(REVISION)
SPARE_CHECK_MAKE = $(SPARE_MAKE) CHECK_LANE_DB=$(SPARE_LANE_DB) CHECK_TOP_DB=$(SPARE_TOP_DB)

SPARE_CHECKS := spare-check-scan-lane spare-check-scan-top spare-check-reset spare-check-vt spare-check-flat \
	spare-check-floorplan-lane spare-check-floorplan-top spare-check-pins spare-check-liberty \
	spare-report-lane spare-report-top

.PHONY: spare-checks $(filter spare-check-%,$(SPARE_CHECKS))

# Run every check to its end, then list the verdicts and fail if any check
# failed or could not run.
spare-checks: spare-tree
	@mkdir -p $(SPARE_CHECKS_DIR)/logs-$(REVISION)
	@summary=$(SPARE_CHECKS_DIR)/logs-$(REVISION)/summary.txt; \
	rm -f $$summary; \
	failed=0; \
	for check in $(SPARE_CHECKS); do \
	  started=$$(date +%s); \
	  echo "spare-checks: $$check, revision $(REVISION)"; \
	  if $(MAKE) --no-print-directory $$check 2>&1 | tee $(SPARE_CHECKS_DIR)/logs-$(REVISION)/$$check.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-28s %-5s %5d s\n' $$check $$verdict $$(( $$(date +%s) - started )) >> $$summary; \
	done; \
	echo "spare-checks: revision $(REVISION), logs in $(SPARE_CHECKS_DIR)/logs-$(REVISION)"; \
	sed 's/^/spare-checks:   /' $$summary; \
	if [ $$failed = 0 ]; then echo "spare-checks: PASS"; else echo "spare-checks: FAIL"; fi; \
	exit $$failed

spare-check-scan-lane:
	$(SPARE_CHECK_MAKE) check-scan-lane

spare-check-scan-top:
	$(SPARE_CHECK_MAKE) check-scan-top

# The RTL runs take the patched sources of release 1.1 and their benches.
spare-check-reset:
	@test -f $(ECO_SRC)/rtl/rast_pkg.sv || \
	  { echo "spare-check-reset: no patched sources in $(ECO_SRC), run make eco-sources first"; exit 2; }
	rtl="$(ECO_SRC)/rtl/rast_pkg.sv $$(LC_ALL=C ls $(ECO_SRC)/rtl/*.sv | grep -v '/rast_pkg\.sv$$' | tr '\n' ' ')"; \
	$(SPARE_CHECK_MAKE) check-reset RTL_FILES="$$rtl" \
	  CHECK_MACRO_MODEL=$(ECO_SRC)/rtl/macros/fakeregfile_128x64.sv \
	  RESET_LANE='--testbench $(ECO_SRC)/tb/rast_lane_reset_tb.sv --bench-top rast_lane_reset_tb' \
	  RESET_TOP='--testbench $(ECO_SRC)/tb/rast_top_reset_tb.sv --bench-top rast_top_reset_tb'

spare-check-vt:
	$(SPARE_CHECK_MAKE) check-vt

# The lane's netlist and parasitics come from the lane's sign-off run of
# release 1.2 once that run is newer than the lane's database.
spare-check-flat:
	$(SPARE_CHECK_MAKE) check-flat

# The lane is held to the lane targets on its routed layout, with its
# utilization counted from release 1.0's placement plus every cell added
# since, the spares among them.
spare-check-floorplan-lane:
	$(ECO_FLOORPLAN) --def $(SPARE_LANE_WORK)/final.def

# The top is held to the top targets on its routed layout, and in revision B
# its pins are compared with revision A's routed top of release 1.2.
spare-check-floorplan-top:
	python3 scripts/check_floorplan.py --level top --revision $(REVISION) --routed \
	  --def $(SPARE_TOP_WORK)/final.def --lef $(TOP_CHECK_LEFS) $(SPARE_TOP_WORK)/rast_lane.lef \
	  --settings $(TOP_CHECK_SETTINGS) $(if $(filter b,$(REVISION)),--against $(SPARE_DIR)/rast_top-a/final.def)

# Pins: the top's against revision A's in revision B, as the hand-off
# compares them, and the lane's against release 1.1's lane of the same
# revision, whose every pin must keep its place and layer.
SPARE_PINS_DIR = $(SPARE_CHECKS_DIR)/pins-$(REVISION)
spare-check-pins:
	$(SPARE_MAKE) handoff-pins HANDOFF_DIR=$(SPARE_PINS_DIR)
	@mkdir -p $(SPARE_PINS_DIR)/pins
	@awk '/^export RAST_NOTCH_(WIDTH|HEIGHT)/ { size[$$2] = $$4 } \
	  END { print "# notch of the lane, from flow/floorplan_sizes.mk"; \
	        print "RAST_KEEPOUT = 0 0 " size["RAST_NOTCH_WIDTH"] " " size["RAST_NOTCH_HEIGHT"] }' \
	  flow/floorplan_sizes.mk > $(SPARE_PINS_DIR)/pins/lane_notch.mk
	python3 scripts/pin_file.py --def $(SPARE_LANE_WORK)/final.def --level rast_lane \
	  --output $(SPARE_PINS_DIR)/pins/rast_lane.pins --against $(ECO_LANE_WORK)/final.def \
	  --report $(SPARE_PINS_DIR)/pins/rast_lane_against_release.txt --settings $(SPARE_PINS_DIR)/pins/lane_notch.mk

# Liberty against layout, for the top's views of the hand-off of release 1.2
# and for the lane's own views.
spare-check-liberty:
	$(SPARE_MAKE) -k check-liberty check-liberty-lane HANDOFF_DIR=$(SPARE_HANDOFF_DIR)

# hand-off of release 1.2
# The ECO of this release writes no global route, so the congestion comes
# from release 1.0's global routes, whose logs the report names.
.PHONY: handoff-spare
handoff-spare: spare-tree
	$(SPARE_MAKE) handoff HANDOFF_DIR=$(SPARE_HANDOFF_DIR) HANDOFF_RELEASE_1_1=0 \
	  HANDOFF_LANE_LOGS=$(BUILD)/rast_lane-$(REVISION)/logs/asap7/rast_lane/base \
	  HANDOFF_TOP_LOGS=$(BUILD)/rast_top-$(REVISION)/logs/asap7/rast_top/base

# pictures of lane A and top A with the spares highlighted
.PHONY: spare-images
spare-images:
	python3 scripts/eco_image.py --def $(SPARE_DIR)/rast_lane-a/final.def --lef $(SPARE_LEFS) --prefix spare_ \
	  --png doc/images/rast_lane_a_spares.png --width 600
	python3 scripts/eco_image.py --def $(SPARE_DIR)/rast_top-a/final.def --lef $(SPARE_LEFS) \
	  $(SPARE_DIR)/rast_top-a/rast_lane.lef --prefix spare_ --png doc/images/rast_top_a_spares.png --width 800
