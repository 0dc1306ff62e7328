# Channel cell density

# Hold the vertical channels between the strips and the spine to a low cell
# density, so that the output strips' stages and the merge stay in the north
# and south strips and the east strip. Left free, the last stages of the
# streams of u_lane1 and u_lane3 settle in channel 2, and their data then
# runs east along the spine to the pixel pins beside it.
set die_width $::env(RAST_DIE_WIDTH_$::env(RAST_REVISION_TAG))
set lane_width $::env(RAST_LANE_WIDTH_$::env(RAST_REVISION_TAG))
set columns $::env(RAST_COLUMN_X_$::env(RAST_REVISION_TAG))
set south_y1 [expr {$::env(RAST_STRIP_SOUTH) + 2.0}]
set spine_y0 [expr {$::env(RAST_STRIP_SOUTH) + $::env(RAST_LANE_HEIGHT) - 2.0}]
set spine_y1 [expr {$spine_y0 + $::env(RAST_SPINE) + 4.0}]
set north_y0 [expr {$::env(RAST_DIE_HEIGHT) - $::env(RAST_STRIP_NORTH) - 2.0}]
set channel_density 3
set free_halves [expr {[info exists ::env(RESPIN_FREE_CHANNELS)] ? $::env(RESPIN_FREE_CHANNELS) : {}}]
set channel 0
foreach {west east} [list [expr {[lindex $columns 0] + $lane_width}] [lindex $columns 1] \
                          [expr {[lindex $columns 1] + $lane_width}] [lindex $columns 2]] {
  incr channel
  foreach half {south north} y0 [list $south_y1 $spine_y1] y1 [list $spine_y0 $north_y0] {
    if {"$channel:$half" in $free_halves} {
      puts "placement: the $half half of channel $channel left free"
      continue
    }
    create_blockage -region [list $west $y0 $east $y1] -max_density $channel_density
    puts "placement: the $half half of channel $channel, x $west to $east um, held to $channel_density% cell density"
  }
}

# Hold the east strip to the same density south of the lowest pixel pin and
# north of the highest, where every stream turns from its strip into the
# east strip, so that the turning wires do not compete with the merge's pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_ys {}
foreach port [$block getBTerms] {
  if {[string match "pix*" [$port getName]]} {
    set box [$port getBBox]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set pin_ys [lsort -real $pin_ys]
set east_x0 [expr {$die_width - $::env(RAST_STRIP_EAST_$::env(RAST_REVISION_TAG))}]
set corner_south [list $east_x0 $::env(RAST_STRIP_SOUTH) $die_width [expr {[lindex $pin_ys 0] - 1.0}]]
set corner_north [list $east_x0 [expr {[lindex $pin_ys end] + 1.0}] $die_width \
  [expr {$::env(RAST_DIE_HEIGHT) - $::env(RAST_STRIP_NORTH)}]]
foreach corner [list $corner_south $corner_north] {
  create_blockage -region $corner -max_density $channel_density
  puts "placement: east strip from y [lindex $corner 1] to [lindex $corner 3] um held to $channel_density% cell density"
}
