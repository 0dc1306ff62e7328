# Render lane layout settings of the 1.5 GHz grade: release 1.0's settings
# with the grade's constraints

# placement: the spare groups fixed at their sites after the scan stitch
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/grade/lane_first_place.tcl

# clock tree: the tile buffers' read clocks one level ahead of their write
# clocks, and the repair after the tree
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/grade/lane_cts_repair.tcl

# Build the tree of SLVT buffers, as release 2.0's lanes had. Left to pick,
# the tree builder took RVT buffers for the 3.0 netlist, and its insertion
# rose from about 165 to 245 ps, which the top's tree must then match.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

export LANE_FLOW_SDC = $(PROJECT_ROOT)/constraints/rast_lane_1500_flow.sdc
export SDC_FILE = $(PROJECT_ROOT)/constraints/rast_lane_1500_func.sdc

# timing views
export LANE_FUNC_SDC = $(PROJECT_ROOT)/constraints/rast_lane_1500_func.sdc
