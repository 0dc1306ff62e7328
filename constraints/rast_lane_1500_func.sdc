# Render lane at 1.5 GHz, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 666.6 [get_ports clk]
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

# Hold scan shift off, so that only capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Time every port against a register of the top's slice beside the lane.
# The top keeps 300 ps of the period for its register and the wire across
# the channel, and the lane keeps the other 344.6 ps after uncertainty.
set outside [at_mean_arrival clk]

# record, configuration and pixel handshakes
set lane_inputs [get_ports {rst_n trap_shf_valid trap_shf_data* trap_abs_valid trap_abs_data* cfg_valid cfg_now cfg_tag* cfg_data* pix_ready}]
set lane_outputs [get_ports {trap_shf_credit trap_abs_credit cfg_busy pix_data* pix_valid}]
set_input_delay {*}$outside -max 300 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 300 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Keep the scan ports timed like the data ports, because the last register
# of each chain also drives scan_out in this mode.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
