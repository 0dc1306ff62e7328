# Render lane layout settings of release 2.1: release 1.0's settings in the
# outline of release 2.1, with the 1.5 GHz grade's placement of spares and
# clock tree

# outline
# Read after release 1.0's sizes, so that these values take their place.
include flow/repair/floorplan_sizes.mk

# placement: the spare groups fixed at their sites after the scan stitch
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/grade/lane_first_place.tcl

# clock tree: the tile buffers' read clocks one level ahead of their write
# clocks, and the repair after the tree
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/grade/lane_cts_repair.tcl

# Build the tree of SLVT buffers, as release 2.0's lanes had.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# macros: the tile buffers and the record FIFOs in one cluster
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/repair/lane_macros.tcl

# floorplan: release 1.0's, with the west ends of the rows over the notch
# that the M5 straps do not reach cut as well
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/repair/lane_floorplan.tcl

# final report: release 1.0's recovery of SLVT cells with 5 ps kept on every
# path that it touches, then the paths still under 5 ps lifted to SL
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/repair/lane_final_prepare.tcl
export VT_RECOVER_ROUTE_MARGIN = 5
# The lift keeps every path that a swap touches at 10 ps of hold, as the
# repair after the tree does, or at the worst hold slack before it if lower.
export VT_BOOST_HOLD_MARGIN = 10
