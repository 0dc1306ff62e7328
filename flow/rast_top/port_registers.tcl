# Port registers of the core clock

# Return the clock pins of the registers on clk that take data from an input
# port or drive an output port, as the sign-off clock check picks them. Clock,
# reset and scan ports lead to no port register in the functional mode.
proc port_register_clock_pins {} {
  set names {}

  foreach port [get_ports -filter "direction == input"] {
    if {[regexp {clk|rst_n|^scan_} [get_name $port]]} {
      continue
    }
    foreach endpoint [get_fanout -from $port -endpoints_only] {
      if {[get_property $endpoint is_port]} {
        continue
      }
      foreach pin [get_pins -of_objects [get_property $endpoint instance]] {
        if {[get_property $pin is_register_clock]} {
          dict set names [get_full_name $pin] 1
        }
      }
    }
  }

  foreach port [get_ports -filter "direction == output"] {
    if {[regexp {^scan_} [get_name $port]]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        dict set names [get_full_name $pin] 1
      }
    }
  }

  set pins {}
  foreach name [dict keys $names] {
    set pin [get_pins $name]
    if {"clk" in [get_name [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Split clock pins into the west and east halves of the die
proc port_register_edges {pins} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set west {}
  set east {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[lindex [$inst getLocation] 0] < $middle} {
      lappend west $pin
    } else {
      lappend east $pin
    }
  }
  return [list $west $east]
}

# Print the clock arrival at the port registers of each edge
proc report_port_clock {title} {
  lassign [port_register_edges [port_register_clock_pins]] west east
  puts "port registers, $title: [llength $west] west, [llength $east] east"
  foreach {label property} {"slow, late" arrival_max_rise "fast, early" arrival_min_rise} {
    set all {}
    foreach edge {west east} {
      set arrivals {}
      foreach pin [set $edge] {
        lappend arrivals [get_property $pin $property]
      }
      set all [concat $all $arrivals]
      set sorted [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "  %-11s %-4s mean %6.1f ps, %6.1f to %6.1f ps" $label $edge $mean [lindex $sorted 0] [lindex $sorted end]]
    }
    set sorted [lsort -real $all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "  %-11s both mean %6.1f ps, from the mean %+6.1f and %+6.1f ps" $label $mean \
      [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}]]
  }
}
