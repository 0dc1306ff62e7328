# Top-level repair after the clock tree

# Read the functional constraints again now that the tree is built, so that
# the port budgets count from the mean clock arrival at the registers. Leave
# out the case analysis on scan_en and the false paths on the scan pins, so
# that the chains are timed and hold repair covers the shift paths too.
set source [open $::env(RAST_TOP_SDC)]
set lines [split [read $source] "\n"]
close $source
set flow_sdc $::env(OBJECTS_DIR)/rast_top_flow.sdc
set copy [open $flow_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^set_(case_analysis|false_path) .*scan_}] "\n"]
close $copy
set ::clock_tree_built 1
source $flow_sdc

# Give the scan ports the whole period, because their own budget is 3 ns of
# the 10 ns shift clock and the functional clock would only overconstrain
# them. Chain 8 and its share of scan_en shift on ring_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max 0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]
set_propagated_clock [all_clocks]
puts "clock tree: constraints read again from $flow_sdc, scan chains timed"

# time the tree before repair
estimate_parasitics -placement
puts "clock tree: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -include_internal_latency -digits 1

# repair at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock tree: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
