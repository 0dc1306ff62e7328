# Top-level routing set-up, release 2.1

# Release 1.0's set-up: layer adjustments and the supply grid beside the lanes.
source $::env(RAST_TOP_DIR)/grt_prepare.tcl

# Revision B of release 2.1 has 17.7 um for channel 2 and the east strip
# together, against 23.3 um in revision A, and its first global route
# overflowed by 695 tracks in channel 2 where it meets the spine and by 299
# in the east strip's north half, mostly on M3. M7 runs over the lanes, which
# stop at M6, and was 3.9% used, so the vertical layers get the adjustment
# that this revision sets.
if {[info exists ::env(REPAIR_TOP_VERTICAL_ADJUSTMENT)]} {
  foreach layer {M3 M5 M7} {
    set_global_routing_layer_adjustment $layer $::env(REPAIR_TOP_VERTICAL_ADJUSTMENT)
  }
  puts "routing: vertical layers $::env(REPAIR_TOP_VERTICAL_ADJUSTMENT)"
}
