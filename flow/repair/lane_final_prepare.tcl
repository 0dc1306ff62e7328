# Routed lane threshold voltages, release 2.1

# Release 1.0's recovery of SLVT cells to LVT, which keeps the margin of
# VT_RECOVER_ROUTE_MARGIN on every path that a swap touches.
source $::env(PROJECT_ROOT)/flow/rast_lane/final_prepare.tcl

# Then lift the paths still under that margin by swapping their cells to SL.
# The flow's setup slack read up to 1.4 ps better than sign-off's on the
# first layouts of release 2.1, and their last misses ran from a record FIFO
# macro's read data into the trimmer's first stage, whose cells the repair had
# already taken to SL but whose registers were still R.
source $::env(PROJECT_ROOT)/flow/repair/vt_boost.tcl
vt_boost $::env(VT_RECOVER_ROUTE_MARGIN) $::env(VT_BOOST_HOLD_MARGIN)

# Last, the cells that the flat timing of the block found on lane paths
# under its margin, where the lane's own timing does not (LANE_FLAT_LIFT,
# written by make repair-flat-lift).
if {[info exists ::env(LANE_FLAT_LIFT)] && $::env(LANE_FLAT_LIFT) ne ""} {
  vt_lift_listed $::env(LANE_FLAT_LIFT) $::env(VT_BOOST_HOLD_MARGIN)
}
