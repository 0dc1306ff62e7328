# Metal-only change on spare cells

source $::env(PROJECT_ROOT)/flow/eco/eco_common.tcl

# Read the change file before the database, so that a refused change costs
# nothing. It may only declare nets and join pins to them, because any other
# edit would touch the base layers.
proc metal_refuse {line_number text reason} {
  puts "metal: REFUSED line $line_number: $text"
  puts "metal: REFUSED $reason"
  exit 1
}

set new_nets {}
set connections {}
set change [open $::env(METAL_CHANGE)]
set line_number 0
while {[gets $change text] >= 0} {
  incr line_number
  set text [string trim [regsub {#.*$} $text ""]]
  if {$text eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2 || [string first / [lindex $words 1]] >= 0} {
        metal_refuse $line_number $text "a net line names one new net, without a slash"
      }
      if {[lsearch -exact $new_nets [lindex $words 1]] >= 0} {
        metal_refuse $line_number $text "the net is declared twice"
      }
      lappend new_nets [lindex $words 1]
    }
    connect {
      if {[llength $words] != 3 || [string first / [lindex $words 1]] < 0} {
        metal_refuse $line_number $text "a connect line names one INSTANCE/PIN and one net or INSTANCE/PIN"
      }
      lappend connections [list $line_number [lindex $words 1] [lindex $words 2]]
    }
    default {
      metal_refuse $line_number $text "only net and connect lines are allowed; a cell may not be added, removed, moved or resized"
    }
  }
}
close $change
puts "metal: $::env(METAL_CHANGE): [llength $new_nets] new nets, [llength $connections] connections"

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

proc metal_pin {line_number text name} {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set pin [string range $name [expr {$split + 1}] end]
  if {[catch {eco_find Inst $inst_name} inst]} {
    metal_refuse $line_number $text "no instance $inst_name in the database, and the change may not add one"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    metal_refuse $line_number $text "$inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Note every cell as it stands, to prove afterwards that none changed.
proc metal_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_cells [metal_cells $block]

# Resolve every pin and net on the start database, before any edit.
set planned {}
foreach connection $connections {
  lassign $connection line_number pin_name target
  set text "connect $pin_name $target"
  set iterm [metal_pin $line_number $text $pin_name]
  if {[lsearch -exact $new_nets $target] >= 0} {
    set net_name $target
  } elseif {[string first / $target] >= 0} {
    set source [metal_pin $line_number $text $target]
    set net [$source getNet]
    if {$net eq "NULL"} {
      metal_refuse $line_number $text "$target is on no net"
    }
    set net_name [$net getName]
  } else {
    metal_refuse $line_number $text "$target is neither a declared new net nor INSTANCE/PIN"
  }
  lappend planned [list $iterm $pin_name $net_name]
}

# Lock every cell where it stands, fill included.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# make the connections
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name already exists"
  }
  odb::dbNet_create $block $name
}
set touched [dict create]
set report [open $::env(REPORTS_DIR)/metal_connections.txt w]
foreach item $planned {
  lassign $item iterm pin_name net_name
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old ne "NULL"} {
    dict set touched $old_name 1
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
  dict set touched $net_name 1
  puts $report "$pin_name $old_name -> $net_name"
}
close $report

# Every touched net must have one driver and at least one load.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr drivers [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
  if {$drivers != 1 || $loads == 0} {
    error "metal: net $name has $drivers drivers and $loads loads after the change"
  }
}

# Drop the touched nets' wires, so that only they are routed again.
proc metal_wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $wires
}
set start_wires [metal_wires $block]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $touched] nets touched, their wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/5_metal_1_grt.odb
eco_detailed_route
orfs_write_db $::env(RESULTS_DIR)/5_metal_2_route.odb

# List the nets whose wires the router wrote.
set routed_wires [metal_wires $block]
set rerouted [open $::env(REPORTS_DIR)/metal_nets_rerouted.txt w]
set touched_count 0
set other_count 0
foreach name [lsort [dict keys $routed_wires]] {
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq [dict get $routed_wires $name]
      && ![dict exists $touched $name]} {
    continue
  }
  if {[dict exists $touched $name]} {
    incr touched_count
    puts $rerouted [format "touched %s %.2f" $name [expr {[lindex [dict get $routed_wires $name] 0] / double($dbu)}]]
  } else {
    incr other_count
    puts $rerouted "other $name"
  }
}
close $rerouted
puts "metal: the router wrote $touched_count touched nets and changed $other_count other nets"
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log

# Prove that no cell was added, removed, moved, flipped or resized.
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
set end_cells [metal_cells $block]
if {[dict size $end_cells] != [dict size $start_cells]} {
  error "metal: [dict size $start_cells] cells before the change and [dict size $end_cells] after"
}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $cell} {
    error "metal: cell $name changed"
  }
}
puts "metal: [dict size $end_cells] cells, each with its master, place and orientation of the start"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
