# Monitor keep-out

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(RAST_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Block placement
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Block routing on M1 to M7, leaving M8 and M9 to the power mesh. From M3 up
# the blockage reaches 0.2 um past the keep-out, because the power grid rounds
# strap ends outward onto the track grid. The M1 and M2 rails stop at the
# keep-out itself, so that the end caps beside it stay on the grid.
set halo 0.2
set exact [lmap value $::env(RAST_KEEPOUT) {expr {round($value * $dbu)}}]
set wide [list [expr {round(($keepout_x0 - $halo) * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
  [expr {round(($keepout_x1 + $halo) * $dbu)}] [expr {round(($keepout_y1 + $halo) * $dbu)}]]
foreach level {1 2 3 4 5 6 7} {
  set box [expr {$level <= 2 ? $exact : $wide}]
  odb::dbObstruction_create $block [$tech findLayer M$level] {*}$box
}

puts "keep-out: ($keepout_x0, $keepout_y0) to ($keepout_x1, $keepout_y1), placement and M1-M7 blocked"
