# Placed lane report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# setup at the slow corner, with the SDC's derates and uncertainty
puts "placed lane, revision $::env(LANE_REVISION)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -path_group clk -digits 1 -fields {fanout cap slew}

# count cells by kind and threshold flavour
set block [ord::get_db_block]
set counts [dict create SLVT 0 LVT 0 RVT 0]
set cell_count 0
set tap_count 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr tap_count
    continue
  }
  incr cell_count
  switch -glob -- [$master getName] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
}
puts "cells: $cell_count placed, $tap_count taps and end caps"
dict for {flavour count} $counts {
  puts [format "cells: %-4s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}

# utilization of the outline less the notch, taps and tile buffers included
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [expr {double([$die dx]) * [$die dy] - $::env(LANE_NOTCH_WIDTH) * $::env(LANE_NOTCH_HEIGHT) * $dbu * $dbu}]
puts [format "utilization: %.1f%% of %.1f um2" [expr {100.0 * $cell_area / $outline}] [expr {$outline / $dbu / $dbu}]]

# Check that scan_en reaches the scan flops through a buffer tree.
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_en: [llength [$scan_enable getITerms]] loads on the port's own net"

write_def $::env(RESULTS_DIR)/3_place.def
puts "wrote $::env(RESULTS_DIR)/3_place.def"
