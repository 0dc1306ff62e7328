# Top-level synthesis

set netlist [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

source [file join [file dirname [info script]] synth_setup.tcl]

# Keep each render lane as an instance of the hardened partition.
puts "synthesis: reading rast_top RTL, lanes as black boxes"
read_rtl -top rast_top -blackbox rast_lane {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

puts "synthesis: mapping rast_top"
synthesize -effort high -stages $out_dir/stages

source [file join [file dirname [info script]] synth_reports.tcl]
write_netlist $netlist
puts "synthesis: wrote $netlist"
