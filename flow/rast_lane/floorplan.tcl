# Render lane floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Keep the notch in the south-west corner free of cells and wires, because
# the top puts the monitor keep-out there in one lane of the south row.
set notch_x [expr {round($::env(LANE_NOTCH_WIDTH) * $dbu)}]
set notch_y [expr {round($::env(LANE_NOTCH_HEIGHT) * $dbu)}]
puts "floorplan: notch $::env(LANE_NOTCH_WIDTH) x $::env(LANE_NOTCH_HEIGHT) um"

# Cut the rows that reach into the notch, and the row above it too, since
# that row's lower rail would straddle the notch edge.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] > $notch_y || [$row_box xMin] >= $notch_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set new_x [expr {int(ceil(double($notch_x - [$row_box xMin]) / $site_width)) * $site_width + [$row_box xMin]}]
  set sites [expr {([$row_box xMax] - $new_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $new_x $y $orient HORIZONTAL $sites $site_width
}

# block placement and every routing layer of the lane over the notch
odb::dbBlockage_create $block 0 0 $notch_x $notch_y
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] 0 0 $notch_x $notch_y
}

# Widen the blockage by 0.2 um on the strap layers, so that the power grid
# stops clear of the notch, as the top's grid does at the keep-out.
set strap_halo [expr {round(0.2 * $dbu)}]
foreach layer_name {M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] 0 0 \
    [expr {$notch_x + $strap_halo}] [expr {$notch_y + $strap_halo}]
}

source $::env(LANE_FLOW_DIR)/pins.tcl

# Swap in the scan flops, unless the netlist already holds revision A's.
if {$::env(SCAN_INSERT)} {
  source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
}
