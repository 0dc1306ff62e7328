# Routed level static IR drop for the hand-off

# Read the typical corner, at which the drop is judged, with vectorless
# activity on the functional constraints.
set level $::env(IR_LEVEL)
set out $::env(IR_DIR)
foreach lib $::env(IR_LIBERTY) {
  read_liberty $lib
}
read_db $::env(IR_DATABASE)
read_spef $::env(IR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {$::env(IR_PREPARE) ne ""} {
  source $::env(IR_PREPARE)
}

# Take each tile buffer at 3 mW, as the power budget does.
set macro_power 0.003
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    incr macros
  }
}

# Take each lane at the power that its own analysis found.
set lanes 0
if {$::env(IR_LANE_POWER) ne ""} {
  set stream [open $::env(IR_LANE_POWER)]
  set lane_power [string trim [read $stream]]
  close $stream
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_lane"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
      incr lanes
    }
  }
  puts [format "ir: %d lanes at %.1f mW each" $lanes [expr {$lane_power * 1e3}]]
}

# Count the level's own power with its tile buffers at the budget's figure,
# for the level above.
with_output_to_variable text {report_power -digits 6}
puts $text
set macro_total 0
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_total
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
  puts "ir: the power report has no total"
  exit 1
}
set level_power [expr {$total - $macro_total + $macros * $macro_power}]
set stream [open $out/${level}_power.txt w]
puts $stream $level_power
close $stream
if {$macros} {
  puts [format "ir: %s draws %.1f mW, vectorless, its %d tile buffers at %.0f mW each" $level \
    [expr {$level_power * 1e3}] $macros [expr {$macro_power * 1e3}]]
} else {
  puts [format "ir: %s cells draw %.1f mW, vectorless" $level [expr {$level_power * 1e3}]]
}

set all_power [expr {$level_power + ($lanes ? $lanes * $lane_power : 0)}]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu * 1e-6}]
puts [format "ir: %.1f mW in all, %.1f W/mm2 over the %.4f mm2 outline" [expr {$all_power * 1e3}] \
  [expr {$all_power / $area}] $area]

# Feed each rail at the bumps where a source list is given, and over its
# top-layer pins otherwise.
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set sources {}
if {$::env(IR_SOURCES) ne ""} {
  set stream [open $::env(IR_SOURCES)]
  set net ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^sources\.(\w+)} $line -> net]} {
      continue
    }
    if {[regexp {\[\s*"M9",\s*([\d.]+),\s*([\d.]+)\s*\]} $line -> x y]} {
      dict lappend sources $net "$x, $y, $::env(IR_SOURCE_SIZE), [expr {$net eq "VDD" ? $supply : 0}]"
    }
  }
  close $stream
}
foreach net {VDD VSS} {
  set csv $out/${level}_$net.csv
  if {[dict exists $sources $net]} {
    set vsrc $out/${level}_$net.vsrc
    set stream [open $vsrc w]
    puts $stream [join [dict get $sources $net] "\n"]
    close $stream
    puts "ir: $net fed at [llength [dict get $sources $net]] points under the bumps, each $::env(IR_SOURCE_SIZE) um square"
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $csv
  } else {
    puts "ir: $net fed over its top-layer pins"
    analyze_power_grid -net $net -source_type FULL -voltage_file $csv
  }

  # worst points of the rail
  set stream [open $csv]
  gets $stream
  set points {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    lappend points [list $drop $inst $terminal $layer $x $y]
  }
  close $stream
  if {![llength $points]} {
    puts "ir: no points in $csv"
    exit 1
  }
  set points [lsort -real -decreasing -index 0 $points]
  puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V, over %d pins" $net \
    [expr {[lindex $points 0 0] * 1e3}] [expr {100 * [lindex $points 0 0] / $supply}] $supply [llength $points]]
  puts [format "ir: %-8s %-40s %-6s %10s %10s" rank instance layer "x (um)" "y (um)"]
  foreach point [lrange $points 0 9] rank {1 2 3 4 5 6 7 8 9 10} {
    lassign $point drop inst terminal layer x y
    puts [format "ir: %-8s %-40s %-6s %10.3f %10.3f  %.2f mV" $rank $inst $layer $x $y [expr {$drop * 1e3}]]
  }
}
