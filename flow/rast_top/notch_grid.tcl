# Supply grid beside the lanes

# The channel grid meets the lanes' edges and runs into their open notches,
# where pdngen leaves shapes that break rules which the router cannot mend in
# supply wires. They are taken out before routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wide_spacing [expr {round(0.072 * $dbu)}]

# return the boxes of a supply net's special wires on LAYER_NAME
proc supply_wires {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# return the boxes of a supply net's vias from layer BOTTOM to layer TOP
proc supply_vias {net bottom top} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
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
  set vias [supply_vias [$block findNet $net_name] M6 M7]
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

# Cut back an M6 strap that runs along a lane's edge nearer to the lane's
# obstruction than the wide wire spacing, where its end meets that stretch of
# edge, and drop its vias there. pdngen ends such straps at the lane's corner,
# or stretches one across a notch corner to the M7 strap over it.
set notch_width [expr {round($::env(RAST_NOTCH_WIDTH) * $dbu)}]
set cut_back 0
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} {
    continue
  }
  set outline [$lane getBBox]
  set notch_on_top [expr {[$lane getOrient] eq "MX"}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach strap [supply_wires $net M6] {
      # find the lane edge beside the strap, and the stretch of it that the
      # lane obstructs
      if {[$strap yMin] >= [$outline yMax]} {
        set gap [expr {[$strap yMin] - [$outline yMax]}]
        set notch_edge $notch_on_top
      } elseif {[$strap yMax] <= [$outline yMin]} {
        set gap [expr {[$outline yMin] - [$strap yMax]}]
        set notch_edge [expr {!$notch_on_top}]
      } else {
        continue
      }
      set blocked_x0 [expr {[$outline xMin] + ($notch_edge ? $notch_width : 0)}]
      set blocked_x1 [$outline xMax]
      if {$gap >= $wide_spacing || [$strap xMax] <= $blocked_x0 - $wide_spacing
          || [$strap xMin] >= $blocked_x1 + $wide_spacing} {
        continue
      }

      # keep the part of the strap on the far side of its end, and drop the
      # vias beyond the cut
      set x0 [$strap xMin]
      set x1 [$strap xMax]
      if {$x0 < $blocked_x0} {
        set x1 [expr {$blocked_x0 - $wide_spacing}]
      } else {
        set x0 [expr {$blocked_x1 + $wide_spacing}]
      }
      foreach via [concat [supply_vias $net M5 M6] [supply_vias $net M6 M7]] {
        if {[overlap $via [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
            && ([$via xMax] > $x1 || [$via xMin] < $x0)} {
          if {[$via xMin] < $x1 && [$via xMax] > $x1} {
            set x1 [$via xMin]
          }
          if {[$via xMax] > $x0 && [$via xMin] < $x0} {
            set x0 [$via xMax]
          }
          odb::dbSBox_destroy $via
        }
      }
      set swire [$strap getSWire]
      set layer [$strap getTechLayer]
      set shape [$strap getWireShapeType]
      set y0 [$strap yMin]
      set y1 [$strap yMax]
      odb::dbSBox_destroy $strap
      if {$x1 > $x0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      }
      incr cut_back
      puts [format "supply grid: %s strap at y %.3f um kept from x %.3f to %.3f um beside %s" $net_name \
        [expr {$y0 / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [$lane getName]]
    }
  }
}
puts "supply grid: $cut_back M6 straps cut back beside the lanes"
