# Render lane clock tree set-up

# Take the tile buffers' clock pins off clk before the tree is built, so that
# the tree builder does not give them a macro tree of their own. The tree
# repair step hangs them on the register tree.
set ::tile_buffer_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set pin [get_pins [$inst getName]/$pin_name]
    set net [get_nets -of_objects $pin]
    disconnect_pin [get_full_name $net] $pin
    lappend ::tile_buffer_clock_pins [$inst getName]/$pin_name
  }
}
puts "clock tree: [llength $::tile_buffer_clock_pins] tile buffer clock pins taken off the clock"

# Estimate clock wires on M5, which the router gives them, rather than at the
# platform's average, which is about 2.7 times as resistive.
set_wire_rc -clock -layer M5
