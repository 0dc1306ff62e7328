# Render lane clock tree, routing and hand-off

.PHONY: lane-cts lane-grt lane-route lane-final lane-views lane-handoff lane-final-image

LANE_REPORTS := $(LANE_WORK)/reports/asap7/rast_lane/base

# Each target runs its stage again from the database that the stage before
# it saved, and builds that database first where it is missing or stale.
lane-cts: | $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) do-cts

lane-grt: | $(LANE_RESULTS)/4_cts.odb
	$(LANE_FLOW) do-5_1_grt

# Stop before fill when the router leaves violations.
lane-route: | $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_FLOW) do-5_2_route
	@if grep -q "violation type" $(LANE_REPORTS)/5_route_drc.rpt; then \
	  echo "route: the router left $$(grep -c 'violation type' $(LANE_REPORTS)/5_route_drc.rpt) violations, see $(LANE_REPORTS)/5_route_drc.rpt"; \
	  exit 1; \
	fi
	$(LANE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

lane-final: | $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) do-finish
	$(LANE_FLOW) do-gds
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/report_final.tcl RUN_LOG_NAME_STEM=6_report_lane

# Write each corner's timing view in a session of its own, because a view
# written with several corners loaded takes the slow clock-to-output.
LANE_VIEW_RUN = $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/views.tcl
lane-views: | $(LANE_RESULTS)/6_final.odb
	$(LANE_VIEW_RUN) VIEW_CORNER=SS RUN_LOG_NAME_STEM=6_views_SS
	$(LANE_VIEW_RUN) VIEW_CORNER=TT RUN_LOG_NAME_STEM=6_views_TT
	$(LANE_VIEW_RUN) VIEW_CORNER=FF RUN_LOG_NAME_STEM=6_views_FF

# Build a missing database, or one older than the database before it.
$(LANE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory lane-place
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory lane-cts
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory lane-grt
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory lane-route
$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory lane-final
$(LANE_RESULTS)/views/rast_lane_SS.lib: $(LANE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory lane-views

# Copy the routed lane to where sign-off and the top read it.
LANE_VIEWS := $(addprefix $(LANE_RESULTS)/views/,rast_lane.lef rast_lane_SS.lib rast_lane_TT.lib rast_lane_FF.lib)
lane-handoff: | $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/views/rast_lane_SS.lib
	mkdir -p $(LANE_WORK)/views
	cp $(LANE_RESULTS)/6_final.def $(LANE_WORK)/final.def
	cp $(LANE_RESULTS)/6_final.gds $(LANE_WORK)/final.gds
	cp $(LANE_VIEWS) $(LANE_WORK)/views/
	@echo "handoff: routed lane, revision $(REVISION), in $(LANE_WORK)"

lane-final-image: | $(LANE_RESULTS)/6_final.odb
	IMAGE_LEFS='$(LANE_LEFS)' IMAGE_DEF=$(LANE_RESULTS)/6_final.def \
	IMAGE_PNG=$(LANE_WORK)/rast_lane_$(REVISION)_routed.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/rast_lane/image.tcl
