# Render lane layout settings of the 1.5 GHz grade: release 1.0's settings
# with the grade's constraints

export LANE_FLOW_SDC = $(PROJECT_ROOT)/constraints/rast_lane_1500_flow.sdc
export SDC_FILE = $(PROJECT_ROOT)/constraints/rast_lane_1500_func.sdc

# The tree may spend up to 60 ps of skew on purpose where a register's
# paths in and out have time to trade (the plan's speed grade section).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -useful_skew 60

# timing views
export LANE_FUNC_SDC = $(PROJECT_ROOT)/constraints/rast_lane_1500_func.sdc
