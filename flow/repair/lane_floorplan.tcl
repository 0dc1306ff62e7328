# Render lane floorplan of release 2.1

# Release 1.0's floorplan: notch, pins and scan flops.
source $::env(LANE_FLOW_DIR)/floorplan.tcl

# Release 1.0's floorplan holds the M5 straps 0.2 um clear of the notch, so
# west of the notch they start above the lower rail of the first row over it.
# That rail then gets no via from M5 and is fed only along itself from the
# east of the notch: 40 um of 18 nm rail, which read 3.28% of static drop at
# the trimmer's registers in the first layout of release 2.1. Cut the west end
# of every row whose lower rail lies below the straps' start, so that no cell
# sits on such a rail.
set strap_start [expr {$notch_y + round(0.2 * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] >= $notch_x || [$row_box yMin] > $strap_start + [$row_box dy]} {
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
  puts [format "floorplan: row %s at y %.3f um starts at x %.3f um, clear of the notch's straps" \
    $name [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}]]
}
