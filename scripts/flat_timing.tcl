# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check [dict get {SS setup FF hold} $corner]
set reports $::env(FLAT_REPORTS)
set session "$mode mode at $corner"
file mkdir $reports
puts "flat: $session, $check, reports in $reports"

# stop on a missing input
foreach path [list {*}$::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $path]} {
    puts "flat: $path is missing, so the $session cannot be timed"
    exit 2
  }
}

# read the corner's libraries
puts "flat: reading [llength $::env(FLAT_LIBERTY)] Liberty files"
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# Link the top with the lanes as modules, from Liberty alone, because no
# layout view is needed for timing.
puts "flat: linking $::env(FLAT_TOP_NETLIST) and $::env(FLAT_LANE_NETLIST)"
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes rast_top]} {
  puts "flat: the netlists name cells that no library or module defines"
  exit 2
}
set lanes [lmap lane [get_cells -filter "ref_name == rast_lane" *] { get_name $lane }]
puts "flat: [llength [get_cells -hier *]] instances, lanes $lanes"
if {[llength $lanes] != 6} {
  puts "flat: the top holds [llength $lanes] lanes instead of six"
  exit 2
}

# read the top's parasitics, then each lane's at its instance
puts "flat: reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  puts "flat: reading $::env(FLAT_LANE_SPEF) into $lane"
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Stop where a driver with loads has no parasitics, because the SPEF then
# belongs to another netlist. Tie cells and unused adder outputs drive
# nothing and are not extracted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> unannotated partial]} {
  puts "flat: the parasitic annotation report could not be read"
  exit 2
}
set bare {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
  if {$net ne "" && [llength [sta::net_load_pins $net]]} {
    lappend bare [string trim $name]
  }
}
puts "flat: $unannotated drivers without parasitics and $partial in part, [llength $bare] of them with loads"
if {[llength $bare]} {
  puts "flat: no parasitics on [lrange $bare 0 4], so the SPEF does not fit the netlist"
  exit 2
}

# source the mode's constraints behind the built tree
puts "flat: sourcing $::env(FLAT_SDC)"
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the tile buffers by 10%, because their Liberty view is typical
# only. The top's constraints leave this to the lane's own.
set tile_buffers [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $tile_buffers
set_timing_derate -late 1.10 -cell_delay $tile_buffers

# The functional constraints leave the lanes' scan inputs untimed with -to,
# which finds an endpoint only where the lane is a macro. Flat, cut the same
# paths where they pass those pins.
if {$mode eq "func"} {
  set_false_path -through [get_pins [lmap lane $lanes { string cat $lane /scan_in* }]]
}

# time the corner
puts "flat: timing $check at $corner"
set delay [dict get {setup max hold min} $check]
set worst [worst_slack -$delay]
if {$worst > 1e6} {
  puts "flat: no path is timed for $check"
  exit 2
}
set total [total_negative_slack -$delay]
set failing [sta::endpoint_violation_count $delay]
puts [format "flat: worst %s slack %.1f ps, total %.1f ps, %d endpoints below zero" $check $worst $total $failing]

# report the worst paths of each group
report_checks -path_delay $delay -group_path_count 20 -format end > $reports/worst.rpt
report_checks -path_delay $delay -group_path_count 2 -fields {capacitance slew} -digits 1 >> $reports/worst.rpt

# With FLAT_LIFT_OUT set, list the lane cells of L and R flavour on every
# setup path under FLAT_LIFT_MARGIN ps, by their names inside the lane, for
# the lane's flow to lift to SL (flow/repair/lane_final_prepare.tcl).
if {$check eq "setup" && [info exists ::env(FLAT_LIFT_OUT)] && $::env(FLAT_LIFT_OUT) ne ""} {
  set margin $::env(FLAT_LIFT_MARGIN)
  set lift_paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 \
                    -endpoint_path_count 1 -sort_by_slack]
  # Keep the cells of an earlier list, so that a list written from a lane
  # that was lifted by it does not drop them.
  set lift {}
  set kept 0
  if {[info exists ::env(FLAT_LIFT_KEEP)] && [file readable $::env(FLAT_LIFT_KEEP)]} {
    set source [open $::env(FLAT_LIFT_KEEP)]
    foreach line [split [read $source] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match "#*" $line]} {
        dict set lift $line 1
        incr kept
      }
    }
    close $source
  }
  foreach path $lift_paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set parts [split $name /]
      if {[llength $parts] != 2 || [lindex $parts 0] ni $lanes} {
        continue
      }
      if {[regexp {_ASAP7_75t_(L|R)$} [get_property $cell ref_name]]} {
        dict set lift [lindex $parts 1] 1
      }
    }
  }
  set out [open $::env(FLAT_LIFT_OUT) w]
  puts $out "# Generated by make repair-flat-lift (scripts/flat_timing.tcl): lane cells of L and R"
  puts $out "# flavour on the [llength $lift_paths] setup paths under $margin ps of the flat timing at $corner in"
  puts $out "# $mode mode, from $::env(FLAT_TOP_NETLIST) and $::env(FLAT_LANE_NETLIST),"
  puts $out "# with the $kept cells of the list before it"
  foreach name [lsort [dict keys $lift]] {
    puts $out $name
  }
  close $out
  puts "flat: [dict size $lift] lane cells on [llength $lift_paths] paths under $margin ps, listed in $::env(FLAT_LIFT_OUT)"
}

# report the worst paths into and out of the lanes
foreach {direction pin_direction} {into input out_of output} {
  set edge [get_pins -filter "direction == $pin_direction" [lmap lane $lanes { string cat $lane /* }]]
  set ends [find_timing_paths -path_delay $delay -through $edge -group_path_count 10 \
              -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "flat: no timed path passes $direction a lane"
    exit 2
  }
  set crossing($direction) [get_property [lindex $ends 0] slack]
  puts [format "flat: worst %s slack %s lanes %.1f ps" $check [string map {_ " "} $direction] $crossing($direction)]
  foreach end [lrange $ends 0 4] {
    puts [format "flat:   %8.1f  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay $delay -through $edge -group_path_count 10 -format end > $reports/${direction}_lanes.rpt
  report_checks -path_delay $delay -through $edge -group_path_count 3 -fields {capacitance slew} -digits 1 \
    >> $reports/${direction}_lanes.rpt
}

# measure clk arrival at each register
puts "flat: measuring the arrival of clk at the registers"
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $lanes} {
    set level top
  }
  dict lappend arrivals $level [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set tile_clocks [get_pins -filter "is_clock == 1" -of_objects [get_cells -hier -filter "ref_name == fakeregfile_128x64"]]
foreach pin $tile_clocks {
  dict lappend arrivals "tile buffers" [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
dict set arrivals lanes [concat {*}[lmap lane $lanes { dict get $arrivals $lane }]]

# tabulate the arrivals
set table [open $reports/clock_arrival.rpt w]
puts $table "Arrival of clk at the register clock pins, $corner, ps, midway between early and late"
puts $table [format "%-13s %9s %9s %9s %9s %9s" level registers earliest latest spread mean]
foreach level [list top {*}$lanes lanes "tile buffers"] {
  set times [dict get $arrivals $level]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean($level) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread($level) [expr {$latest - $earliest}]
  set row [format "%-13s %9d %9.1f %9.1f %9.1f %9.1f" $level [llength $times] $earliest $latest $spread($level) $mean($level)]
  puts $table $row
  puts "flat:   $row"
}
close $table

# write the figures and the result
set result [expr {$worst < 0 ? "fail" : "pass"}]
set figures [open $reports/figures.txt w]
puts $figures "worst_${check}_ps [format %.1f $worst]"
puts $figures "total_negative_ps [format %.1f $total]"
puts $figures "failing_endpoints $failing"
puts $figures "worst_into_lanes_ps [format %.1f $crossing(into)]"
puts $figures "worst_out_of_lanes_ps [format %.1f $crossing(out_of)]"
puts $figures "lane_arrival_spread_ps [format %.1f $spread(lanes)]"
puts $figures "lane_minus_top_arrival_ps [format %.1f [expr {$mean(lanes) - $mean(top)}]]"
puts $figures [format "summary %-6s %s %-5s worst %7.1f  into lanes %7.1f  out of lanes %7.1f  lane spread %5.1f  %s" \
                 $mode $corner $check $worst $crossing(into) $crossing(out_of) $spread(lanes) [string toupper $result]]
puts $figures "result $result"
close $figures
puts "flat: $session [string toupper $result]"
exit [expr {$result eq "pass" ? 0 : 1}]
