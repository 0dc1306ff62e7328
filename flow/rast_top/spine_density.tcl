# Spine cell density

# Hold the spine to a low cell density, so that the dispatcher and the merge
# spread into the west and east strips and leave the spine's horizontal
# tracks to the record and configuration buses. Only the strips and the spine
# carry horizontal wires, because the lanes take M1 to M6.
set spine_y0 [expr {$::env(RAST_STRIP_SOUTH) + $::env(RAST_LANE_HEIGHT)}]
set spine_y1 [expr {$spine_y0 + $::env(RAST_SPINE)}]
set die_width $::env(RAST_DIE_WIDTH_$::env(RAST_REVISION_TAG))
set spine_density 20
create_blockage -region [list 0 $spine_y0 $die_width $spine_y1] -max_density $spine_density
puts "placement: spine from y $spine_y0 to $spine_y1 um held to $spine_density% cell density"
