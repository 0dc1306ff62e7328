# Top-level timing constraints of the repairs, 1.5 GHz grade

# Read the functional constraints on the built tree, so that the port
# budgets count from the register nearest the mean clock arrival, as
# sign-off picks it on the routed layout
set ::clock_tree_built 1
source $::env(RAST_TOP_SDC)
set_propagated_clock [all_clocks]
puts "constraints: port budgets from [get_full_name [lindex $core_outside 3]]"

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
puts "constraints: scan_en free and the scan chains timed"

# Ask for 20 ps more hold on the scan inputs and scan_en than sign-off does.
# Sign-off counts their budget from the register nearest the mean clock
# arrival, a chain's first register or a flop's scan enable may be clocked
# up to about 35 ps later, and the paths between them are short, so routing
# took top A of release 2.0 to within 2.8 ps of a miss on scan_en.
set scan_hold_margin 20
set_input_delay {*}$core_outside -min -$scan_hold_margin [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring_outside -min -$scan_hold_margin [get_ports {scan_in[8]}]
set_input_delay {*}$core_outside -min -$scan_hold_margin -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min -$scan_hold_margin -add_delay [get_ports scan_en]
puts "constraints: scan inputs and scan_en held $scan_hold_margin ps early for hold"

# Ask for 5 ps more hold at the port registers of clk than the
# specification's 8 ps, and 10 ps more again on the pixel readies and the
# ring inputs. The port registers' tree comes out of routing about 9 ps
# later at FF than the estimates give, and sign-off picks its reference
# register at FF alone, so repairs to the flow's margin left pix5_ready 0.5
# ps of hold at sign-off, the chains through u_abs_input 8.6 ps and
# ring_in_data 9.0 ps. Asked of every port register, 10 ps more took the
# trapezoid inputs' setup from 24 to 12 ps and 15 ps more to 3 ps.
source $::env(RAST_TOP_DIR)/port_registers.tcl
set_clock_uncertainty -hold [expr {8 + 5}] [port_register_clock_pins]
set_input_delay {*}$core_outside -min -10 [get_ports {pix*_ready}]
set_input_delay {*}$ring_outside -min -10 [get_ports {ring_in_data* ring_in_valid}]
puts "constraints: port registers held to 5 ps more hold, pixel readies and ring inputs to 10 ps more"
