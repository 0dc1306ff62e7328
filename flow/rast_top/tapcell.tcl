# Tap cells

# Split every row that crosses the keep-out, so that no tap, filler or cell
# can land in it. The placement blockage alone does not stop the tap rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(RAST_KEEPOUT) {expr {round($value * $dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set split 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1
      || [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row

  set west_sites [expr {($keepout_x0 - $row_x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x0 + (($keepout_x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_x1 - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
  incr split
}
puts "tap cells: split $split rows at the keep-out"

# Cut rows under the lanes, then place end caps and taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
