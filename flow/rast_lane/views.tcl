# Routed lane timing view and abstract

# Load the libraries of one corner only. A view written with several corners
# loaded takes the slow clock-to-output at every corner, which hides hold at
# the top.
set corner $::env(VIEW_CORNER)
set library_list [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
puts "views: corner $corner from $::env(RESULTS_DIR)/6_final.odb"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env($library_list) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Join the functional constraints and the flow's changes to them into one
# file without the port drivers. write_timing_model would count the driving
# cell of clk into every arc.
set func_sdc $::env(PROJECT_ROOT)/constraints/rast_lane_func.sdc
if {[info exists ::env(LANE_FUNC_SDC)]} {
  set func_sdc $::env(LANE_FUNC_SDC)
}
set lines {}
foreach sdc [list $func_sdc $::env(LANE_FLOW_SDC)] {
  set source [open $sdc]
  lappend lines {*}[split [read $source] "\n"]
  close $source
}
set view_sdc $::env(OBJECTS_DIR)/rast_lane_view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^(set_driving_cell|source .*rast_lane(_1500)?_func)}] "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# write the view, and the abstract once
file mkdir $::env(RESULTS_DIR)/views
write_timing_model -library_name rast_lane_$corner $::env(RESULTS_DIR)/views/rast_lane_$corner.lib
puts "views: wrote views/rast_lane_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/rast_lane.lef
  puts "views: wrote views/rast_lane.lef"
}
