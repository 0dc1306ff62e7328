# Supply grid at the open notches

# The channel grid runs into the open notch of every lane, where pdngen meets
# the lanes' own grid. Two of its shapes there break rules that the router
# cannot mend in supply wires, so both are taken out before routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wide_spacing [expr {round(0.072 * $dbu)}]

# return the boxes of a supply net's special wires on LAYER, or its vias
# when CUT is given
proc supply_boxes {net layer_name {cut ""}} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {$cut ne ""} {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[string match $cut [$via getName]]} {
          lappend boxes $box
        }
      } elseif {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc overlap {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Drop an M6-M7 via array that lies on a larger one. Where an M7 strap
# crosses a notch edge, both grids connect the same crossing, and their cuts
# break the V6 spacing rule.
set dropped 0
foreach net_name {VDD VSS} {
  set vias [supply_boxes [$block findNet $net_name] "" via6_7*]
  array unset bins
  foreach box $vias {
    lappend bins([expr {[$box xMin] / 2000}],[expr {[$box yMin] / 2000}]) $box
  }
  set doubled {}
  foreach box $vias {
    set bin_x [expr {[$box xMin] / 2000}]
    set bin_y [expr {[$box yMin] / 2000}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists bins([expr {$bin_x + $dx}],[expr {$bin_y + $dy}])]} {
          continue
        }
        foreach other $bins([expr {$bin_x + $dx}],[expr {$bin_y + $dy}]) {
          if {$other ne $box && [overlap $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              && $area < double([$other getDX]) * [$other getDY]} {
            lappend doubled $box
          }
        }
      }
    }
  }
  foreach box [lsort -unique $doubled] {
    odb::dbSBox_destroy $box
    incr dropped
  }
}
puts "supply grid: $dropped doubled M6-M7 via arrays dropped at the notch edges"

# Cut back an M6 strap that runs along a lane's edge from its notch past the
# notch corner, nearer to the lane's obstruction than the wide wire spacing,
# and drop its vias there. pdngen stretches such a strap across the corner to
# the M7 strap over it.
set notch_width [expr {round($::env(RAST_NOTCH_WIDTH) * $dbu)}]
set cut_back 0
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} {
    continue
  }
  set outline [$lane getBBox]
  set corner_x [expr {[$outline xMin] + $notch_width}]
  set north [expr {[$lane getOrient] eq "MX"}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach strap [supply_boxes $net M6] {
      if {$north} {
        set gap [expr {[$strap yMin] - [$outline yMax]}]
      } else {
        set gap [expr {[$outline yMin] - [$strap yMax]}]
      }
      if {$gap < 0 || $gap >= $wide_spacing || [$strap xMin] >= $corner_x
          || [$strap xMax] <= $corner_x - $wide_spacing} {
        continue
      }

      # drop the vias past the cut, and end the strap before the first one
      set end_x [expr {$corner_x - $wide_spacing}]
      foreach via [concat [supply_boxes $net "" via6_7*] [supply_boxes $net "" via5_6*]] {
        if {[overlap $via $end_x [$strap yMin] [$strap xMax] [$strap yMax]]} {
          set end_x [expr {min($end_x, [$via xMin])}]
          odb::dbSBox_destroy $via
        }
      }
      set swire [$strap getSWire]
      set layer [$strap getTechLayer]
      set shape [$strap getWireShapeType]
      set box [list [$strap xMin] [$strap yMin] $end_x [$strap yMax]]
      odb::dbSBox_destroy $strap
      odb::dbSBox_create $swire $layer {*}$box $shape
      incr cut_back
      puts [format "supply grid: %s strap at y %.3f um cut back to x %.3f um beside %s" $net_name \
        [expr {[lindex $box 1] / double($dbu)}] [expr {$end_x / double($dbu)}] [$lane getName]]
    }
  }
}
puts "supply grid: $cut_back M6 straps cut back at notch corners"
