# Synthesis reports

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# count cells by threshold flavour, from the cell name suffix
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { dict incr counts other }
  }
}
set total 0
dict for {flavour count} $counts { incr total $count }
set report [open $out_dir/vt_mix.txt w]
puts $report "cells $total"
dict for {flavour count} $counts {
  puts $report [format "%-6s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
puts "synthesis: $total cells, [dict get $counts SLVT] SLVT"
