# Render lane repair after the clock tree, 1.5 GHz grade

set block [ord::get_db_block]

# find the leaf clock net and place of every register
set registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y [[$clock_pin getNet] getName]]
}

# Hang each tile buffer on the register tree beside the register nearest to
# its clock pins, behind a buffer of its own on that register's parent net.
# The new buffer is sized like the parent's driver, because the two clock
# pins load it with 50 fF, about four leaves' worth.
set dbu [$block getDbUnitsPerMicron]
foreach {read_pin write_pin} $::tile_buffer_clock_pins {
  set inst [$block findInst [file dirname $read_pin]]

  # find the register nearest to the clock pins
  lassign [[$inst findITerm rclk] getAvgXY] found read_x read_y
  lassign [[$inst findITerm wclk] getAvgXY] found write_x write_y
  set pin_x [expr {($read_x + $write_x) / 2}]
  set pin_y [expr {($read_y + $write_y) / 2}]
  set best_distance inf
  foreach register $registers {
    lassign $register x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest [list $x $y $net]
    }
  }
  lassign $nearest x y leaf_net

  # find the parent net of its leaf buffer, and that net's driver
  set leaf_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $leaf_net] -filter "direction == output"]]
  set parent_net [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction == input"]]
  set parent_buffer [get_cells -of_objects [get_pins -of_objects $parent_net -filter "direction == output"]]
  set buffer_cell [get_property $parent_buffer ref_name]

  # Clock the read port one level of the tree ahead of the write port, on a
  # buffer of its own on the parent net's driver's input. The accumulate loop
  # runs from the read data to the write data, so it gains that level, and
  # the read address and enable have time to give.
  set name [string map {. _} [$inst getName]]
  set grand_net [get_nets -of_objects [get_pins -of_objects $parent_buffer -filter "direction == input"]]
  set grand_buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects $grand_net -filter "direction == output"]]
  if {[llength $grand_buffer] != 1} {
    error "clock tree: [$inst getName] has no level above [get_full_name $parent_net]"
  }
  connect_pin [get_full_name $parent_net] [get_pins $write_pin]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $write_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_write_clock_buffer -net_name ${name}_write_clock
  connect_pin [get_full_name $grand_net] [get_pins $read_pin]
  insert_buffer -buffer_cell [get_property $grand_buffer ref_name] -load_pins [get_pins $read_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_read_clock_buffer -net_name ${name}_read_clock
  puts [format "clock tree: %s write clock on a %s from %s, read clock on a %s from %s, beside a register %.1f um away" \
    [$inst getName] $buffer_cell [get_full_name $parent_net] [get_property $grand_buffer ref_name] \
    [get_full_name $grand_net] [expr {$best_distance / double($dbu)}]]
}

# Read the constraints again now that the tree is built, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock tree: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock tree: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
foreach {read_pin write_pin} $::tile_buffer_clock_pins {
  puts [format "clock tree: %s read clock at %.1f ps, write clock at %.1f ps" [file dirname $read_pin] \
    [expr {[get_property [get_pins $read_pin] arrival_max_rise] + 0}] \
    [expr {[get_property [get_pins $write_pin] arrival_max_rise] + 0}]]
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# swap SLVT cells with slack to spare to LVT
source $::env(PROJECT_ROOT)/flow/common/vt_recover.tcl
vt_recover $::env(VT_RECOVER_TARGET) $::env(VT_RECOVER_CTS_MARGIN)
