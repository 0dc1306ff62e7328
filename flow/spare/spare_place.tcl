# Spare cell placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design spare_start.odb spare_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

source $::env(PROJECT_ROOT)/flow/eco/eco_common.tcl

# Read the spare list as a Tcl dictionary.
set spares [exec python3 -c {
import json, sys
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join("{%s} %s" % (key, tcl(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{%s}" % value
print(" ".join("{%s} %s" % (key, tcl(item)) for key, item in json.load(open(sys.argv[1])).items()))
} $::env(SPARE_LIST)]
puts "spare: [dict get $spares groups] groups, [llength [dict get $spares cells]] cells from $::env(SPARE_LIST)"

# Lock every cell of the release where it stands, so that only the spares
# move in the legalization below.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# create the tie nets and the spares at their group's site
foreach name [dict get $spares nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "spare: net $name already exists"
  }
  odb::dbNet_create $block $name
}
set sites [dict get $spares sites]
set added {}
foreach cell [dict get $spares cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "spare: no cell master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  if {$inst eq "NULL"} {
    error "spare: cannot create [dict get $cell name]"
  }
  dict for {pin net_name} [dict get $cell pins] {
    [$inst findITerm $pin] connect [$block findNet $net_name]
  }
  lassign [lindex $sites [dict get $cell group]] x y
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
    [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend added $inst
}
global_connect

# Block the areas that must stay free of spares while they are legalized.
set keepouts {}
if {[info exists ::env(SPARE_KEEPOUT)] && $::env(SPARE_KEEPOUT) ne ""} {
  foreach {x0 y0 x1 y1} $::env(SPARE_KEEPOUT) {
    lappend keepouts [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    puts "spare: no spare in $x0 $y0 $x1 $y1 um"
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}
check_placement -verbose

# Report how far legalization took each spare from its group's site.
set report [open $::env(REPORTS_DIR)/spare_placement.txt w]
set farthest 0.0
foreach inst $added cell [dict get $spares cells] {
  lassign [lindex $sites [dict get $cell group]] x y
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {hypot($cx - $x, $cy - $y)}]
  set farthest [expr {max($farthest, $distance)}]
  puts $report [format "%s %s %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $cx $cy $distance]
}
close $report
puts [format "spare: %d spares placed, at most %.2f um from their group's site" [llength $added] $farthest]

# Note each net's wire, to count the nets that the router changes besides
# the tie nets.
proc spare_wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $wires
}
set start_wires [spare_wires $block]

# Route the tie nets. Every other net keeps its wires.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spare_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/5_spare_1_grt.odb
eco_detailed_route
orfs_write_db $::env(RESULTS_DIR)/5_spare_2_route.odb

# List the nets whose wires the router wrote.
set routed_wires [spare_wires $block]
set rerouted [open $::env(REPORTS_DIR)/spare_nets_rerouted.txt w]
set tie_count 0
set other_count 0
foreach name [lsort [dict keys $routed_wires]] {
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq [dict get $routed_wires $name]} {
    continue
  }
  if {[lsearch -exact [dict get $spares tie_nets] $name] >= 0} {
    incr tie_count
    puts $rerouted "tie $name"
  } else {
    incr other_count
    puts $rerouted "other $name"
  }
}
close $rerouted
puts "spare: the router wrote $tie_count tie nets and changed $other_count other nets"
check_antennas -report_file $::env(REPORTS_DIR)/spare_antennas.log

# Give the start cells their status again, keep the spares in place and fill.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach inst $added {
  $inst setPlacementStatus FIRM
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
