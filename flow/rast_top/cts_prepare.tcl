# Top-level clock tree set-up

# Stop on a lane view without a clock tree. The placed lane's abstract loads
# clk with the lane's whole clock net (about 3.7 pF) and gives no insertion
# delay, so a tree built against it is wrong at every lane.
foreach lane_clock [get_lib_pins */rast_lane/clk] {
  set load [get_property $lane_clock capacitance]
  if {$load > 50} {
    error "clock tree: the lane view loads clk with $load fF and has no clock tree; hand off the routed lane's views first"
  }
}

# Estimate clock wires on M5, which the router gives the trunk, rather than at
# the platform's average, which is about 2.7 times as resistive.
set_wire_rc -clock -layer M5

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
