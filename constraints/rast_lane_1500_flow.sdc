# Render lane at 1.5 GHz, layout flow

# The layout flow reads the functional constraints with scan_en free. The
# scan enable tree is then built and timed, and the shift paths through the
# scan inputs get hold repair, which the functional mode's case analysis
# would hide. Sign-off times those paths in the shift mode.
source [file join [file dirname [info script]] rast_lane_1500_func.sdc]
unset_case_analysis [get_ports scan_en]

# Give scan_en the whole period for setup, because its own budget is 3 ns of
# the 10 ns shift clock and the functional clock would only overconstrain it.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
