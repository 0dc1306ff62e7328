# Port timing of a routed level, for the Liberty check

# Read the same corner's libraries, the routed level, its extracted wires
# and the constraints that its Liberty was written from.
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# figures, one a line, in ps
set table [open $::env(CHECK_OUTPUT).tmp w]
puts $table "# slew_ps load_ff kind pin clock edge value_ps"
proc record {kind pin clock edge seconds} {
  puts $::table [format "%s %s %s %s %s %.3f" $::point $kind $pin $clock $edge [expr {$seconds * 1e12}]]
}
proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  return [get_property $clock name]
}

# data inputs, clock ports left out
set clock_ports [get_ports [lmap clock [all_clocks] {get_property $clock name}]]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
  "^([join $clock_names |])\$"]
set outputs [lmap port [all_outputs] {get_full_name $port}]

# The view takes a port that set_max_delay bounds, such as a reset, as the
# check at its register with the clock's latency. Lift the setup-side bounds
# from the inputs to time the same figure. The view constraints set no other
# setup exception from a port.
foreach port $data_inputs {
  unset_path_exceptions -setup -from [get_ports $port]
}

# Time every figure at each boundary point: the slew at every input, the
# clocks included, and the load on every output.
foreach boundary $::env(CHECK_POINTS) {
  lassign [split $boundary /] slew load
  set point "$slew $load"
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]
  puts "liberty check: timing $::env(CHECK_DATABASE) at $::env(CHECK_CORNER), slew $slew ps, load $load fF"

  # Launch every data input at time 0 on one clock at a time, and take the
  # worst check on a register of the same clock. Setup is data arrival less
  # clock arrival plus the library setup, and hold is clock arrival plus the
  # library hold less data arrival.
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set_input_delay 0 -clock $clock [get_ports $data_inputs]
    set checks 0
    foreach port $data_inputs {
      foreach edge {rise fall} {
        foreach {kind delay} {setup max hold min} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
            -group_path_count 20 -endpoint_path_count 1]
          foreach end $ends {
            if {![$end is_check] || [clock_name [$end target_clk]] ne $name} {
              continue
            }
            set data [$end data_arrival_time]
            set clock_arrival [$end target_clk_delay]
            if {$kind eq "setup"} {
              record setup $port $name $edge [expr {$data - $clock_arrival + [$end margin]}]
            } else {
              record hold $port $name $edge [expr {$clock_arrival + [$end margin] - $data}]
            }
            incr checks
            break
          }
        }
      }
    }

    # port to port, through no register
    set arcs 0
    foreach port $data_inputs {
      foreach {kind delay} {combinational_max max combinational_min min} {
        set ends [find_timing_paths -from [get_ports $port] -to [get_ports $outputs] -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
        foreach end $ends {
          set target [get_full_name [get_property $end endpoint]]
          record $kind "$port>$target" $name any [$end data_arrival_time]
          incr arcs
        }
      }
    }
    puts "liberty check: $name, $checks input checks and $arcs port-to-port arcs from [llength $data_inputs] inputs"
  }

  # Take the latest and earliest arrival at each output from a register of
  # each clock, with the clock's edge at time 0 at its port.
  set arrivals 0
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach {kind delay} {clock_to_output_max max clock_to_output_min min} {
        set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay \
          -group_path_count 20 -endpoint_path_count 20]
        set seen {}
        foreach end $ends {
          set launch [clock_name [$end source_clk]]
          set start [get_property $end startpoint]
          if {$launch eq "" || $launch in $seen || [get_property $start is_port]} {
            continue
          }
          lappend seen $launch
          record $kind $port $launch $edge [$end data_arrival_time]
          incr arrivals
        }
      }
    }
  }
  puts "liberty check: $arrivals output arrivals from [llength $outputs] outputs"
}
close $table
file rename -force $::env(CHECK_OUTPUT).tmp $::env(CHECK_OUTPUT)
puts "liberty check: wrote $::env(CHECK_OUTPUT)"
