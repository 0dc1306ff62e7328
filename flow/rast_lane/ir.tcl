# Lane static IR drop

# Read the typical corner, at which the drop is judged.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(TILE_BUFFER_LIB)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Take each tile buffer at 3 mW, as the power budget does.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}

report_power -digits 4

# Feed each rail over its M6 pins, as the top does, and judge the drop
# against the lane's share of 0.6% of 0.70 V.
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
