# Release 3.0: the 1.5 GHz speed grade of both revisions
#
# Lanes and tops are laid out anew from release 2.0's RTL with the patches of
# eco/3.0, against the grade's constraints (constraints/rast_*_1500_*.sdc),
# with release 2.0's floorplan. Everything lands under build/grade.

GRADE_DIR ?= $(BUILD)/grade
GRADE_SRC := $(GRADE_DIR)/src
# The measurements of the plan lay out release 2.0's RTL at the grade's
# clock: make grade-lane-place GRADE_PATCHES= GRADE_DIR=build/grade-2.0
GRADE_PATCHES ?= $(sort $(wildcard eco/3.0/*.patch))
GRADE_THREADS ?= $(FLOW_THREADS)
# Release 2.0's patched sources. A trial may name a fixed copy of them, which
# no rule then makes again, so that trials can run side by side.
GRADE_BASE ?= $(RESPIN_SRC)
grade_rtl = $(GRADE_SRC)/rtl/rast_pkg.sv $(filter-out %/rast_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))

.PHONY: grade-sources grade-synth

# sources of release 3.0
# Release 2.0's patched sources with the patches of eco/3.0 applied in name
# order, made again whenever release 2.0's copy or one of these patches changes.
grade-sources: $(GRADE_SRC)/inputs.sha256

$(GRADE_SRC)/inputs.sha256: $(GRADE_BASE)/inputs.sha256 $(GRADE_PATCHES)
	@rm -rf $(GRADE_SRC).new $(GRADE_DIR)/rtl.sha256.old
	@if [ -f $(GRADE_SRC)/rtl.sha256 ]; then cp -p $(GRADE_SRC)/rtl.sha256 $(GRADE_DIR)/rtl.sha256.old; fi
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_DIR)
	@echo "grade-sources: copying $(GRADE_BASE) to $(GRADE_SRC)"
	@cp -r $(GRADE_BASE) $(GRADE_SRC).new
	@rm -f $(GRADE_SRC).new/rtl.sha256
	@for patch in $(GRADE_PATCHES); do \
	  echo "grade-sources: applying $$patch: $$(head -1 $$patch)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(GRADE_SRC).new -i $(CURDIR)/$$patch \
	    || { echo "grade-sources: $$patch does not apply"; exit 1; }; \
	done
	@for generator in $(ECO_CASE_GENERATORS); do \
	  echo "grade-sources: generating cases with $$generator"; \
	  PYTHONDONTWRITEBYTECODE=1 python3 $(GRADE_SRC).new/$$generator \
	    || { echo "grade-sources: $$generator failed"; exit 1; }; \
	done
	@sha256sum $(GRADE_BASE)/inputs.sha256 $(GRADE_PATCHES) > $(GRADE_SRC).new/inputs.sha256
	@(cd $(GRADE_SRC).new && find rtl -type f | LC_ALL=C sort | xargs sha256sum) > $(GRADE_SRC).new/rtl.sha256
	@if [ -f $(GRADE_DIR)/rtl.sha256.old ] && cmp -s $(GRADE_DIR)/rtl.sha256.old $(GRADE_SRC).new/rtl.sha256; then \
	  touch -r $(GRADE_DIR)/rtl.sha256.old $(GRADE_SRC).new/rtl.sha256; \
	else echo "grade-sources: the RTL changed"; fi
	@rm -f $(GRADE_DIR)/rtl.sha256.old
	@mv $(GRADE_SRC).new $(GRADE_SRC)
	@echo "grade-sources: $(GRADE_SRC) holds release 2.0's sources with $(words $(GRADE_PATCHES)) more patches"

$(GRADE_SRC)/rtl.sha256: $(GRADE_SRC)/inputs.sha256

# benches of release 3.0: every run of the locked benches of release 2.0 at
# the grade's clock, on this build's sources
GRADE_LANE_DESIGN := designs/rast_lane_1500.json
GRADE_TOP_DESIGN := design_1500.json
GRADE_BENCH_DIR := $(GRADE_DIR)/bench
GRADE_RTL_FROM := $(if $(filter build/grade,$(GRADE_DIR)),,--rtl-from build/grade/src/rtl/=$(GRADE_SRC)/rtl/)

.PHONY: grade-bench grade-bench-lane grade-bench-top
grade-bench: grade-bench-lane grade-bench-top
grade-bench-lane: $(GRADE_SRC)/inputs.sha256
	$(ECO_BENCH) --design $(GRADE_LANE_DESIGN) $(GRADE_RTL_FROM) --work $(GRADE_BENCH_DIR)/rast_lane
grade-bench-top: $(GRADE_SRC)/inputs.sha256
	$(ECO_BENCH) --design $(GRADE_TOP_DESIGN) $(GRADE_RTL_FROM) --work $(GRADE_BENCH_DIR)/rast_top

# synthesis of both levels at the grade's clock, with the frozen scripts
GRADE_LANE_SYNTH_SDC ?= constraints/rast_lane_1500_func.sdc
GRADE_TOP_SYNTH_SDC ?= constraints/rast_top_1500_func.sdc
grade-synth: $(GRADE_DIR)/synth/rast_lane.v $(GRADE_DIR)/synth/rast_top.v

$(GRADE_DIR)/synth/rast_lane.v: RTL_FILES = $(grade_rtl)
$(GRADE_DIR)/synth/rast_lane.v: $(GRADE_SRC)/rtl.sha256 $(GRADE_LANE_SYNTH_SDC) tools/synth_lane.tcl $(SYNTH_SCRIPTS)
	$(call synthesize,synth_lane.tcl,$@,$(GRADE_DIR)/synth/rast_lane,$(GRADE_LANE_SYNTH_SDC))

$(GRADE_DIR)/synth/rast_top.v: RTL_FILES = $(grade_rtl)
$(GRADE_DIR)/synth/rast_top.v: $(GRADE_SRC)/rtl.sha256 $(GRADE_TOP_SYNTH_SDC) tools/synth_top.tcl $(SYNTH_SCRIPTS)
	$(call synthesize,synth_top.tcl,$@,$(GRADE_DIR)/synth/rast_top,$(GRADE_TOP_SYNTH_SDC))

# lane layout
# Release 1.0's lane scripts with the grade's constraints, in a work folder
# of its own for each revision.
GRADE_LANE_WORK := $(CURDIR)/$(GRADE_DIR)/rast_lane-$(REVISION)
GRADE_LANE_RESULTS := $(GRADE_LANE_WORK)/results/asap7/rast_lane/base
GRADE_LANE_REPORTS := $(GRADE_LANE_WORK)/reports/asap7/rast_lane/base
GRADE_LANE_LOGS := $(GRADE_LANE_WORK)/logs/asap7/rast_lane/base
GRADE_LANE_CONFIG := $(CURDIR)/flow/grade/lane_config_$(REVISION).mk
GRADE_SPARE_PLAN := flow/grade/spare_plan.json
GRADE_LANE_SPARE_LIST := $(GRADE_LANE_WORK)/spare_list.json
GRADE_LANE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(GRADE_LANE_CONFIG) WORK_HOME=$(GRADE_LANE_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(GRADE_THREADS) \
	SPARE_LIST=$(GRADE_LANE_SPARE_LIST) \
	-o $(GRADE_LANE_RESULTS)/1_2_yosys.v -o $(GRADE_LANE_RESULTS)/1_2_yosys.sdc

GRADE_LANE_COMMON := $(LANE_COMMON) flow/grade/lane_config.mk $(GRADE_LANE_CONFIG) constraints/rast_lane_1500_flow.sdc \
	$(wildcard flow/grade/lane_*.tcl)
GRADE_LANE_SCAN_NETLIST := $(CURDIR)/$(GRADE_DIR)/rast_lane-a/results/asap7/rast_lane/base/rast_lane_scan.v
GRADE_LANE_SOURCE := $(if $(filter b,$(REVISION)),$(GRADE_LANE_SCAN_NETLIST),$(GRADE_DIR)/synth/rast_lane.v)

$(GRADE_LANE_RESULTS)/1_2_yosys.v: $(GRADE_LANE_SOURCE) constraints/rast_lane_1500_func.sdc
	mkdir -p $(@D)
	cp $(GRADE_LANE_SOURCE) $@
	cp constraints/rast_lane_1500_func.sdc $(GRADE_LANE_RESULTS)/1_2_yosys.sdc
	rm -f $(GRADE_LANE_RESULTS)/1_synth.odb

ifeq ($(REVISION),b)
$(GRADE_LANE_SCAN_NETLIST):
	@echo "grade-lane: revision B starts from revision A's scan-inserted netlist, and $@ is missing"
	@exit 1
endif

$(eval $(call stage_guard,$(GRADE_LANE_RESULTS)/2_1_floorplan.odb,$(GRADE_LANE_COMMON) $(LANE_FLOORPLAN_SCRIPTS)))
$(eval $(call stage_guard,$(GRADE_LANE_RESULTS)/2_2_floorplan_macro.odb,$(GRADE_LANE_COMMON) $(LANE_MACRO_SCRIPTS)))
$(eval $(call stage_guard,$(GRADE_LANE_RESULTS)/2_3_floorplan_tapcell.odb,$(GRADE_LANE_COMMON) $(LANE_TAP_SCRIPTS)))
$(eval $(call stage_guard,$(GRADE_LANE_RESULTS)/2_4_floorplan_pdn.odb,$(GRADE_LANE_COMMON) $(LANE_PDN_SCRIPTS)))
$(eval $(call stage_guard,$(GRADE_LANE_RESULTS)/3_1_place_gp_skip_io.odb,$(GRADE_LANE_COMMON) $(LANE_PLACE_SCRIPTS) \
	$(GRADE_LANE_SPARE_LIST) flow/respin/spares.tcl))

.PHONY: grade-lane-floorplan grade-lane-place grade-lane-report

grade-lane-floorplan: $(GRADE_LANE_RESULTS)/1_2_yosys.v $(addprefix $(GRADE_LANE_RESULTS)/,2_1_floorplan.odb \
		2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb)
	$(GRADE_LANE_FLOW) floorplan
	$(GRADE_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/floorplan_def.tcl RUN_LOG_NAME_STEM=floorplan_def

# the lane's spare list and its group sites, from the floorplan's rows
$(GRADE_LANE_SPARE_LIST): $(GRADE_LANE_RESULTS)/2_floorplan.def $(GRADE_SPARE_PLAN) scripts/spare_sites.py \
		scripts/spare_plan.py
	python3 scripts/spare_sites.py --plan $(GRADE_SPARE_PLAN) --level rast_lane \
	  --def $(GRADE_LANE_RESULTS)/2_floorplan.def --out $@

grade-lane-place: grade-lane-floorplan
	$(MAKE) --no-print-directory $(GRADE_LANE_SPARE_LIST) $(GRADE_LANE_RESULTS)/3_1_place_gp_skip_io.odb
	$(GRADE_LANE_FLOW) place
	$(MAKE) --no-print-directory grade-lane-report

grade-lane-report:
	$(GRADE_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/report_place.tcl RUN_LOG_NAME_STEM=3_report

# top layout
# Release 2.0's top scripts with the grade's constraints. The lanes are the
# grade's own; GRADE_LANE_VIEWS names another lane's folder (final.gds and
# views/) for a trial.
GRADE_TOP_WORK := $(CURDIR)/$(GRADE_DIR)/rast_top-$(REVISION)
GRADE_TOP_RESULTS := $(GRADE_TOP_WORK)/results/asap7/rast_top/base
GRADE_TOP_REPORTS := $(GRADE_TOP_WORK)/reports/asap7/rast_top/base
GRADE_TOP_LOGS := $(GRADE_TOP_WORK)/logs/asap7/rast_top/base
GRADE_TOP_CONFIG := $(CURDIR)/flow/grade/top_config_$(REVISION).mk
GRADE_LANE_VIEWS ?= $(GRADE_LANE_WORK)
GRADE_LANE_LEF := $(GRADE_TOP_WORK)/rast_lane.lef
GRADE_SPARE_LIST := $(GRADE_TOP_WORK)/spare_list.json
GRADE_TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(GRADE_TOP_CONFIG) WORK_HOME=$(GRADE_TOP_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(GRADE_THREADS) RAST_LANE_LEF=$(GRADE_LANE_LEF) \
	RAST_LANE_LIB=$(GRADE_LANE_VIEWS)/views/rast_lane_SS.lib RAST_LANE_GDS=$(GRADE_LANE_VIEWS)/final.gds \
	SPARE_LIST=$(GRADE_SPARE_LIST) \
	-o $(GRADE_TOP_RESULTS)/1_2_yosys.v -o $(GRADE_TOP_RESULTS)/1_2_yosys.sdc

GRADE_TOP_COMMON := $(RESPIN_TOP_COMMON) flow/grade/top_config.mk $(GRADE_TOP_CONFIG) \
	constraints/rast_top_1500_func.sdc $(wildcard flow/grade/top_*.tcl) tools/estimate_rules.tcl
GRADE_TOP_SCAN_NETLIST := $(CURDIR)/$(GRADE_DIR)/rast_top-a/results/asap7/rast_top/base/rast_top_scan.v
GRADE_TOP_SOURCE := $(if $(filter b,$(REVISION)),$(GRADE_TOP_SCAN_NETLIST),$(GRADE_DIR)/synth/rast_top.v)

$(GRADE_TOP_RESULTS)/1_2_yosys.v: $(GRADE_TOP_SOURCE) constraints/rast_top_1500_func.sdc
	mkdir -p $(@D)
	cp $(GRADE_TOP_SOURCE) $@
	cp constraints/rast_top_1500_func.sdc $(GRADE_TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(GRADE_TOP_RESULTS)/1_synth.odb

ifeq ($(REVISION),b)
$(GRADE_TOP_SCAN_NETLIST):
	@echo "grade-top: revision B starts from revision A's scan-inserted netlist, and $@ is missing"
	@exit 1
endif

# the lane abstract with its notch open
$(GRADE_LANE_LEF): $(GRADE_LANE_VIEWS)/views/rast_lane.lef flow/rast_top/open_notch.py
	mkdir -p $(@D)
	python3 flow/rast_top/open_notch.py $< $@

# release 2.0's stage scripts, with the grade's lane abstract and spare list
GRADE_FLOORPLAN_SCRIPTS := $(filter-out $(RESPIN_LANE_LEF),$(RESPIN_FLOORPLAN_SCRIPTS)) $(GRADE_LANE_LEF)
GRADE_PLACE_SCRIPTS := $(filter-out $(RESPIN_SPARE_LIST),$(RESPIN_PLACE_SCRIPTS)) $(GRADE_SPARE_LIST)
$(eval $(call stage_guard,$(GRADE_TOP_RESULTS)/2_1_floorplan.odb,$(GRADE_TOP_COMMON) $(GRADE_FLOORPLAN_SCRIPTS)))
$(eval $(call stage_guard,$(GRADE_TOP_RESULTS)/3_1_place_gp_skip_io.odb,$(GRADE_TOP_COMMON) $(GRADE_PLACE_SCRIPTS)))

.PHONY: grade-top-floorplan grade-top-place

grade-top-floorplan: $(GRADE_TOP_RESULTS)/1_2_yosys.v $(GRADE_LANE_LEF) $(GRADE_TOP_RESULTS)/2_1_floorplan.odb
	$(GRADE_TOP_FLOW) floorplan
	$(GRADE_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/floorplan_def.tcl RUN_LOG_NAME_STEM=floorplan_def

$(GRADE_SPARE_LIST): $(GRADE_TOP_RESULTS)/2_floorplan.def $(GRADE_SPARE_PLAN) scripts/spare_sites.py \
	scripts/spare_plan.py
	python3 scripts/spare_sites.py --plan $(GRADE_SPARE_PLAN) --level rast_top \
	  --def $(GRADE_TOP_RESULTS)/2_floorplan.def --out $@

grade-top-place: grade-top-floorplan
	$(MAKE) --no-print-directory $(GRADE_SPARE_LIST) $(GRADE_TOP_RESULTS)/3_1_place_gp_skip_io.odb
	$(GRADE_TOP_FLOW) place place_repair_timing
	$(GRADE_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_place.tcl RUN_LOG_NAME_STEM=report_place

# the lane's clock tree, routing, final stages and views, each from the
# database that the stage before it saved
.PHONY: grade-lane-cts grade-lane-grt grade-lane-route grade-lane-final grade-lane-views grade-lane

grade-lane-cts: | $(GRADE_LANE_RESULTS)/3_place.odb
	$(GRADE_LANE_FLOW) do-cts

grade-lane-grt: | $(GRADE_LANE_RESULTS)/4_cts.odb
	$(GRADE_LANE_FLOW) do-5_1_grt

grade-lane-route: | $(GRADE_LANE_RESULTS)/5_1_grt.odb
	$(GRADE_LANE_FLOW) do-5_2_route
	@if grep -q "violation type" $(GRADE_LANE_REPORTS)/5_route_drc.rpt; then \
	  echo "grade-lane: the router left $$(grep -c 'violation type' $(GRADE_LANE_REPORTS)/5_route_drc.rpt) violations"; \
	  exit 1; \
	fi
	$(GRADE_LANE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

grade-lane-final: | $(GRADE_LANE_RESULTS)/5_route.odb
	$(GRADE_LANE_FLOW) do-finish
	$(GRADE_LANE_FLOW) do-gds
	$(GRADE_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/report_final.tcl RUN_LOG_NAME_STEM=6_report_lane

$(GRADE_LANE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory grade-lane-place
$(GRADE_LANE_RESULTS)/4_cts.odb: $(GRADE_LANE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory grade-lane-cts
$(GRADE_LANE_RESULTS)/5_1_grt.odb: $(GRADE_LANE_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory grade-lane-grt
$(GRADE_LANE_RESULTS)/5_route.odb: $(GRADE_LANE_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory grade-lane-route
$(GRADE_LANE_RESULTS)/6_final.odb: $(GRADE_LANE_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory grade-lane-final

# the top's clock tree, first global route (judged here: its congestion by
# round, and the slack at both corners), routing and final stages
GRADE_CTS_SCRIPTS := $(RESPIN_CTS_SCRIPTS) $(GRADE_TOP_COMMON)
GRADE_GRT_SCRIPTS := $(RESPIN_GRT_SCRIPTS) $(GRADE_TOP_COMMON)
$(eval $(call stage_guard,$(GRADE_TOP_RESULTS)/4_1_cts.odb,$(GRADE_CTS_SCRIPTS)))
$(eval $(call stage_guard,$(GRADE_TOP_RESULTS)/5_1_grt.odb,$(GRADE_GRT_SCRIPTS)))

.PHONY: grade-top-cts grade-top-grt grade-top-route grade-top-final

grade-top-cts: grade-top-place $(GRADE_TOP_RESULTS)/4_1_cts.odb
	$(GRADE_TOP_FLOW) cts

grade-top-grt: grade-top-cts $(GRADE_TOP_RESULTS)/5_1_grt.odb
	$(GRADE_TOP_FLOW) do-5_1_grt

grade-top-route: grade-top-grt
	$(GRADE_TOP_FLOW) do-5_2_route
	@if grep -q "violation type" $(GRADE_TOP_REPORTS)/5_route_drc.rpt 2>/dev/null; then \
	  echo "grade-top: the router left $$(grep -c 'violation type' $(GRADE_TOP_REPORTS)/5_route_drc.rpt) violations"; \
	  exit 1; \
	fi
	$(GRADE_TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

grade-top-final: grade-top-route
	$(GRADE_TOP_FLOW) do-finish
	$(GRADE_TOP_FLOW) do-gds
	python3 flow/rast_top/gds_check.py $(GRADE_TOP_RESULTS)/6_final.gds $(GRADE_LANE_VIEWS)/final.gds
	$(GRADE_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_final.tcl RUN_LOG_NAME_STEM=6_report_top
	cp $(GRADE_TOP_RESULTS)/6_final.def $(GRADE_TOP_WORK)/final.def
	cp $(GRADE_TOP_RESULTS)/6_final.gds $(GRADE_TOP_WORK)/final.gds
	@echo "grade-top: routed top of release 3.0, revision $(REVISION), in $(GRADE_TOP_WORK)"

# Write each corner's timing view in a session of its own, because a view
# written with several corners loaded takes the slow clock-to-output.
GRADE_LANE_VIEW_RUN = $(GRADE_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/views.tcl
grade-lane-views: | $(GRADE_LANE_RESULTS)/6_final.odb
	$(GRADE_LANE_VIEW_RUN) VIEW_CORNER=SS RUN_LOG_NAME_STEM=6_views_SS
	$(GRADE_LANE_VIEW_RUN) VIEW_CORNER=TT RUN_LOG_NAME_STEM=6_views_TT
	$(GRADE_LANE_VIEW_RUN) VIEW_CORNER=FF RUN_LOG_NAME_STEM=6_views_FF

$(GRADE_LANE_RESULTS)/views/rast_lane_SS.lib: $(GRADE_LANE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory grade-lane-views

# Copy the routed lane to where sign-off and the top read it.
GRADE_LANE_VIEW_FILES := $(addprefix $(GRADE_LANE_RESULTS)/views/,rast_lane.lef rast_lane_SS.lib rast_lane_TT.lib \
	rast_lane_FF.lib)
grade-lane: $(GRADE_LANE_WORK)/final.def
$(GRADE_LANE_WORK)/final.def: $(GRADE_LANE_RESULTS)/views/rast_lane_SS.lib
	mkdir -p $(GRADE_LANE_WORK)/views
	cp $(GRADE_LANE_RESULTS)/6_final.gds $(GRADE_LANE_WORK)/final.gds
	cp $(GRADE_LANE_VIEW_FILES) $(GRADE_LANE_WORK)/views/
	cp $(GRADE_LANE_RESULTS)/6_final.def $@
	@echo "grade-lane: routed lane of release 3.0, revision $(REVISION), in $(GRADE_LANE_WORK)"
