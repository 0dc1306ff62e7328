# Top-level floorplan additions

source $::env(RAST_TOP_DIR)/keepout.tcl

# Swap the flops for scan flops before placement, so that the placer sees
# their true size. Revision B reads revision A's netlist, which has them.
if {$::env(SCAN_INSERT)} {
  source $::env(RAST_TOP_DIR)/../common/scan_swap.tcl

  # Read the constraints again, because the swap dropped every exception
  # that named the old flops.
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
}
