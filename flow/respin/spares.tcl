# Spare groups at their planned sites

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# Note the fixed cells of each row (taps), which the groups must not cover.
set row_fixed [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find room for a run of cells of the given width in a row segment, as near
# as possible to x, or return -1.
proc spare_slot {row x width row_fixed} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set taken {}
  if {[dict exists $row_fixed [$box yMin]]} {
    set taken [dict get $row_fixed [$box yMin]]
  }
  set best -1
  set best_distance 0
  set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
        continue
      }
      set clear 1
      foreach span $taken {
        lassign $span t0 t1
        if {$candidate < $t1 && $candidate + $width > $t0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return -1
}

# Create the tie nets.
foreach name [dict get $spares nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "spare: net $name already exists"
  }
  odb::dbNet_create $block $name
}

# Create each group's cells in one row near its site, the row nearest the
# site that has room, and fix them there.
set rows [$block getRows]
set sites [dict get $spares sites]
set by_group [dict create]
foreach cell [dict get $spares cells] {
  dict lappend by_group [dict get $cell group] $cell
}
set farthest 0.0
set report [open $::env(REPORTS_DIR)/spare_placement.txt w]
dict for {group cells} $by_group {
  lassign [lindex $sites $group] site_x site_y
  set x [expr {round($site_x * $dbu)}]
  set y [expr {round($site_y * $dbu)}]
  set masters {}
  set width 0
  foreach cell $cells {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      error "spare: no cell master [dict get $cell master]"
    }
    lappend masters $master
    incr width [$master getWidth]
  }
  set ranked {}
  foreach row $rows {
    set box [$row getBBox]
    set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set x_distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    lappend ranked [list [expr {$row_distance + $x_distance}] $row]
  }
  set placed 0
  foreach entry [lsort -integer -index 0 $ranked] {
    set row [lindex $entry 1]
    set slot [spare_slot $row $x $width $row_fixed]
    if {$slot < 0} {
      continue
    }
    set row_y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set cursor $slot
    foreach cell $cells master $masters {
      set inst [odb::dbInst_create $block $master [dict get $cell name]]
      if {$inst eq "NULL"} {
        error "spare: cannot create [dict get $cell name]"
      }
      dict for {pin net_name} [dict get $cell pins] {
        [$inst findITerm $pin] connect [$block findNet $net_name]
      }
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr cursor [$master getWidth]
    }
    dict lappend row_fixed $row_y [list $slot $cursor]
    set centre_x [expr {($slot + $cursor) / 2.0 / $dbu}]
    set centre_y [expr {$row_y / double($dbu) + 0.135}]
    set distance [expr {hypot($centre_x - $site_x, $centre_y - $site_y)}]
    set farthest [expr {max($farthest, $distance)}]
    puts $report [format "spare_g%02d %.3f %.3f %.3f" $group $centre_x $centre_y $distance]
    set placed 1
    break
  }
  if {!$placed} {
    error "spare: no row has room for group $group near ($site_x, $site_y) um"
  }
}
close $report
foreach name [dict get $spares nets] {
  [$block findNet $name] setDoNotTouch 1
}
global_connect
puts [format "spare: %d groups fixed in the rows, at most %.2f um from their sites" [dict size $by_group] $farthest]
