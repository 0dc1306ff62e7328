# Placement regions

# Keep the merge's registers in the east strip beside the pixel pins. Their
# enables come from the pixel readies, which arrive late, and the placer
# otherwise spreads them back along the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width $::env(RAST_DIE_WIDTH_$::env(RAST_REVISION_TAG))
set east_strip $::env(RAST_STRIP_EAST_$::env(RAST_REVISION_TAG))

set region [odb::dbRegion_create $block merge_east]
odb::dbBox_create $region [expr {round(($die_width - $east_strip) * $dbu)}] 0 \
  [expr {round($die_width * $dbu)}] [expr {round($::env(RAST_DIE_HEIGHT) * $dbu)}]
set group [odb::dbGroup_create $region merge_east]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_merge.*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "regions: $members merge cells held in the east strip"
