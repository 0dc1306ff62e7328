# Routed top final set-up, release 2.1

# Release 1.0's set-up: M8 and M9 get their resistance.
source $::env(RAST_TOP_DIR)/final_prepare.tcl

# Time the routed top as the project's final report does: the constraints
# read again on the built tree, so that the port budgets count from the
# routed clock arrival, and the extracted wires read into each corner.
set ::clock_tree_built 1
source $::env(RAST_TOP_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_vt_boost.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Lift the paths under the margin by swapping their cells to SL in place.
# The first routed top of revision A missed setup by up to 5.2 ps from
# pix0_ready into the head of pixel port 0, through two hold buffers that the
# port's fast input budget needs.
source $::env(REPAIR_TOP_FLOW_DIR)/../common/vt_recover.tcl
source $::env(REPAIR_TOP_FLOW_DIR)/vt_boost.tcl
vt_boost $::env(VT_BOOST_SETUP_MARGIN) $::env(VT_BOOST_HOLD_MARGIN)
