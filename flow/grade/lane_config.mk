# Render lane layout settings of the 1.5 GHz grade: release 1.0's settings
# with the grade's constraints

# placement: the spare groups fixed at their sites after the scan stitch
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/grade/lane_first_place.tcl

# clock tree: the tile buffers' read clocks one level ahead of their write
# clocks, and the repair after the tree
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/grade/lane_cts_repair.tcl

export LANE_FLOW_SDC = $(PROJECT_ROOT)/constraints/rast_lane_1500_flow.sdc
export SDC_FILE = $(PROJECT_ROOT)/constraints/rast_lane_1500_func.sdc

# timing views
export LANE_FUNC_SDC = $(PROJECT_ROOT)/constraints/rast_lane_1500_func.sdc
