# Routed top ECO of release 2.1: slew limits on the routed wires
#
# A net that the router took round a crowded channel can come out several
# times longer than its global route, past the slew limit that the repair at
# global route kept. Time the routed top on its extracted wires, and split
# each net that drives a pin over the slew limit with one buffer halfway
# between its driver and that pin. Every other cell stays where it is, only
# the split nets are routed again, and the fillers are placed again. A top
# with no such pin is left as the router wrote it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(REPAIR_TOP_FLOW_DIR)/../eco/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

proc route_eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# pins over the slew limit at any corner, from the checks' own report
proc route_eco_slew_pins {} {
  with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set ::clock_tree_built 1
source $::env(RAST_TOP_SDC)
set_propagated_clock [all_clocks]
route_eco_extract 5_4_route_eco_before
set pins [route_eco_slew_pins]
puts "route eco: [sta::max_slew_violation_count] pins over the slew limit on the routed wires: $pins"
eco_report_timing "routed, before the ECO"

if {[llength $pins] > 0} {
  remove_fillers
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  global_route -start_incremental
  set split_nets {}
  set index 0
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    set old_net [$block findNet [get_full_name $net]]
    if {[$old_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$old_net getWire]
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [list $pin] -location [list $x $y] \
      -buffer_name route_eco_slew_$index -net_name route_eco_slew_net_$index
    lappend split_nets [get_full_name $net] route_eco_slew_net_$index
    puts [format "route eco: %s split by route_eco_slew_%d at (%.1f, %.1f) um" $pin_name $index $x $y]
    incr index
  }

  # Legalize the new buffers alone: every cell that the flow placed is
  # locked through the legalization.
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_eco_congestion.rpt
  eco_detailed_route
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  route_eco_extract 5_4_route_eco_after
  puts "route eco: [sta::max_slew_violation_count] pins over the slew limit after the ECO: [route_eco_slew_pins]"
  eco_report_timing "routed, after the ECO"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
