# Render lane macro cluster, release 2.1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lane_width [expr {[$die xMax] / double($dbu)}]
set lane_height [expr {[$die yMax] / double($dbu)}]

# find the four tile buffers and the four record FIFO macros, and sort them
# by layer and by ping-pong buffer or word half
set tile_buffers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {[regexp {ram_(shf|abs)([01])} [$inst getName] -> layer buffer]} {
    dict set tile_buffers $layer$buffer $inst
  } elseif {[regexp {span_(shf|abs).*u_fifo.*u_(low|high)} [$inst getName] -> layer half]} {
    dict set tile_buffers fifo_$layer$half $inst
  } else {
    error "macros: macro [$inst getName] is neither a tile buffer nor a record FIFO"
  }
}
if {[dict size $tile_buffers] != 8} {
  error "macros: found [dict size $tile_buffers] macros, expected 8"
}

set master [[dict get $tile_buffers shf0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# The shifter pair stands west of the absorber pair, with all read and write
# pins facing the logic channel between them. The shifter column is flipped,
# because the pins lie on each macro's left edge. The channel leaves rows of
# at least 14 um for taps inside the row halos, and buffer 1 sits over
# buffer 0 with the row halos between them. Each layer's record FIFO pair
# stands west or east of its tile buffers, its pins also facing the
# cluster's centre, across a channel of its own that leaves rows of 14 um.
set channel_width 21.6
set stack_gap 2.16
set fifo_channel_width 16.2
set cluster_width [expr {4 * $macro_width + $channel_width + 2 * $fifo_channel_width}]
set cluster_height [expr {2 * $macro_height + $stack_gap}]

# Centre the cluster on the lane, on the site and row grid. Move it east
# where the lane is too narrow for that, because the tile buffers and their
# halos must stay clear of the notch, through which the top's south strip
# passes the keep-out.
set site_width 0.054
set halo $::env(MACRO_ROWS_HALO_X)
set centred_x [expr {0.5 * $lane_width - 0.5 * $cluster_width}]
set notch_clear_x [expr {$::env(LANE_NOTCH_WIDTH) + $halo}]
set fifo_west_x [expr {ceil(max($centred_x, $notch_clear_x) / $site_width - 1e-6) * $site_width}]
set west_x [expr {round(($fifo_west_x + $macro_width + $fifo_channel_width) / $site_width) * $site_width}]
set east_x [expr {round(($west_x + $macro_width + $channel_width) / $site_width) * $site_width}]
set fifo_east_x [expr {round(($east_x + $macro_width + $fifo_channel_width) / $site_width) * $site_width}]

# Put the tile buffers on a common multiple of the row height and the M4
# track pitch, because their pins are M4 shapes on the west edge and get no
# access point off the track grid.
set macro_y_grid 2.16
set south_y [expr {round((0.5 * $lane_height - 0.5 * $cluster_height) / $macro_y_grid) * $macro_y_grid}]
set north_y [expr {round(($south_y + $macro_height + $stack_gap) / $macro_y_grid) * $macro_y_grid}]

foreach {name x y orientation} [list \
    shf0 $west_x $south_y MY \
    shf1 $west_x $north_y MY \
    abs0 $east_x $south_y R0 \
    abs1 $east_x $north_y R0 \
    fifo_shflow $fifo_west_x $south_y MY \
    fifo_shfhigh $fifo_west_x $north_y MY \
    fifo_abslow $fifo_east_x $south_y R0 \
    fifo_abshigh $fifo_east_x $north_y R0] {
  set inst [dict get $tile_buffers $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-22s %-2s at %.3f %.3f" [$inst getName] $orientation $x $y]
}
