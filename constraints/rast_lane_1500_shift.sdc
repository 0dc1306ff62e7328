# Render lane at 1.5 GHz, scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the tile buffers by 10%, because their Liberty view is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# record, configuration and pixel handshakes
set lane_inputs [get_ports {rst_n trap_shf_valid trap_shf_data* trap_abs_valid trap_abs_data* cfg_valid cfg_now cfg_tag* cfg_data* pix_ready}]
set lane_outputs [get_ports {trap_shf_credit trap_abs_credit cfg_busy pix_data* pix_valid}]
set_input_delay {*}$outside -max 300 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 300 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Leave scan_en free and time it with the chains against the 3 ns scan budget,
# so that the enable tree to every scan flop's select pin is timed.
set scan_ports_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 3000 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
