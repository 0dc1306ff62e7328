# Render lane routing set-up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_layer [[ord::get_db_tech] findLayer M5]

# Keep M5 off the tile buffers' pin columns, over the buffers' full height,
# so that the router enters every pin on M4 from the logic channel. Where an
# M5 track runs over a column, the router otherwise drops vias onto the pins
# from above and leaves hundreds of spacing violations along it.
set margin [expr {round(0.036 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_x {}
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "SIGNAL"} {
      lappend pin_x [[$pin getBBox] xMin] [[$pin getBBox] xMax]
    }
  }
  set x_min [expr {[tcl::mathfunc::min {*}$pin_x] - $margin}]
  set x_max [expr {[tcl::mathfunc::max {*}$pin_x] + $margin}]
  set outline [$inst getBBox]
  odb::dbObstruction_create $block $strap_layer $x_min [$outline yMin] $x_max [$outline yMax]
  puts [format "routing: M5 kept off the pins of %s, x %.3f to %.3f um" [$inst getName] \
    [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}]]
}
