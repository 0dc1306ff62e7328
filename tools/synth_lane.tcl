# Render lane synthesis

set netlist [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

source [file join [file dirname [info script]] synth_setup.tcl]

# read the lane alone
puts "synthesis: reading rast_lane RTL"
read_rtl -top rast_lane {*}$rtl_files
if {[info exists ::env(LANE_COLUMNS)] && $::env(LANE_COLUMNS) ne ""} {
  read_rtl -parameter COLUMNS=$::env(LANE_COLUMNS)
}

read_sdc -read_dir /opt/signoff $sdc_file

puts "synthesis: mapping rast_lane"
synthesize -effort high -stages $out_dir/stages

source [file join [file dirname [info script]] synth_reports.tcl]
write_netlist $netlist
puts "synthesis: wrote $netlist"
