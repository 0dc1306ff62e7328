# Renderer top level at 1.5 GHz, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 666.6 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift off, so that only capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Bound the ring/core crossing to one core period instead of timing it.
# A transmission set is held still while its request passes the two
# synchronizer stages, so its bits must land within one core cycle of each
# other. Hold is meaningless between the unrelated clocks.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock clk]
set_max_delay 666.6 -ignore_clock_latency -from $ring_registers -to $core_registers
set_max_delay 666.6 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers

# Bound the asynchronous resets up to their synchronizers. Assertion is
# asynchronous and release is retimed there, so only the wire is held to one
# period of the clock that each reset is released into.
set_max_delay 666.6 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# trapezoid streams, west edge
set trap_inputs [get_ports {trap_shf_data* trap_shf_valid trap_abs_data* trap_abs_valid}]
set trap_outputs [get_ports {trap_shf_ready trap_abs_ready}]
set_input_delay {*}$core_outside -max 300 $trap_inputs
set_input_delay {*}$core_outside -min 0 $trap_inputs
set_output_delay {*}$core_outside -max 300 $trap_outputs
set_output_delay {*}$core_outside -min 0 $trap_outputs

# pixel streams, east edge
set pix_inputs [get_ports {pix*_ready}]
set pix_outputs [get_ports {pix*_data* pix*_valid}]
set_input_delay {*}$core_outside -max 335 $pix_inputs
set_input_delay {*}$core_outside -min 0 $pix_inputs
set_output_delay {*}$core_outside -max 335 $pix_outputs
set_output_delay {*}$core_outside -min 0 $pix_outputs

# configuration ring, north edge
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Leave the setup of the scan ports to the shift mode. They carry data only
# while scan_en is high, and scan_en is held at 0 here, so only their hold is
# checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Leave scan_in of the lanes untimed here. The lane views check it against clk
# whatever scan_en is, but it reaches only the scan input of a lane flop, which
# is selected while scan_en is high, and scan_en is held at 0.
set_false_path -to [get_pins u_lane*/scan_in*]

# Leave scan_out of the lanes untimed here for the same reason. It feeds only
# a lockup latch before the next lane's scan_in, or a scan_out port.
set_false_path -through [get_pins u_lane*/scan_out*]
