# Floorplan view

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
write_def $::env(RESULTS_DIR)/2_floorplan.def
puts "wrote $::env(RESULTS_DIR)/2_floorplan.def"
