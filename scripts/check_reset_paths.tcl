# Reset pin fanout check

# reset pin, its synchronizer and the clock of its domain
set reset_pins {
  rst_n      u_core_reset clk
  ring_rst_n u_ring_reset ring_clk
}

# Link the hardened lane as a black box, because only the top's own cells
# matter here. A reset pin that reaches one of its pins is still reported.
set black_box_cells {rast_lane}

# Follow only these arcs, so that every trace stops at the first register.
set follow_roles {wire combinational {tristate enable} {tristate disable}}
set endpoint_limit 50

proc give_up {message} {
  puts "reset-paths: cannot run: $message"
  puts "reset-paths: FAIL"
  exit 2
}

proc edges {vertex direction} {
  set iterator [$vertex ${direction}_edge_iterator]
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc endpoint_kind {vertex} {
  set pin [$vertex pin]
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  if {[$pin liberty_port] eq "NULL"} {
    return "black box pin"
  }
  set out_roles [lmap edge [edges $vertex out] {$edge role}]
  set in_roles [lmap edge [edges $vertex in] {$edge role}]
  if {"Reg Set/Clr" in $out_roles || "recovery" in $in_roles || "removal" in $in_roles} {
    return "asynchronous set or clear"
  }
  if {"Reg Clk to Q" in $out_roles || "Latch En to Q" in $out_roles} {
    return "clock pin"
  }
  if {"setup" in $in_roles || "Latch D to Q" in $out_roles} {
    return "data pin"
  }
  if {![llength $out_roles]} {
    return "load without a timing check"
  }
  return ""
}

# Walk from a port through wires and combinational cells alone, and return
# {name kind pin} of every endpoint met.
proc trace_fanout {port_pin} {
  global follow_roles
  set queue [$port_pin vertices]
  set seen [dict create]
  set endpoints {}
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    if {[dict exists $seen $vertex]} continue
    dict set seen $vertex 1
    set pin [$vertex pin]
    if {$pin ne $port_pin} {
      set kind [endpoint_kind $vertex]
      if {$kind ne ""} {
        lappend endpoints [list [get_full_name $pin] $kind $pin]
      }
    }
    foreach edge [edges $vertex out] {
      if {[$edge role] in $follow_roles} {
        lappend queue [$edge to]
      }
    }
  }
  return [lsort -index 0 $endpoints]
}

# Walk back from a pin in the same way, and return the ports met.
proc source_ports {pin} {
  global follow_roles
  set queue [$pin vertices]
  set seen [dict create]
  set ports {}
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    if {[dict exists $seen $vertex]} continue
    dict set seen $vertex 1
    if {[[$vertex pin] is_top_level_port]} {
      lappend ports [get_full_name [$vertex pin]]
    }
    foreach edge [edges $vertex in] {
      if {[$edge role] in $follow_roles} {
        lappend queue [$edge from]
      }
    }
  }
  return $ports
}

# Describe the worst path found: its slack, its clock or exception, and the
# cell arc by which it reaches the register output named. Take all of it at
# once, because the next search frees the path.
proc describe_path {output args} {
  set path_end [find_timing_paths {*}$args]
  if {![llength $path_end]} {
    return "no path"
  }
  set slack [sta::format_time [$path_end slack] 1]
  if {$slack >= 0} {
    set slack "+$slack"
  }
  set clock [$path_end target_clk]
  if {[$path_end is_path_delay]} {
    set check "under max_delay from the pin alone"
  } elseif {$clock eq "NULL"} {
    set check "unclocked"
  } else {
    set check "at [get_name $clock]"
  }
  set arc unknown
  set output_name [get_full_name $output]
  foreach pin [[$path_end path] pins] {
    if {[$pin instance] ne [$output instance] || [get_full_name $pin] eq $output_name} continue
    foreach edge [edges [lindex [$pin vertices] 0] out] {
      if {[get_full_name [[$edge to] pin]] eq $output_name} {
        set arc "[get_name [$pin port]] -> [get_name [$output port]] ([$edge role])"
      }
    }
  }
  return "$slack ps $check, arc $arc"
}

# Check the inputs
foreach name {RESET_NETLIST RESET_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set netlist $::env(RESET_NETLIST)
set sdc_file $::env(RESET_SDC)

# List the libraries that synthesis reads
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach vt {LVT SLVT RVT} {
  lappend liberty_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/fakeregfile_128x64.lib

foreach file [list $netlist $sdc_file {*}$liberty_files] {
  if {![file isfile $file] || ![file readable $file]} {
    give_up "$file is missing"
  }
}

# Silence the kit's timing groups on output pins (1212) and the constraints'
# exceptions on lane pins (1551), which need the lane's timing view.
suppress_msg 1212 1551

# Read the libraries and the netlist
puts "reset-paths: reading [llength $liberty_files] ASAP7 SS libraries"
foreach file $liberty_files {
  if {[catch {read_liberty $file} message]} {
    give_up "$file: $message"
  }
}

puts "reset-paths: reading $netlist"
if {[catch {read_verilog $netlist} message]} {
  give_up "$netlist: $message"
}
if {[catch {link_design rast_top} message]} {
  give_up "rast_top does not link: $message"
}

# Refuse any other cell without a Liberty model, because a trace cannot see
# through it.
set leaf_instances {}
set unknown_cells {}
set lane_count 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  lappend leaf_instances $instance
  if {[$instance liberty_cell] eq "NULL"} {
    set cell_name [get_property $instance ref_name]
    if {$cell_name in $black_box_cells} {
      incr lane_count
    } else {
      lappend unknown_cells $cell_name
    }
  }
}
$iterator finish
if {[llength $unknown_cells]} {
  give_up "no Liberty model for [lsort -unique $unknown_cells]"
}
puts "reset-paths: linked [llength $leaf_instances] instances, $lane_count of them lanes read as black boxes"

# Trace each reset pin
set failed 0
foreach {port sync clock} $reset_pins {
  set port_pin [[sta::top_instance] find_pin $port]
  if {$port_pin eq "NULL"} {
    give_up "rast_top has no port $port"
  }

  # find the first stage
  set first_stage {}
  foreach instance $leaf_instances {
    if {[regexp "^${sync}\[./\]reset_stage1(\[^0-9A-Za-z\]|\$)" [get_full_name $instance]]} {
      lappend first_stage $instance
    }
  }
  set first_name "$sync.reset_stage1"
  set first_clocked 0
  if {[llength $first_stage] == 1} {
    set first_name [get_full_name $first_stage]
    foreach pin [get_pins -of_objects $first_stage] {
      if {[endpoint_kind [lindex [$pin vertices] 0]] eq "clock pin" && $clock in [source_ports $pin]} {
        set first_clocked 1
      }
    }
    puts "reset-paths: $port: first stage of $sync is $first_name,\
      [expr {$first_clocked ? "clocked from $clock" : "not clocked from $clock"}]"
  } else {
    puts "reset-paths: $port: [llength $first_stage] registers match the first stage of $sync"
  }

  # list the endpoints
  puts "reset-paths: $port: tracing the fanout up to the first register"
  set endpoints [trace_fanout $port_pin]
  set first_data 0
  set set_clear 0
  set other 0
  set shown 0
  foreach endpoint $endpoints {
    lassign $endpoint name kind pin
    set note ""
    if {$kind eq "data pin" && $first_clocked && [$pin instance] eq $first_stage} {
      incr first_data
      set note ", first stage of $sync"
    } elseif {$kind eq "asynchronous set or clear"} {
      incr set_clear
    } else {
      incr other
    }
    if {[incr shown] <= $endpoint_limit} {
      puts "reset-paths: $port endpoint $name ($kind$note)"
    }
  }
  if {$shown > $endpoint_limit} {
    puts "reset-paths: $port: [expr {$shown - $endpoint_limit}] more endpoints not listed"
  }

  # judge the pin
  set reasons {}
  if {$set_clear} {
    lappend reasons "asynchronous set or clear pins $set_clear"
  }
  if {$other} {
    lappend reasons "other endpoints $other"
  }
  if {!$first_data} {
    lappend reasons "the data pin of $first_name clocked from $clock is not reached"
  }
  if {[llength $reasons]} {
    incr failed
    puts "reset-paths: $port FAIL: [join $reasons {, }]"
  } else {
    puts "reset-paths: $port PASS: its one endpoint is the data pin of $first_name"
  }
}

# Time the ring synchronizer's output into the crossing
puts "reset-paths: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  give_up "$sdc_file: $message"
}

set second_stage [get_cells -quiet -hierarchical {u_ring_reset?reset_stage2*}]
set hold_register [get_pins -quiet -hierarchical {u_cfg_cross?hold_set*/D}]
set request_flop [get_pins -quiet -hierarchical {u_cfg_cross?request?*/D}]
if {[llength $second_stage] != 1 || ![llength $hold_register] || [llength $request_flop] != 1} {
  give_up "the ring synchronizer's second stage, hold_set or request is not found by name"
}
set second_output [get_pins -of_objects $second_stage -filter "direction == output"]
puts "reset-paths: ring_rst_n synchronizer output is [get_full_name $second_output]"
set targets [list "hold register" $hold_register "request flop" $request_flop]
set summary {}

# report the clocked paths
foreach {label target} $targets {
  puts "reset-paths: clocked paths from [get_full_name $second_stage] to the $label"
  report_checks -from $second_stage -through $second_output -to $target -path_delay min_max \
    -fields {input_pin} -digits 1
  foreach delay {max min} check {setup hold} {
    lappend summary "synchronizer output to $label, $check: [describe_path $second_output \
      -from $second_stage -through $second_output -to $target -path_delay $delay]"
  }
}

# look for the assertion edge with the default arcs
foreach {label target} $targets {
  lappend summary "ring_rst_n through the synchronizer output to $label, default arcs: [describe_path \
    $second_output -from [get_ports ring_rst_n] -through $second_output -to $target -path_delay max -unconstrained]"
}

# Enable the set and clear arcs, which STA leaves out by default, to find
# the assertion edge from the pin through the synchronizer's output. Do it
# last, because the extra arcs change the slew at that output.
sta::set_preset_clr_arcs_enabled 1
foreach {label target} $targets {
  puts "reset-paths: assertion path from ring_rst_n through the synchronizer output to the $label,\
    set and clear arcs enabled"
  report_checks -from [get_ports ring_rst_n] -through $second_output -to $target -path_delay max \
    -fields {input_pin} -digits 1 -unconstrained
  lappend summary "ring_rst_n through the synchronizer output to $label, set and clear arcs: [describe_path \
    $second_output -from [get_ports ring_rst_n] -through $second_output -to $target -path_delay max -unconstrained]"
}
sta::set_preset_clr_arcs_enabled 0

foreach line $summary {
  puts "reset-paths: timing $line"
}

if {$failed} {
  puts "reset-paths: FAIL"
  exit 1
}
puts "reset-paths: PASS"
