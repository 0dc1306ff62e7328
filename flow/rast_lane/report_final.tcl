# Routed lane report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Read the extracted wires into each corner separately, as sign-off does. A
# single read leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# setup at the slow corner and hold at the fast one
puts "routed lane, revision $::env(LANE_REVISION)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_check_types -max_delay -min_delay -corner $corner -digits 1
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# placement, routing and antennas
check_placement
check_antennas
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "routing: $violations violations left by the router"

# area, cells and utilization of the outline less the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cell_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die [$block getDieArea]
set outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu - $::env(LANE_NOTCH_WIDTH) * $::env(LANE_NOTCH_HEIGHT)}]
puts [format "cells: %d, tile buffers and taps left out" $cell_count]
puts [format "area: %.1f um2 of cells, taps and tile buffers, %.1f%% of %.1f um2" $cell_area \
  [expr {100.0 * $cell_area / $outline}] $outline]
