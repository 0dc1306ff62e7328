# Release 2.1 top layout
#
# The top is laid out anew from release 2.1's RTL in release 2.1's outline
# (flow/repair/floorplan_sizes.mk) with release 2.0's top scripts, on the
# lanes of release 2.1: their abstract with the notch open, their timing views
# and their GDS.

# A suffix of the work folder, and the lane folder, for trial layouts beside
# the release one
REPAIR_TOP_TRIAL ?=
REPAIR_TOP_LANE_WORK ?= $(CURDIR)/$(REPAIR_DIR)/rast_lane-$(REVISION)
REPAIR_TOP_WORK := $(CURDIR)/$(REPAIR_DIR)/rast_top-$(REVISION)$(REPAIR_TOP_TRIAL)
REPAIR_TOP_RESULTS := $(REPAIR_TOP_WORK)/results/asap7/rast_top/base
REPAIR_TOP_REPORTS := $(REPAIR_TOP_WORK)/reports/asap7/rast_top/base
REPAIR_TOP_CONFIG := $(CURDIR)/flow/repair/top_config_$(REVISION).mk
REPAIR_TOP_LANE_LEF := $(REPAIR_TOP_WORK)/rast_lane.lef
REPAIR_TOP_SPARE_LIST := $(REPAIR_TOP_WORK)/spare_list.json
REPAIR_TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(REPAIR_TOP_CONFIG) WORK_HOME=$(REPAIR_TOP_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(REPAIR_THREADS) RAST_LANE_LEF=$(REPAIR_TOP_LANE_LEF) \
	RAST_LANE_LIB=$(REPAIR_TOP_LANE_WORK)/views/rast_lane_SS.lib RAST_LANE_GDS=$(REPAIR_TOP_LANE_WORK)/final.gds \
	SPARE_LIST=$(REPAIR_TOP_SPARE_LIST) \
	-o $(REPAIR_TOP_RESULTS)/1_2_yosys.v -o $(REPAIR_TOP_RESULTS)/1_2_yosys.sdc

REPAIR_TOP_COMMON := $(RESPIN_TOP_COMMON) flow/repair/top_config.mk $(REPAIR_TOP_CONFIG) \
	flow/repair/floorplan_sizes.mk flow/repair/top_pdn.tcl
$(eval $(call stage_guard,$(REPAIR_TOP_RESULTS)/2_1_floorplan.odb,$(REPAIR_TOP_COMMON) \
	$(filter-out $(RESPIN_LANE_LEF),$(RESPIN_FLOORPLAN_SCRIPTS)) $(REPAIR_TOP_LANE_LEF)))
$(eval $(call stage_guard,$(REPAIR_TOP_RESULTS)/3_1_place_gp_skip_io.odb,$(REPAIR_TOP_COMMON) \
	$(filter-out $(RESPIN_SPARE_LIST),$(RESPIN_PLACE_SCRIPTS)) $(REPAIR_TOP_SPARE_LIST)))
$(eval $(call stage_guard,$(REPAIR_TOP_RESULTS)/4_1_cts.odb,$(REPAIR_TOP_COMMON) $(RESPIN_CTS_SCRIPTS)))

.PHONY: repair-top repair-top-floorplan repair-top-place repair-top-cts repair-top-grt repair-top-route \
	repair-top-final

# Hand the netlist to the flow. Revision A takes the synthesized 2.1 top and
# inserts scan; revision B takes the netlist that A wrote after its stitch.
REPAIR_TOP_SCAN_NETLIST := $(CURDIR)/$(REPAIR_DIR)/rast_top-a/results/asap7/rast_top/base/rast_top_scan.v
REPAIR_TOP_SOURCE := $(if $(filter b,$(REVISION)),$(REPAIR_TOP_SCAN_NETLIST),$(REPAIR_DIR)/synth/rast_top.v)

$(REPAIR_TOP_RESULTS)/1_2_yosys.v: $(REPAIR_TOP_SOURCE) constraints/rast_top_func.sdc
	mkdir -p $(@D)
	cp $(REPAIR_TOP_SOURCE) $@
	cp constraints/rast_top_func.sdc $(REPAIR_TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(REPAIR_TOP_RESULTS)/1_synth.odb

ifeq ($(REVISION),b)
$(REPAIR_TOP_SCAN_NETLIST):
	@echo "repair-top: revision B starts from revision A's scan-inserted netlist, and $@ is missing"
	@exit 1
endif

# the lane abstract of release 2.1 with its notch, which release 2.1 keeps
# at release 1.0's size, open
$(REPAIR_TOP_LANE_LEF): $(REPAIR_TOP_LANE_WORK)/views/rast_lane.lef flow/rast_top/open_notch.py
	mkdir -p $(@D)
	python3 flow/rast_top/open_notch.py $< $@

repair-top-floorplan: $(REPAIR_TOP_RESULTS)/1_2_yosys.v $(REPAIR_TOP_LANE_LEF) $(REPAIR_TOP_RESULTS)/2_1_floorplan.odb
	$(REPAIR_TOP_FLOW) floorplan
	$(REPAIR_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/floorplan_def.tcl RUN_LOG_NAME_STEM=floorplan_def

# the spare list and its group sites, from the floorplan's rows
$(REPAIR_TOP_SPARE_LIST): $(REPAIR_TOP_RESULTS)/2_floorplan.def $(RESPIN_SPARE_PLAN) scripts/spare_sites.py \
	scripts/spare_plan.py
	python3 scripts/spare_sites.py --plan $(RESPIN_SPARE_PLAN) --level rast_top \
	  --def $(REPAIR_TOP_RESULTS)/2_floorplan.def --out $@

repair-top-place: repair-top-floorplan
	$(MAKE) --no-print-directory $(REPAIR_TOP_SPARE_LIST) $(REPAIR_TOP_RESULTS)/3_1_place_gp_skip_io.odb
	$(REPAIR_TOP_FLOW) place place_repair_timing
	$(REPAIR_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_place.tcl RUN_LOG_NAME_STEM=report_place

# the top's clock tree, routing and final stages, each from the database
# that the stage before it saved
repair-top-cts: | $(REPAIR_TOP_RESULTS)/3_place.odb
	$(REPAIR_TOP_FLOW) cts

# Judge the top here: the first global route's congestion by round, and
# the slack at both corners.
repair-top-grt: | $(REPAIR_TOP_RESULTS)/4_cts.odb
	$(REPAIR_TOP_FLOW) do-5_1_grt

repair-top-route: | $(REPAIR_TOP_RESULTS)/5_1_grt.odb
	$(REPAIR_TOP_FLOW) do-5_2_route
	@if grep -q "violation type" $(REPAIR_TOP_REPORTS)/5_route_drc.rpt 2>/dev/null; then \
	  echo "repair-top: the router left $$(grep -c 'violation type' $(REPAIR_TOP_REPORTS)/5_route_drc.rpt) violations"; \
	  exit 1; \
	fi
	$(REPAIR_TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory repair-top-eco

# the ECO on the routed top, from the router's filled database
.PHONY: repair-top-eco
repair-top-eco:
	$(REPAIR_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/repair/top_route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	@if grep -q "violation type" $(REPAIR_TOP_REPORTS)/5_route_drc.rpt 2>/dev/null; then \
	  echo "repair-top: the router left $$(grep -c 'violation type' $(REPAIR_TOP_REPORTS)/5_route_drc.rpt) violations after the ECO"; \
	  exit 1; \
	fi

repair-top-final: | $(REPAIR_TOP_RESULTS)/5_route.odb
	$(REPAIR_TOP_FLOW) do-finish
	$(REPAIR_TOP_FLOW) do-gds
	python3 flow/rast_top/gds_check.py $(REPAIR_TOP_RESULTS)/6_final.gds $(REPAIR_TOP_LANE_WORK)/final.gds
	$(REPAIR_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_final.tcl RUN_LOG_NAME_STEM=6_report_top

# Each stage's database is made again when a script of that stage or of
# any stage before it changes.
REPAIR_TOP_PLACE_INPUTS := $(REPAIR_TOP_COMMON) $(filter-out $(RESPIN_LANE_LEF),$(RESPIN_FLOORPLAN_SCRIPTS)) \
	$(filter-out $(RESPIN_SPARE_LIST),$(RESPIN_PLACE_SCRIPTS)) $(REPAIR_TOP_RESULTS)/1_2_yosys.v $(REPAIR_TOP_LANE_LEF)
$(REPAIR_TOP_RESULTS)/3_place.odb: $(REPAIR_TOP_PLACE_INPUTS)
	$(MAKE) --no-print-directory repair-top-place
$(REPAIR_TOP_RESULTS)/4_cts.odb: $(REPAIR_TOP_RESULTS)/3_place.odb $(RESPIN_CTS_SCRIPTS)
	$(MAKE) --no-print-directory repair-top-cts
$(REPAIR_TOP_RESULTS)/5_1_grt.odb: $(REPAIR_TOP_RESULTS)/4_cts.odb $(RESPIN_GRT_SCRIPTS) flow/repair/top_grt_prepare.tcl
	$(MAKE) --no-print-directory repair-top-grt
$(REPAIR_TOP_RESULTS)/5_route.odb: $(REPAIR_TOP_RESULTS)/5_1_grt.odb flow/repair/top_route_eco.tcl flow/eco/eco_common.tcl
	$(MAKE) --no-print-directory repair-top-route
$(REPAIR_TOP_RESULTS)/6_final.odb: $(REPAIR_TOP_RESULTS)/5_route.odb flow/repair/top_final_prepare.tcl \
		flow/repair/vt_boost.tcl flow/common/vt_recover.tcl flow/rast_top/report_final.tcl
	$(MAKE) --no-print-directory repair-top-final

# Copy the routed top to where sign-off reads it.
repair-top: $(REPAIR_TOP_WORK)/final.def
$(REPAIR_TOP_WORK)/final.def: $(REPAIR_TOP_RESULTS)/6_final.odb
	cp $(REPAIR_TOP_RESULTS)/6_final.gds $(REPAIR_TOP_WORK)/final.gds
	cp $(REPAIR_TOP_RESULTS)/6_final.def $@
	@echo "repair-top: routed top of release 2.1, revision $(REVISION), in $(REPAIR_TOP_WORK)"

# small pictures of the routed lanes and tops of release 2.1 for the
# documents, written by this target
.PHONY: repair-images
repair-images:
	@mkdir -p $(REPAIR_DIR)/images
	for revision in a b; do \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(REPAIR_DIR)/rast_lane-$$revision/final.def IMAGE_LEFS='$(LANE_LEFS)' \
	  IMAGE_PNG=$(REPAIR_DIR)/images/rast_lane_$$revision.png openroad -exit -no_splash flow/rast_lane/image.tcl \
	  || exit 1; \
	  convert $(REPAIR_DIR)/images/rast_lane_$$revision.png -resize 480x -colors 24 -strip \
	    doc/images/rast_lane_$${revision}_2_1_routed.png || exit 1; \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(REPAIR_DIR)/rast_top-$$revision/final.def \
	  IMAGE_LEFS="$(TOP_CHECK_LEFS) $(REPAIR_DIR)/rast_top-$$revision/rast_lane.lef" \
	  TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef IMAGE_PNG=$(REPAIR_DIR)/images/rast_top_$$revision.png \
	  IMAGE_RESOLUTION=0.5 openroad -no_splash -exit flow/rast_top/image.tcl || exit 1; \
	  convert $(REPAIR_DIR)/images/rast_top_$$revision.png -resize 640x -colors 24 -strip \
	    doc/images/rast_top_$${revision}_2_1_routed.png || exit 1; \
	done
