# Top-level clock tree set-up, 1.5 GHz grade

# Stop on a lane view without a clock tree. The placed lane's abstract loads
# clk with the lane's whole clock net (about 3.7 pF) and gives no insertion
# delay, so a tree built against it is wrong at every lane.
foreach lane_clock [get_lib_pins */rast_lane/clk] {
  set load [get_property $lane_clock capacitance]
  if {$load > 50} {
    error "clock tree: the lane view loads clk with $load fF and has no clock tree; hand off the routed lane's views first"
  }
}

# Estimate every wire from the extraction rules that sign-off uses. The
# platform's layer values, with clock wires on M5, put the port registers'
# clock 20 ps later than extraction on placement and 50 ps later on the
# global routes, and the repairs padded the port paths against that.
source $::env(ESTIMATE_RULES_HOOK)

# The tree builder balances each lane's clock pin against the lane's own
# insertion delay, which the lane's timing view gives.
set lanes [get_cells -filter "ref_name == rast_lane" *]
puts "clock tree: [llength $lanes] lanes as sinks of clk, [llength [all_registers -clock clk]] registers on clk in all"

# Keep the buffer at each port, which sign-off asks for. The repairs after
# the tree would otherwise take out one whose path is short of time and join
# the port straight to its logic.
set block [ord::get_db_block]
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "clock tree: the buffers of $kept ports kept through the repairs"

# Give the port registers of the west and east edges a tree of their own.
# The stock tree reaches the east edge, 300 um from the clock pin, through
# more wire than the west, and since wire delay shrinks less than cell delay
# from SS to FF, a tree balanced at SS comes out 12 ps apart at FF. Two trees,
# one an edge, came out 60 ps apart, three levels against six. So the port
# registers of both edges hang on one buffer at the middle of the north strip,
# halfway between the two groups, and the tree builder balances them as one
# group, with no useful skew. The core tree then takes that buffer as one
# sink.
source $::env(RAST_TOP_DIR)/port_registers.tcl
lassign [port_register_edges [port_register_clock_pins]] west_pins east_pins

proc mean_x {pins} {
  set block [ord::get_db_block]
  set sum 0.0
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  return [expr {[ord::dbu_to_microns [expr {int($sum / [llength $pins])}]]}]
}

set west_x [mean_x $west_pins]
set east_x [mean_x $east_pins]
set root_x [expr {($west_x + $east_x) / 2.0}]
set root_y [expr {$::env(RAST_DIE_HEIGHT) - $::env(RAST_STRIP_NORTH) / 2.0}]
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [concat $west_pins $east_pins] \
  -location [list $root_x $root_y] -buffer_name clk_port_root -net_name clk_port]
set_dont_touch $root
set port_net [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]
puts [format "clock tree: port registers on %s from (%.1f, %.2f), %d west about x %.1f and %d east about x %.1f" \
  $port_net $root_x $root_y [llength $west_pins] $west_x [llength $east_pins] $east_x]

# Build the port registers' tree without skew on purpose, and with buffers
# alone, since the flow copies clock inverters next to their loads before the
# core tree is built.
clock_tree_synthesis -clk_nets [list $port_net] -no_timing -max_skew 5 -no_inverters

# Keep the port tree as built through the core tree and the repairs
set tree_cells {}
set tree_nets [list [get_nets $port_net]]
set pending [list [get_nets $port_net]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_property $load instance]
    if {[get_property $load is_register_clock]} {
      continue
    }
    lappend tree_cells $cell
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -of_objects $output]
      lappend tree_nets $next
      lappend pending $next
    }
  }
}
set_dont_touch $tree_cells
set_dont_touch $tree_nets
puts "clock tree: port tree of [llength $tree_cells] buffers kept"

# Build the core tree, which takes the port tree's root as one sink, and the
# ring's tree
set ::env(CTS_ARGS) [list -clk_nets {clk ring_clk} -sink_clustering_enable -repair_clock_nets]
