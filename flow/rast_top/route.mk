# Top-level clock tree, routing and hand-off

TOP_REPORTS := $(TOP_WORK)/reports/asap7/rast_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/rast_top/base

# Read the routed lane's views once the lane has handed them off, and its
# placed abstract until then. Every stage of the top, placement included,
# takes the lane from here.
LANE_HANDOFF := $(CURDIR)/$(BUILD)/rast_lane-$(REVISION)
ifneq ($(wildcard $(LANE_HANDOFF)/views/rast_lane_FF.lib),)
RAST_LANE_LEF := $(LANE_HANDOFF)/views/rast_lane.lef
RAST_LANE_LIB := $(LANE_HANDOFF)/views/rast_lane_SS.lib
endif
RAST_LANE_GDS ?= $(LANE_HANDOFF)/final.gds

TOP_ROUTE_FLOW = $(TOP_FLOW) RAST_LANE_GDS=$(RAST_LANE_GDS)

.PHONY: top-cts top-grt top-route top-final top-final-image

# Each target runs its stage again from the database that the stage before
# it saved, and builds that database first where it is missing or stale.
top-cts: | $(TOP_RESULTS)/3_place.odb
	$(TOP_ROUTE_FLOW) do-cts

# Judge the top here, before detailed routing: the global router stops on
# overflow, and its log and grt_report show the slack at both corners.
top-grt: | $(TOP_RESULTS)/4_cts.odb
	$(TOP_ROUTE_FLOW) do-5_1_grt

# Stop before fill when the router leaves violations.
top-route: | $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ROUTE_FLOW) do-5_2_route
	@if grep -q "violation type" $(TOP_REPORTS)/5_route_drc.rpt 2>/dev/null; then \
	  echo "route: the router left $$(grep -c 'violation type' $(TOP_REPORTS)/5_route_drc.rpt) violations, see $(TOP_REPORTS)/5_route_drc.rpt"; \
	  exit 1; \
	fi
	$(TOP_ROUTE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# Write the final database, DEF and netlist, merge the lanes' GDS into the
# top's, and copy the DEF and GDS to where sign-off reads them.
top-final: | $(TOP_RESULTS)/5_route.odb
	@test -f $(RAST_LANE_GDS) || { echo "final: no lane GDS at $(RAST_LANE_GDS)"; exit 1; }
	$(TOP_ROUTE_FLOW) do-finish
	$(TOP_ROUTE_FLOW) do-gds
	python3 flow/rast_top/gds_check.py $(TOP_RESULTS)/6_final.gds $(RAST_LANE_GDS)
	$(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_final.tcl RUN_LOG_NAME_STEM=6_report_top
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	@echo "final: routed top, revision $(REVISION), in $(TOP_WORK)/final.def and final.gds"

# Build a missing database, or one older than the database before it.
$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory top-place
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory top-cts
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory top-grt
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory top-route

# a small picture of the routed top
top-final-image: | $(TOP_RESULTS)/5_route.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_WORK)/final.def \
	IMAGE_LEFS="$(TOP_CHECK_LEFS) $(TOP_LANE_LEF)" TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	IMAGE_PNG=$(BUILD)/rast_top-$(REVISION)_routed.png IMAGE_RESOLUTION=0.5 \
	openroad -no_splash -exit flow/rast_top/image.tcl
