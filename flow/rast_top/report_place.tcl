# Placed top: timing and views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

# Time the repaired placement at the slow corner with the SDC's derates
estimate_parasitics -placement
puts "placed top, revision $::env(RAST_REVISION_TAG), slow corner:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# Write the views that the checks and pictures read
write_def $::env(RESULTS_DIR)/3_place.def
puts "wrote $::env(RESULTS_DIR)/3_place.def"
