# Render lane functional ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

source $::env(PROJECT_ROOT)/flow/eco/eco_common.tcl

# Read the patch as a Tcl dictionary, every name in braces.
set patch [exec python3 -c {
import json, sys
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join("{%s} %s" % (key, tcl(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{%s}" % value
print(" ".join("{%s} %s" % (key, tcl(item)) for key, item in json.load(open(sys.argv[1])).items()))
} $::env(ECO_PATCH)]
puts "eco: patch $::env(ECO_PATCH)"
puts "eco: changed registers: [join [dict get $patch changed] {, }]"

# Lock every cell of the release where it stands. Only the patch's new cells
# may move in the legalization below.
set status_file [open $::env(RESULTS_DIR)/eco_start_status.txt w]
foreach inst [$block getInsts] {
  puts $status_file [list [$inst getName] [$inst getPlacementStatus]]
}
close $status_file
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# Track the nets that the edits touch, for the global router.
global_route -start_incremental
set touched [dict create]

# create the new nets and cells
foreach name [dict get $patch add_nets] {
  odb::dbNet_create $block $name
}
set added {}
foreach cell [dict get $patch add_cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no cell master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin net_name} [dict get $cell pins] {
    set net [eco_find Net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}

# move the changed registers' pins to their new nets
foreach move [dict get $patch connect] {
  set inst [eco_find Inst [dict get $move inst]]
  set term [$inst findITerm [dict get $move pin]]
  set old_net [$term getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
    $term disconnect
  }
  set net [eco_find Net [dict get $move net]]
  $term connect $net
  dict set touched [$net getName] 1
  puts "eco: [dict get $move inst]/[dict get $move pin] moved to [dict get $move net]"
}

# sweep the dead cells and nets
set removed 0
foreach name [dict get $patch remove_cells] {
  set inst [eco_find Inst $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach name [dict get $patch remove_nets] {
  set net [eco_find Net $name]
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
global_connect
puts [format "eco: %d cells added, %d removed, %d nets touched" [llength $added] $removed [dict size $touched]]

# Give each release net that the new cells read a buffer of its own beside
# its driver, and hang the new cells on that buffer. Most of these nets are
# sums and carries of the blend's adders, driven by single-strength full
# adders on paths with a few ps of slack, which the new cells' pins and wires
# would otherwise slow by over 100 ps.
set new_nets [dict create]
foreach name [dict get $patch add_nets] {
  dict set new_nets $name 1
}
set readers [dict create]
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal] || [dict exists $new_nets [$net getName]]} {
      continue
    }
    dict lappend readers [$net getName] $term
  }
}
set isolation_master [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
set isolated {}
set index 0
foreach name [lsort [dict keys $readers]] {
  set net [$block findNet $name]
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block $isolation_master eco_iso_cell_$index]
  set output [odb::dbNet_create $block eco_iso_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach term [dict get $readers $name] {
    $term disconnect
    $term connect $output
  }
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set touched eco_iso_net_$index 1
  lappend isolated $buffer
  incr index
}
global_connect
puts "eco: [llength $isolated] release nets read through a buffer of their own ($::env(ECO_ISOLATION_BUFFER))"

# Place each new cell at the middle of the cells it connects to, then
# legalize it beside them.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ($pass == 0 && [lsearch -exact $added $other_inst] >= 0)} {
          continue
        }
        set box [$other_inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    }
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# report how far legalization took each new cell
set moved 0.0
foreach inst $added {
  set box [$inst getBBox]
  puts [format "eco: placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Route the touched nets again from scratch, so that no wire still ends on a
# pin that has gone.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_file [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/5_eco_1_grt.odb

# detailed routing with the frozen flow's settings
eco_detailed_route
orfs_write_db $::env(RESULTS_DIR)/5_eco_2_route.odb
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the gaps again, with the start cells still locked.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_eco_3_fill.odb
