# Routed top report

# Load both corners and the routed database with the functional constraints
# as sign-off reads them, then the extracted wires into each corner, as
# sign-off does. A single read leaves the fast corner's hold a few ps off.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(RAST_TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# setup at the slow corner and hold at the fast one
puts "routed top, revision $::env(RAST_REVISION), functional mode"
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
report_clock_latency -include_internal_latency -digits 1
source $::env(RAST_TOP_DIR)/port_registers.tcl
report_port_clock "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# placement, routing and antennas
check_placement
check_antennas
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "routing: $violations violations left by the router"

# cells, area and utilization of the die less the keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0
set lane_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
lassign $::env(RAST_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set free_area [expr {$die_area - ($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0) - $lane_area}]
puts [format "cells: %d, fill and taps left out, %.1f um2" $cell_count $cell_area]
puts [format "area: die %.1f um2, lanes %.1f um2, top cells %.1f%% of the %.1f um2 outside the lanes and the keep-out" \
  $die_area $lane_area [expr {100.0 * $cell_area / $free_area}] $free_area]
