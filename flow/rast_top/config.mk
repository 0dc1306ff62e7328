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

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RAST_TOP_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RAST_TOP_DIR)/first_place.tcl
export PLACE_DENSITY = 0.50

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
