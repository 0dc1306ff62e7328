# Top-level repair after the clock tree, release 2.0

# Read the functional constraints again now that the tree is built, so that
# the port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(RAST_TOP_SDC)
set_propagated_clock [all_clocks]

# Free scan_en and time the chains through the lanes as well, so that hold
# repair covers the shift paths, which the shift mode times at sign-off.
# Chain 8 and its share of scan_en shift on ring_clk.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -to [get_pins u_lane*/scan_in*]
unset_path_exceptions -through [get_pins u_lane*/scan_out*]
unset_path_exceptions -to [get_ports scan_out*]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_output_delay {*}$core_outside 0 $core_scan_outputs
set_input_delay {*}$ring_outside 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside 0 [get_ports {scan_out[8]}]

# Time scan_en into each domain against that domain's clock alone. The shift
# mode only bounds its path into the ring's flops, but timing it here as well
# lets hold repair cover that part.
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

# Leave the setup of the shift paths to the shift mode, whose 10 ns clock
# they meet with room to spare. At the functional clock the lanes' scan_en
# pins alone would miss by 280 ps and draw the repair away from real paths.
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -to [get_pins u_lane*/scan_in*]
set_false_path -setup -through [get_pins u_lane*/scan_out*]
puts "clock tree: constraints read again, scan_en free and the scan chains timed"

# Ask for 20 ps more hold on the scan inputs than sign-off does. Sign-off
# counts their budget from the register nearest the mean clock arrival, a
# chain's first register may be clocked up to about 25 ps later, and the
# path between them is one port buffer, so routing alone took release 1.0's
# top A to within 1.7 ps of a miss on scan_in[3]. The scan enable, whose
# paths are as short, is left at sign-off's own margin: the same 20 ps on it
# took top A's first global route from 6 to 65 tracks over.
set scan_hold_margin 20
set_input_delay {*}$core_outside -min -$scan_hold_margin [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring_outside -min -$scan_hold_margin [get_ports {scan_in[8]}]
puts "clock tree: scan inputs held $scan_hold_margin ps early for hold"

# time the tree before repair
estimate_parasitics -placement
puts "clock tree: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -include_internal_latency -digits 1
source $::env(RAST_TOP_DIR)/port_registers.tcl
report_port_clock "before repair, placement estimate"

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

# Report the clock at the port registers of each edge
report_port_clock "after the clock tree, placement estimate"
