# Scan-inserted netlist

# Write the netlist as it stands after the stitch, without taps, for
# revision B to start from. An unchanged netlist keeps the old file and its
# date, so that a rerun of revision A does not restart revision B.
set scan_netlist $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_scan.v
write_verilog -remove_cells [find_physical_only_masters] $scan_netlist.tmp

set new_file [open $scan_netlist.tmp]
set new_text [read $new_file]
close $new_file
set old_text ""
if {[file exists $scan_netlist]} {
  set old_file [open $scan_netlist]
  set old_text [read $old_file]
  close $old_file
}
if {$new_text eq $old_text} {
  file delete $scan_netlist.tmp
  puts "scan: netlist unchanged in $scan_netlist"
} else {
  file rename -force $scan_netlist.tmp $scan_netlist
  puts "scan: netlist written to $scan_netlist"
}
