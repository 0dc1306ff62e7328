# Top-level layout settings of the 1.5 GHz grade

# release 2.0's settings with the grade's constraints
export RAST_TOP_SDC = $(GRADE_CONFIG_DIR)/../../constraints/rast_top_1500_func.sdc
export GRADE_FLOW_DIR := $(GRADE_CONFIG_DIR)

# clock tree: every estimate from the extraction rules, and the repairs
# against the constraints of top_constraints.tcl
export PRE_CTS_TCL = $(GRADE_FLOW_DIR)/top_cts_prepare.tcl
export POST_CTS_TCL = $(GRADE_FLOW_DIR)/top_cts_repair.tcl

# global route: the same estimates, and the port budgets' reference register
# picked again before the repair
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_FLOW_DIR)/top_grt_prepare.tcl

# placement: the ring node's spare groups beside the node's cells
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GRADE_FLOW_DIR)/top_first_place.tcl
export RING_SPARE_OFFSET = 6
