# Hold path from one input port at FF on a sign-off run's layout
#
# Reads the layout and the FF parasitics that a top's sign-off run wrote,
# the fast libraries and the lane's FF view, and the top's constraints of one
# mode, and reports the shortest path from the port. Run with openroad:
#   SIGNOFF_DIR=build/respin/signoff/rast_top-a LIBS="..." MODE=func \
#   SDC=constraints/rast_top_func.sdc PORT=scan_in[3] \
#   openroad -no_splash -no_init -threads 1 -exit scripts/port_hold_path.tcl
# LIBS lists the fast standard-cell libraries, the register file's and the
# lane's FF view. The report is in ps, as the libraries give time.
foreach name {SIGNOFF_DIR LIBS MODE SDC PORT} {
  if {![info exists ::env($name)]} {
    puts "port_hold_path: $name is not set"
    exit 1
  }
}
set dir $::env(SIGNOFF_DIR)
foreach file [list $dir/layout/final.odb $dir/parasitics/FF.spef $::env(SDC) {*}$::env(LIBS)] {
  if {![file exists $file]} {
    puts "port_hold_path: $file is missing"
    exit 1
  }
}
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $dir/parasitics/FF.spef] 1]
read_spef $dir/parasitics/FF.spef
sta::set_path_divider /
# the constraints use the sign-off command's helper, as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER FF SIGNOFF_ROLE fast SIGNOFF_MODE $::env(MODE)] {
  set ::$name $value
  set ::env($name) $value
}
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set port [get_ports $::env(PORT)]
if {[llength $port] != 1} {
  puts "port_hold_path: no port $::env(PORT)"
  exit 1
}
puts "port_hold_path: $::env(PORT), mode $::env(MODE), FF, $dir"
report_checks -from $port -path_delay min -format full_clock_expanded -digits 4
