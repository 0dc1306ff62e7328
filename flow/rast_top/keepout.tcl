# Monitor keep-out

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(RAST_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Block placement
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Block routing on M1 to M7, leaving M8 and M9 to the power mesh
set box [lmap value $::env(RAST_KEEPOUT) {expr {round($value * $dbu)}}]
foreach level {1 2 3 4 5 6 7} {
  odb::dbObstruction_create $block [$tech findLayer M$level] {*}$box
}

puts "keep-out: ($keepout_x0, $keepout_y0) to ($keepout_x1, $keepout_y1), placement and M1-M7 blocked"
