# Render lane ECO timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_3_fill.odb 5_eco_start.sdc
source $::env(PROJECT_ROOT)/flow/eco/eco_common.tcl

set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Time the patched lane on its own extracted wires, read into each corner as
# sign-off reads them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_eco_repair.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
eco_report_timing "patched and routed, before the repair"

# The repair may touch only the patch: its own cells and nets, and the
# release's nets that the patch reads, which it may buffer. Every release
# cell and every other release net stays as it is.
set start_cells [dict create]
set source [open $::env(RESULTS_DIR)/eco_start_status.txt]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 2} {
    dict set start_cells [lindex $line 0] [lindex $line 1]
  }
}
close $source
set patch_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set patch_nets [$net getName] 1
    }
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco: repair holds $held_cells release cells and $held_nets nets, and may work on [dict size $patch_nets] nets"

# Snapshot each patch net's pins, to find what the repair changes.
proc eco_net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach name [dict keys $patch_nets] {
  dict set before $name [eco_net_pins [$block findNet $name]]
}

# Repair with the fillers out, the release cells locked and the frozen
# flow's cells barred, except the hold buffer HB1xp67: as a release net's own
# buffer it loads that net with 0.32 fF, against 0.53 fF for BUFx2.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(ECO_REPAIR_ALLOW)
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Where a path still lacks the margin, swap its cells of the L and R flavours,
# the release's and the patch's, to their SL twins in place. The twins share
# outline and pins, so no wire changes. A swap that leaves a path from the
# cell under the hold margin is taken back.
proc eco_hold_slack {inst} {
  set worst 1e30
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set slack [get_property [sta::db_to_sta_pin $term] slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set db [ord::get_db]
set swapped [dict create]
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SWAP_MARGIN) -sort_by_slack]
  set swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set term [sta::sta_to_db_pin [get_property $point pin]]
      if {$term eq "NULL" || [catch {$term getInst} inst]} {
        continue
      }
      if {[dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      if {[eco_hold_slack $inst] < $::env(HOLD_SLACK_MARGIN)} {
        $inst swapMaster $master
      } else {
        dict set swapped [$inst getName] [$master getName]
        incr swaps
      }
      $inst setDoNotTouch $held
    }
  }
  puts "eco: swap round $round, [llength $paths] paths under $::env(ECO_SWAP_MARGIN) ps, $swaps cells to SL"
  if {$swaps == 0} {
    break
  }
}
set swap_file [open $::env(RESULTS_DIR)/eco_swaps.txt w]
dict for {name master} $swapped {
  puts $swap_file "$name $master"
}
close $swap_file
eco_report_timing "repaired, [dict size $swapped] cells swapped to SL"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Route again every net whose pins the repair changed or moved.
set changed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set name [$net getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_pins $net]} {
        dict set changed $name 1
      }
    }
  }
}
dict for {name pins} $before {
  set net [$block findNet $name]
  if {$net ne "NULL" && $pins ne [eco_net_pins $net]} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: the repair changed [dict size $changed] nets"
set touched_file [open $::env(RESULTS_DIR)/eco_repair_nets.txt w]
puts $touched_file [join [lsort [dict keys $changed]] "\n"]
close $touched_file
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_repair_congestion.rpt
eco_report_timing "repaired, global route of the changed nets"
orfs_write_db $::env(RESULTS_DIR)/5_eco_4_repair.odb

eco_detailed_route
orfs_write_db $::env(RESULTS_DIR)/5_eco_5_route.odb

# Give every cell its start status and free it again, then fill.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
