# Release 2.1 lane layout
#
# Lanes are laid out anew from release 2.1's RTL in its own outline
# (flow/repair/floorplan_sizes.mk), against release 1.0's constraints.

REPAIR_THREADS ?= $(FLOW_THREADS)

# lane layout
# Release 1.0's lane scripts with the 1.5 GHz grade's placement of spares and
# clock tree, in release 2.1's outline, in a work folder of its own for each
# revision.
REPAIR_LANE_WORK := $(CURDIR)/$(REPAIR_DIR)/rast_lane-$(REVISION)
REPAIR_LANE_RESULTS := $(REPAIR_LANE_WORK)/results/asap7/rast_lane/base
REPAIR_LANE_REPORTS := $(REPAIR_LANE_WORK)/reports/asap7/rast_lane/base
REPAIR_LANE_LOGS := $(REPAIR_LANE_WORK)/logs/asap7/rast_lane/base
REPAIR_LANE_CONFIG := $(CURDIR)/flow/repair/lane_config_$(REVISION).mk
REPAIR_SPARE_PLAN := flow/grade/spare_plan.json
REPAIR_LANE_SPARE_LIST := $(REPAIR_LANE_WORK)/spare_list.json
REPAIR_LANE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(REPAIR_LANE_CONFIG) WORK_HOME=$(REPAIR_LANE_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(REPAIR_THREADS) \
	SPARE_LIST=$(REPAIR_LANE_SPARE_LIST) \
	-o $(REPAIR_LANE_RESULTS)/1_2_yosys.v -o $(REPAIR_LANE_RESULTS)/1_2_yosys.sdc

REPAIR_LANE_COMMON := $(LANE_COMMON) flow/repair/lane_config.mk $(REPAIR_LANE_CONFIG) constraints/rast_lane_flow.sdc \
	flow/grade/lane_first_place.tcl flow/grade/lane_cts_repair.tcl flow/repair/floorplan_sizes.mk \
	flow/repair/lane_macros.tcl flow/repair/lane_floorplan.tcl flow/repair/lane_final_prepare.tcl \
	flow/repair/vt_boost.tcl $(if $(filter b,$(REVISION)),flow/repair/lane_flat_lift_b.txt)
REPAIR_LANE_SCAN_NETLIST := $(CURDIR)/$(REPAIR_DIR)/rast_lane-a/results/asap7/rast_lane/base/rast_lane_scan.v
REPAIR_LANE_SOURCE := $(if $(filter b,$(REVISION)),$(REPAIR_LANE_SCAN_NETLIST),$(REPAIR_DIR)/synth/rast_lane.v)

$(REPAIR_LANE_RESULTS)/1_2_yosys.v: $(REPAIR_LANE_SOURCE) constraints/rast_lane_func.sdc
	mkdir -p $(@D)
	cp $(REPAIR_LANE_SOURCE) $@
	cp constraints/rast_lane_func.sdc $(REPAIR_LANE_RESULTS)/1_2_yosys.sdc
	rm -f $(REPAIR_LANE_RESULTS)/1_synth.odb

ifeq ($(REVISION),b)
$(REPAIR_LANE_SCAN_NETLIST):
	@echo "repair-lane: revision B starts from revision A's scan-inserted netlist, and $@ is missing"
	@exit 1
endif

$(eval $(call stage_guard,$(REPAIR_LANE_RESULTS)/2_1_floorplan.odb,$(REPAIR_LANE_COMMON) $(LANE_FLOORPLAN_SCRIPTS)))
$(eval $(call stage_guard,$(REPAIR_LANE_RESULTS)/2_2_floorplan_macro.odb,$(REPAIR_LANE_COMMON) $(LANE_MACRO_SCRIPTS)))
$(eval $(call stage_guard,$(REPAIR_LANE_RESULTS)/2_3_floorplan_tapcell.odb,$(REPAIR_LANE_COMMON) $(LANE_TAP_SCRIPTS)))
$(eval $(call stage_guard,$(REPAIR_LANE_RESULTS)/2_4_floorplan_pdn.odb,$(REPAIR_LANE_COMMON) $(LANE_PDN_SCRIPTS)))
$(eval $(call stage_guard,$(REPAIR_LANE_RESULTS)/3_1_place_gp_skip_io.odb,$(REPAIR_LANE_COMMON) $(LANE_PLACE_SCRIPTS) \
	$(REPAIR_LANE_SPARE_LIST) flow/respin/spares.tcl))

.PHONY: repair-lane-floorplan repair-lane-place repair-lane-report

repair-lane-floorplan: $(REPAIR_LANE_RESULTS)/1_2_yosys.v $(addprefix $(REPAIR_LANE_RESULTS)/,2_1_floorplan.odb \
		2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb)
	$(REPAIR_LANE_FLOW) floorplan
	$(REPAIR_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/floorplan_def.tcl RUN_LOG_NAME_STEM=floorplan_def

# the lane's spare list and its group sites, from the floorplan's rows
$(REPAIR_LANE_SPARE_LIST): $(REPAIR_LANE_RESULTS)/2_floorplan.def $(REPAIR_SPARE_PLAN) scripts/spare_sites.py \
		scripts/spare_plan.py
	python3 scripts/spare_sites.py --plan $(REPAIR_SPARE_PLAN) --level rast_lane \
	  --def $(REPAIR_LANE_RESULTS)/2_floorplan.def --out $@

repair-lane-place: repair-lane-floorplan
	$(MAKE) --no-print-directory $(REPAIR_LANE_SPARE_LIST) $(REPAIR_LANE_RESULTS)/3_1_place_gp_skip_io.odb
	$(REPAIR_LANE_FLOW) place
	$(MAKE) --no-print-directory repair-lane-report

repair-lane-report:
	$(REPAIR_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/report_place.tcl RUN_LOG_NAME_STEM=3_report

# the lane's clock tree, routing, final stages and views, each from the
# database that the stage before it saved
.PHONY: repair-lane-cts repair-lane-grt repair-lane-route repair-lane-final repair-lane-views repair-lane

repair-lane-cts: | $(REPAIR_LANE_RESULTS)/3_place.odb
	$(REPAIR_LANE_FLOW) do-cts

repair-lane-grt: | $(REPAIR_LANE_RESULTS)/4_cts.odb
	$(REPAIR_LANE_FLOW) do-5_1_grt

repair-lane-route: | $(REPAIR_LANE_RESULTS)/5_1_grt.odb
	$(REPAIR_LANE_FLOW) do-5_2_route
	@if grep -q "violation type" $(REPAIR_LANE_REPORTS)/5_route_drc.rpt; then \
	  echo "repair-lane: the router left $$(grep -c 'violation type' $(REPAIR_LANE_REPORTS)/5_route_drc.rpt) violations"; \
	  exit 1; \
	fi
	$(REPAIR_LANE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

repair-lane-final: | $(REPAIR_LANE_RESULTS)/5_route.odb
	$(REPAIR_LANE_FLOW) do-finish
	$(REPAIR_LANE_FLOW) do-gds
	$(REPAIR_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/report_final.tcl RUN_LOG_NAME_STEM=6_report_lane

$(REPAIR_LANE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory repair-lane-place
$(REPAIR_LANE_RESULTS)/4_cts.odb: $(REPAIR_LANE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory repair-lane-cts
$(REPAIR_LANE_RESULTS)/5_1_grt.odb: $(REPAIR_LANE_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory repair-lane-grt
$(REPAIR_LANE_RESULTS)/5_route.odb: $(REPAIR_LANE_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory repair-lane-route
$(REPAIR_LANE_RESULTS)/6_final.odb: $(REPAIR_LANE_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory repair-lane-final

# Write each corner's timing view in a session of its own, because a view
# written with several corners loaded takes the slow clock-to-output.
REPAIR_LANE_VIEW_RUN = $(REPAIR_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/views.tcl
repair-lane-views: | $(REPAIR_LANE_RESULTS)/6_final.odb
	$(REPAIR_LANE_VIEW_RUN) VIEW_CORNER=SS RUN_LOG_NAME_STEM=6_views_SS
	$(REPAIR_LANE_VIEW_RUN) VIEW_CORNER=TT RUN_LOG_NAME_STEM=6_views_TT
	$(REPAIR_LANE_VIEW_RUN) VIEW_CORNER=FF RUN_LOG_NAME_STEM=6_views_FF

$(REPAIR_LANE_RESULTS)/views/rast_lane_SS.lib: $(REPAIR_LANE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory repair-lane-views

# Copy the routed lane to where sign-off and the top read it.
REPAIR_LANE_VIEW_FILES := $(addprefix $(REPAIR_LANE_RESULTS)/views/,rast_lane.lef rast_lane_SS.lib rast_lane_TT.lib \
	rast_lane_FF.lib)
repair-lane: $(REPAIR_LANE_WORK)/final.def
$(REPAIR_LANE_WORK)/final.def: $(REPAIR_LANE_RESULTS)/views/rast_lane_SS.lib
	mkdir -p $(REPAIR_LANE_WORK)/views
	cp $(REPAIR_LANE_RESULTS)/6_final.gds $(REPAIR_LANE_WORK)/final.gds
	cp $(REPAIR_LANE_VIEW_FILES) $(REPAIR_LANE_WORK)/views/
	cp $(REPAIR_LANE_RESULTS)/6_final.def $@
	@echo "repair-lane: routed lane of release 2.1, revision $(REVISION), in $(REPAIR_LANE_WORK)"


# floorplan check of a laid-out lane, placed and routed, against the derived
# outline
REPAIR_LANE_CHECK_SETTINGS = flow/floorplan_sizes.mk flow/rast_lane/config.mk flow/rast_lane/config_$(REVISION).mk \
	flow/repair/lane_config.mk flow/repair/floorplan_sizes.mk

.PHONY: repair-check-floorplan-lane
repair-check-floorplan-lane:
	@failed=0; \
	for stage in placed routed; do \
	  if [ $$stage = placed ]; then def=$(REPAIR_LANE_RESULTS)/3_place.def; routed=; \
	  else def=$(REPAIR_LANE_WORK)/final.def; routed=--routed; fi; \
	  test -f $$def || { echo "repair-check-floorplan-lane: $$def is missing"; failed=1; continue; }; \
	  python3 scripts/check_floorplan.py --level lane --revision $(REVISION) $$routed --def $$def --lef $(LANE_LEFS) \
	    --settings $(REPAIR_LANE_CHECK_SETTINGS) || failed=1; \
	done; \
	exit $$failed
