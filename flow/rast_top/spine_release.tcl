# Spine density limit released

# Take the spine's density limit off before legalization, which refuses the
# fixed taps under it. The cells stay where global placement put them.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    puts "placement: spine density limit taken off before legalization"
  }
}
