# Routed lane threshold voltage recovery

# Extract the routed wires and read them into each corner, as sign-off does.
# The final report extracts them again after the swaps, which change no wire.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_vt_recover.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# swap SLVT cells with slack to spare to LVT
source $::env(PROJECT_ROOT)/flow/common/vt_recover.tcl
vt_recover $::env(VT_RECOVER_TARGET) $::env(VT_RECOVER_ROUTE_MARGIN)
