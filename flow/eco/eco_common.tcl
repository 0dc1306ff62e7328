# Render lane ECO procedures

# Look a name up as written and then with its brackets escaped, since the
# database keeps a bus bit of an escaped Verilog name as name\[N\].
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "eco: no [string tolower $kind] named $name"
  }
  return $object
}

# detailed routing with the frozen flow's settings
proc eco_detailed_route {} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
  foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend route_args $option $::env($variable)
    }
  }
  detailed_route {*}$route_args
}

# report setup and hold with a label
proc eco_report_timing {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco: setup misses [sta::endpoint_violation_count max], hold misses [sta::endpoint_violation_count min]"
}
