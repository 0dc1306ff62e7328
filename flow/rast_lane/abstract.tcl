# Lane timing views and abstract

# Load one corner only, because a view written with several corners loaded
# takes the slow clock-to-output at every corner.
set corner $::env(ABSTRACT_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Read the shift constraints, which leave scan_en free, without their port
# drivers. The model would otherwise count the driving cell into every arc
# and hide hold at the top.
set source [open $::env(PROJECT_ROOT)/constraints/rast_lane_shift.sdc]
set lines [split [read $source] "\n"]
close $source
set view_sdc $::env(OBJECTS_DIR)/rast_lane_view.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $copy
read_sdc $view_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(RESULTS_DIR)/rast_lane_$corner.lib
puts "abstract: wrote rast_lane_$corner.lib from $::env(ABSTRACT_SOURCE)"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rast_lane.lef
  puts "abstract: wrote rast_lane.lef"
}
