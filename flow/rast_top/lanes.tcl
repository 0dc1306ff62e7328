# Lane placement

set columns $::env(RAST_COLUMN_X_$::env(RAST_REVISION_TAG))
lassign $::env(RAST_ROW_Y) south_y north_y

# Mirror the north row so that every lane's input edge faces the spine
foreach {name row column} $::env(RAST_LANE_PLACES) {
  set x [lindex $columns $column]
  if {$row eq "north"} {
    set y $north_y
    set orientation MX
  } else {
    set y $south_y
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts "lanes: $name at ($x, $y) $orientation"
}
