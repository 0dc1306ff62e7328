# Top-level layout settings

export DESIGN_NAME = rast_top
export DESIGN_NICKNAME = rast_top
export PLATFORM = asap7

export RAST_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RAST_TOP_DIR)/../floorplan_sizes.mk

# lanes by row and column, columns counted from the west
export RAST_LANE_PLACES = u_lane0 north 0 u_lane1 north 1 u_lane2 north 2 \
                          u_lane3 south 0 u_lane4 south 1 u_lane5 south 2

# libraries: slow corner, the lane abstract beside the cells
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(RAST_LANE_LEF)
export ADDITIONAL_LIBS = $(RAST_LANE_LIB)

# Time and repair every stage at SS and FF, each with the lane's view of that
# corner, which lies beside its slow view under the matching name.
RAST_LANE_FAST_LIB ?= $(subst _slow.lib,_fast.lib,$(subst _SS.lib,_FF.lib,$(RAST_LANE_LIB)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAST_LANE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAST_LANE_FAST_LIB)

# floorplan
RAST_DIE_WIDTH = $(RAST_DIE_WIDTH_$(RAST_REVISION_TAG))
export DIE_AREA = 0 0 $(RAST_DIE_WIDTH) $(RAST_DIE_HEIGHT)
export CORE_AREA = 0 0 $(RAST_DIE_WIDTH) $(RAST_DIE_HEIGHT)
export POST_FLOORPLAN_TCL = $(RAST_TOP_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(RAST_TOP_DIR)/pins.tcl

# lanes and the rows beside them
export MACRO_PLACEMENT_TCL = $(RAST_TOP_DIR)/lanes.tcl
export MACRO_PLACE_HALO = 0.432 0.54
export MACRO_ROWS_HALO_X = 0.432
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(RAST_TOP_DIR)/tapcell.tcl

# power grid
export PDN_TCL = $(RAST_TOP_DIR)/pdn.tcl

# placement: the spine is kept sparse until legalization
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RAST_TOP_DIR)/spine_density.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RAST_TOP_DIR)/first_place.tcl
export PRE_DETAIL_PLACE_TCL = $(RAST_TOP_DIR)/spine_release.tcl
export PLACE_DENSITY = 0.50

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree and repair after it
export PRE_CTS_TCL = $(RAST_TOP_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(RAST_TOP_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RAST_TOP_SDC = $(abspath $(RAST_TOP_DIR)/../../constraints/rast_top_func.sdc)

# Keep 10 ps of hold in hand at FF, because hold across a lane's edge reads a
# few ps worse when the top is timed flat with the lane's own netlist.
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(RAST_TOP_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(RAST_TOP_DIR)/grt_report.tcl

# detailed route
export POST_DETAIL_ROUTE_TCL = $(RAST_TOP_DIR)/route_report.tcl

# final report: M8 and M9 get the extraction rules' resistance
export PRE_FINAL_REPORT_TCL = $(RAST_TOP_DIR)/final_prepare.tcl

# GDS: the lanes' own layout goes in, and their tile buffers have none
export ADDITIONAL_GDS = $(RAST_LANE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*
