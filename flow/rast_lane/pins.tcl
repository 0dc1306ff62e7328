# Render lane pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lane_width [expr {[$die xMax] / double($dbu)}]
set lane_height [expr {[$die yMax] / double($dbu)}]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place PORTS along an edge at height Y, with the pin at index ANCHOR on the
# M5 track nearest to X. Every fourth track is used, so that the router can
# turn each bus into the lane without crowding the pins.
proc place_pin_row {ports anchor x y} {
  set track_offset 0.012
  set track_pitch 0.048
  set step 4
  set anchor_track [expr {round(($x - $track_offset) / $track_pitch)}]
  set index 0
  foreach port $ports {
    set track [expr {$anchor_track + ($index - $anchor) * $step}]
    set pin_x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $port -layer M5 -location [list $pin_x $y] -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $ports] from [lindex $ports 0] to [lindex $ports end] at y $y"
}

# shifter records over the west half of the spine side
set shifter_pins [concat trap_shf_valid [bus_bits trap_shf_data 128] trap_shf_credit]
place_pin_row $shifter_pins 65 [expr {0.25 * $lane_width}] $lane_height

# absorber records over the east half of the spine side
set absorber_pins [concat trap_abs_valid [bus_bits trap_abs_data 128] trap_abs_credit]
place_pin_row $absorber_pins 65 [expr {0.75 * $lane_width}] $lane_height

# Put clk at the middle of the spine side, where the top's trunk arrives,
# with reset, configuration and scan around it.
set middle_pins [concat [bus_bits scan_in 8] scan_en rst_n cfg_valid cfg_now \
  [bus_bits cfg_tag 16] [lrange [bus_bits cfg_data 64] 0 31]]
set clock_index [llength $middle_pins]
lappend middle_pins clk
set middle_pins [concat $middle_pins [lrange [bus_bits cfg_data 64] 32 63] cfg_busy [bus_bits scan_out 8]]
place_pin_row $middle_pins $clock_index [expr {0.5 * $lane_width}] $lane_height

# pixel stream on the output side, clear of the notch
set pixel_pins [concat pix_valid pix_ready [bus_bits pix_data 128]]
place_pin_row $pixel_pins 65 [expr {0.5 * $lane_width}] 0
