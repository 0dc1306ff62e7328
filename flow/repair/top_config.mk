# Top-level layout settings of release 2.1: release 2.0's settings and
# scripts in the outline of release 2.1

# outline
# Read after release 1.0's sizes, so that these values take their place.
include $(REPAIR_TOP_CONFIG_DIR)/floorplan_sizes.mk

# final report: release 1.0's set-up, then every path under 5 ps of setup
# lifted to SL in place, each swap keeping 10 ps of hold, or the worst hold
# slack before it if lower
export REPAIR_TOP_FLOW_DIR := $(REPAIR_TOP_CONFIG_DIR)
export PRE_FINAL_REPORT_TCL = $(REPAIR_TOP_FLOW_DIR)/top_final_prepare.tcl
export VT_BOOST_SETUP_MARGIN = 5
export VT_BOOST_HOLD_MARGIN = 10

# global route: release 1.0's set-up, with the vertical layers' adjustment
# of revision B
export PRE_GLOBAL_ROUTE_TCL = $(REPAIR_TOP_FLOW_DIR)/top_grt_prepare.tcl

# power grid: release 1.0's, with six M9 straps of 2 um under each bump,
# as scripts/floorplan_sizes.py feeds them in the sign-off power table
export PDN_TCL = $(REPAIR_TOP_FLOW_DIR)/top_pdn.tcl
export REPAIR_TOP_M8_WIDTH = 1.6
export REPAIR_TOP_M8_PITCH = 10.8
export REPAIR_TOP_M9_WIDTH = 2.0
export REPAIR_TOP_M9_STRAPS = 6
export REPAIR_TOP_M9_STRAP_PITCH = 3.1
