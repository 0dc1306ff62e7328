# Render lane layout settings

# The flow runs from the project root.
export PROJECT_ROOT = $(CURDIR)
export LANE_FLOW_DIR = $(CURDIR)/flow/rast_lane
include flow/floorplan_sizes.mk

export PLATFORM = asap7
export DESIGN_NAME = rast_lane

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/rast_lane.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rast_lane_func.sdc

# libraries: SS for setup, FF for hold
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export TILE_BUFFER_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TILE_BUFFER_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_BUFFER_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_BUFFER_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan: the outline is the revision's, the notch sits in the south-west
# corner and the core is inset by four rows for the pins and straps
export LANE_NOTCH_WIDTH = $(RAST_NOTCH_WIDTH)
export LANE_NOTCH_HEIGHT = $(RAST_NOTCH_HEIGHT)
export DIE_AREA = 0 0 $(LANE_WIDTH) $(RAST_LANE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk "BEGIN { print $(LANE_WIDTH) - 1.08 }") $(shell awk "BEGIN { print $(RAST_LANE_HEIGHT) - 1.08 }")
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl

# tile buffers
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(LANE_FLOW_DIR)/tapcell.tcl

# power grid
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW_DIR)/first_place.tcl
export SCAN_CHAINS = 8
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Buffer the ports with LVT cells rather than the SLVT ones that the placer
# picks as the strongest. The repair after the tree swaps a port buffer
# whose path needs it.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L

# clock tree and repair after it
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(LANE_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The repair after the tree reads these constraints, which leave scan_en
# free, so that the shift paths get hold repair too.
export LANE_FLOW_SDC = $(PROJECT_ROOT)/constraints/rast_lane_flow.sdc

# Keep 10 ps of hold in hand, because hold inside the lane reads a few ps
# worse when the top is timed flat.
export HOLD_SLACK_MARGIN = 10

# Swap SLVT cells back to LVT after the repair, down to 23% of the logic
# cells against the specification's 25%, where every path that a swap
# touches keeps 10 ps for the routes still to come.
export VT_RECOVER_TARGET = 23
export VT_RECOVER_CTS_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/grt_report.tcl

# final report: the routed lane's SLVT cells are swapped to LVT once more
# before the final database, GDS and views are written, wherever every path
# that a swap touches stays at zero slack or more
export PRE_FINAL_REPORT_TCL = $(LANE_FLOW_DIR)/final_prepare.tcl
export VT_RECOVER_ROUTE_MARGIN = 0

# timing views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_BUFFER_LIB)
