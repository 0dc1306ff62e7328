# Release 1.1 top, checks and hand-off

# The ECO tree mirrors the build tree, so the release's own targets run on it
# with BUILD pointed there. Paths are kept relative, as checks.mk writes them,
# so that no rule of the layout flow matches them and rebuilds a release stage.
ECO_BUILD := $(BUILD)/eco
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) REVISION=$(REVISION)
ECO_LANE := $(ECO_BUILD)/rast_lane-$(REVISION)
ECO_TOP := $(ECO_BUILD)/rast_top-$(REVISION)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_HANDOFF_DIR := $(BUILD)/handoff-1.1-$(REVISION)

.PHONY: eco-top eco-gds-check-bad handoff-eco

# top
# Its database stays as released. Link the release's results, logs and
# reports into the ECO tree, write its DEF again from its final database,
# which sign-off compares with the release's DEF, then merge the top's GDS again with the ECO lane
# in place of the released lane. The merge writes its GDS, its log and its
# layer files beside the links, so those names are never linked.
ECO_TOP_WORK := $(CURDIR)/$(ECO_TOP)
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/rast_top/base
ECO_TOP_OUTPUTS := 6_1_merged.gds 6_final.gds 6_1_merge.log
ECO_TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' RAST_LANE_LEF=$(ECO_TOP_WORK)/rast_lane.lef \
	RAST_LANE_LIB=$(CURDIR)/$(ECO_LANE)/views/rast_lane_SS.lib RAST_LANE_GDS=$(CURDIR)/$(ECO_LANE)/final.gds

eco-top: $(ECO_TOP)/final.gds

# Stop when an output folder is a link, because the merge would then write
# into the release's own folder. The lane abstract is copied, not linked:
# the merge's layer file names it by a path relative to the real folder, and
# a link there leaves the lanes without a size, so that the mirrored row is
# placed one lane height off. The merged lanes are checked against the ECO
# lane's own GDS, and the rest against the released top's GDS.
$(ECO_TOP)/final.gds: $(ECO_LANE)/final.gds $(TOP_WORK)/final.def $(TOP_WORK)/final.gds $(TOP_COMMON) \
		flow/rast_top/gds_check.py flow/rast_top/eco_gds_check.py flow/eco/top_def.tcl
	@echo "eco-top: revision $(REVISION), released top $(TOP_WORK) with the lane $(ECO_LANE)/final.gds"
	@for folder in $(ECO_TOP_WORK) $(addprefix $(ECO_TOP_WORK)/,results logs reports objects) \
	    $(addsuffix /asap7/rast_top/base,$(addprefix $(ECO_TOP_WORK)/,results logs reports objects)); do \
	  if [ -L $$folder ]; then echo "eco-top: $$folder is a link into another tree, remove it first"; exit 2; fi; \
	done
	@for stage in results logs reports; do \
	  mkdir -p $(ECO_TOP_WORK)/$$stage/asap7/rast_top/base; \
	  for file in $(TOP_WORK)/$$stage/asap7/rast_top/base/*; do \
	    case " $(ECO_TOP_OUTPUTS) " in *" $${file##*/} "*) continue ;; esac; \
	    ln -sfr $$file $(ECO_TOP_WORK)/$$stage/asap7/rast_top/base/; \
	  done; \
	done
	rm -f $(ECO_TOP_WORK)/final.def
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/top_def.tcl RUN_LOG_NAME_STEM=6_eco_def \
	  ECO_TOP_DATABASE=$(TOP_WORK)/results/asap7/rast_top/base/6_final.odb ECO_TOP_DEF=$(ECO_TOP_WORK)/final.def
	@test -s $(ECO_TOP_WORK)/final.def || { echo "eco-top: no DEF was written"; exit 1; }
	rm -f $(ECO_TOP_WORK)/rast_lane.lef
	cp $(TOP_WORK)/rast_lane.lef $(ECO_TOP_WORK)/rast_lane.lef
	@echo "eco-top: linked $$(find $(ECO_TOP_WORK) -type l | wc -l) files of the released top"
	rm -f $(addprefix $(ECO_TOP_RESULTS)/,$(ECO_TOP_OUTPUTS)) $@
	$(ECO_TOP_FLOW) do-gds
	@! grep 'Macro not found' $(ECO_TOP_WORK)/logs/asap7/rast_top/base/6_1_merge.log || \
	  { echo "eco-top: the merge read a macro without its abstract"; exit 1; }
	python3 flow/rast_top/gds_check.py $(ECO_TOP_RESULTS)/6_final.gds $(ECO_LANE)/final.gds
	python3 flow/rast_top/eco_gds_check.py $(ECO_TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	cp $(ECO_TOP_RESULTS)/6_final.gds $@
	@echo "eco-top: merged top, revision $(REVISION), in $@"

# The released top's GDS with one lane moved by a lane height must fail the
# comparison, as a merge that lost the lanes' abstract left the mirrored row.
ECO_GDS_BAD := tests/cases/bad_eco_gds
eco-gds-check-bad:
	@mkdir -p $(ECO_BUILD)/checks/bad
	python3 $(ECO_GDS_BAD)/move_lane.py $(TOP_WORK)/final.gds $(ECO_BUILD)/checks/bad/moved_lane.gds
	@python3 flow/rast_top/eco_gds_check.py $(ECO_BUILD)/checks/bad/moved_lane.gds $(TOP_WORK)/final.gds; \
	status=$$?; \
	if [ $$status = 1 ]; then echo "eco-gds-check-bad: the moved lane failed the comparison, as it must"; \
	else echo "eco-gds-check-bad: the moved lane ended with status $$status instead of 1"; exit 1; fi

# project checks on the ECO layouts
# Each check is the release's own target run on the ECO tree. The netlists
# come from the final databases, since the ECO tree holds no placed stage.
ECO_CHECKS_DIR := $(ECO_BUILD)/checks
ECO_CHECK_MAKE = $(ECO_MAKE) \
	CHECK_LANE_DB=$(ECO_LANE)/results/asap7/rast_lane/base/6_final.odb \
	CHECK_TOP_DB=$(ECO_TOP)/results/asap7/rast_top/base/6_final.odb

ECO_CHECKS := eco-check-scan-lane eco-check-scan-top eco-check-reset eco-check-vt eco-check-flat \
	eco-check-floorplan-lane eco-check-floorplan-top eco-check-pins eco-check-liberty

.PHONY: eco-checks $(ECO_CHECKS) eco-check-floorplan-bad

# Run every check, each to its end, then list the verdicts and fail if any
# check failed or could not run.
eco-checks: $(ECO_TOP)/final.gds
	@mkdir -p $(ECO_CHECKS_DIR)/logs-$(REVISION)
	@summary=$(ECO_CHECKS_DIR)/logs-$(REVISION)/summary.txt; \
	rm -f $$summary; \
	failed=0; \
	for check in $(ECO_CHECKS); do \
	  started=$$(date +%s); \
	  echo "eco-checks: $$check, revision $(REVISION)"; \
	  if $(MAKE) --no-print-directory $$check 2>&1 | tee $(ECO_CHECKS_DIR)/logs-$(REVISION)/$$check.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-26s %-5s %5d s\n' $$check $$verdict $$(( $$(date +%s) - started )) >> $$summary; \
	done; \
	echo "eco-checks: revision $(REVISION), logs in $(ECO_CHECKS_DIR)/logs-$(REVISION)"; \
	sed 's/^/eco-checks:   /' $$summary; \
	if [ $$failed = 0 ]; then echo "eco-checks: PASS"; else echo "eco-checks: FAIL"; fi; \
	exit $$failed

eco-check-scan-lane:
	$(ECO_CHECK_MAKE) check-scan-lane

eco-check-scan-top:
	$(ECO_CHECK_MAKE) check-scan-top

# The RTL runs take the patched sources and their own testbenches. The file
# list is read when the check runs, so that the sources can be written
# earlier in the same make call.
eco-check-reset:
	@test -f $(ECO_SOURCES)/rtl/rast_pkg.sv || \
	  { echo "eco-check-reset: no patched sources in $(ECO_SOURCES), run make eco-sources first"; exit 2; }
	rtl="$(ECO_SOURCES)/rtl/rast_pkg.sv $$(LC_ALL=C ls $(ECO_SOURCES)/rtl/*.sv | grep -v '/rast_pkg\.sv$$' | tr '\n' ' ')"; \
	$(ECO_CHECK_MAKE) check-reset RTL_FILES="$$rtl" \
	  CHECK_MACRO_MODEL=$(ECO_SOURCES)/rtl/macros/fakeregfile_128x64.sv \
	  RESET_LANE='--testbench $(ECO_SOURCES)/tb/rast_lane_reset_tb.sv --bench-top rast_lane_reset_tb' \
	  RESET_TOP='--testbench $(ECO_SOURCES)/tb/rast_top_reset_tb.sv --bench-top rast_top_reset_tb'

eco-check-vt:
	$(ECO_CHECK_MAKE) check-vt

# The lane's netlist and parasitics come from the ECO lane's sign-off run in
# the ECO tree once that run is newer than the lane's database, and from the
# router's extraction before.
eco-check-flat:
	$(ECO_CHECK_MAKE) check-flat

# The lane is checked on its routed layout, against the release's routed and
# placed lane, and the top on its placed layout, which is the release's own.
ECO_FLOORPLAN_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeregfile_128x64.lef
ECO_FLOORPLAN = python3 scripts/eco_floorplan.py --revision $(REVISION) --lef $(ECO_FLOORPLAN_LEFS) \
	--settings $(LANE_CHECK_SETTINGS) --frozen-def $(BUILD)/rast_lane-$(REVISION)/final.def \
	--frozen-placed $(BUILD)/rast_lane-$(REVISION)/results/asap7/rast_lane/base/3_place.def

eco-check-floorplan-lane:
	$(ECO_FLOORPLAN) --def $(ECO_LANE)/final.def

eco-check-floorplan-top:
	$(ECO_MAKE) top-check

# The check must fail on a copy of the released lane with one cell in eight
# doubled, as an ECO that kept the old logic beside the new would leave it.
ECO_FLOORPLAN_BAD := tests/cases/bad_eco_floorplan
eco-check-floorplan-bad:
	@mkdir -p $(ECO_CHECKS_DIR)/bad
	python3 $(ECO_FLOORPLAN_BAD)/double_cells.py --every 8 $(BUILD)/rast_lane-$(REVISION)/final.def \
	  $(ECO_CHECKS_DIR)/bad/doubled_cells.def
	@$(ECO_FLOORPLAN) --def $(ECO_CHECKS_DIR)/bad/doubled_cells.def; \
	status=$$?; \
	if [ $$status = 1 ]; then echo "eco-check-floorplan-bad: the doubled cells failed the check, as they must"; \
	else echo "eco-check-floorplan-bad: the doubled cells ended with status $$status instead of 1"; exit 1; fi

# Pins: the top's against revision A's in revision B, as the hand-off
# compares them, and the ECO lane's against the released lane of the same
# revision. Nothing is ceded between the two lanes, so every pin must keep its
# place and layer, and the notch's blockage stands in for the keep-out.
ECO_PINS_DIR = $(ECO_CHECKS_DIR)/pins-$(REVISION)
eco-check-pins:
	$(ECO_MAKE) handoff-pins HANDOFF_DIR=$(ECO_PINS_DIR)
	@mkdir -p $(ECO_PINS_DIR)/pins
	@awk '/^export RAST_NOTCH_(WIDTH|HEIGHT)/ { size[$$2] = $$4 } \
	  END { print "# notch of the lane, from flow/floorplan_sizes.mk"; \
	        print "RAST_KEEPOUT = 0 0 " size["RAST_NOTCH_WIDTH"] " " size["RAST_NOTCH_HEIGHT"] }' \
	  flow/floorplan_sizes.mk > $(ECO_PINS_DIR)/pins/lane_notch.mk
	python3 scripts/pin_file.py --def $(ECO_LANE)/final.def --level rast_lane \
	  --output $(ECO_PINS_DIR)/pins/rast_lane.pins --against $(BUILD)/rast_lane-$(REVISION)/final.def \
	  --report $(ECO_PINS_DIR)/pins/rast_lane_against_release.txt --settings $(ECO_PINS_DIR)/pins/lane_notch.mk

# Liberty against layout, for the top's views of the hand-off of release 1.1
# and for the ECO lane's own views.
eco-check-liberty:
	$(ECO_MAKE) -k check-liberty check-liberty-lane HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# hand-off of release 1.1
# The release's hand-off, read from the ECO tree. The merged top is brought
# up to date first whenever the ECO lane exists, so that a stale merge is
# never handed off. The ECO lane has no global route of its own, since the
# ECO routes only the nets it touches on the release's routing, so the
# lane's congestion comes from the release's global route, whose log the
# report names.
handoff-eco: $(if $(wildcard $(ECO_LANE)/final.gds),$(ECO_TOP)/final.gds)
	$(ECO_MAKE) handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_RELEASE_1_1=0 \
	  HANDOFF_LANE_LOGS=$(BUILD)/rast_lane-$(REVISION)/logs/asap7/rast_lane/base
