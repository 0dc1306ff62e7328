# Top-level pins

# Every pin but the east column sits at the same place in both revisions, so
# positions count from the west edge, the south edge and the keep-out.
set die_width $::env(RAST_DIE_WIDTH_$::env(RAST_REVISION_TAG))
set die_height $::env(RAST_DIE_HEIGHT)
set spine_middle [expr {$::env(RAST_STRIP_SOUTH) + $::env(RAST_LANE_HEIGHT) + $::env(RAST_SPINE) / 2.0}]

# snap to the M4 rows and M5 columns of routing tracks
proc on_track {value offset pitch} {
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# place a list of pins on a vertical edge, stepping up (1) or down (-1)
proc place_edge_column {pins x start_y step direction} {
  set y $start_y
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list $x [on_track $y 0.012 0.048]] -force_to_die_boundary
    set y [expr {$y + $direction * $step}]
  }
}

# west edge: shifter stream above the spine, absorber stream below
set shifter [concat trap_shf_valid trap_shf_ready [bus trap_shf_data 128]]
set absorber [concat trap_abs_valid trap_abs_ready [bus trap_abs_data 128]]
place_edge_column $shifter 0 [expr {$spine_middle + 1.0}] 0.384 1
place_edge_column $absorber 0 [expr {$spine_middle - 1.0}] 0.384 -1
puts "pins: 260 trapezoid pins on the west edge"

# east edge: pixel streams pix0 to pix5 from north to south, in bands
# outward from the spine, north row's streams above it
set band_step 0.24
set band_gap 2.88
set band_length [expr {130 * $band_step}]
foreach {stream band side} {2 0 1 1 1 1 0 2 1 3 0 -1 4 1 -1 5 2 -1} {
  set pins [concat pix${stream}_ready pix${stream}_valid [bus pix${stream}_data 128]]
  set start [expr {$spine_middle + $side * (1.44 + $band * ($band_length + $band_gap))}]
  place_edge_column $pins $die_width $start $band_step $side
}
puts "pins: 780 pixel pins on the east edge"

# north edge: clock, resets, scan and ring over the keep-out's columns
set north [concat clk rst_n scan_en [bus scan_in 9] [bus scan_out 9] \
  ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]]
set x [expr {[lindex $::env(RAST_KEEPOUT) 0] + 0.5}]
foreach pin $north {
  place_pin -pin_name $pin -layer M5 -location [list [on_track $x 0.012 0.048] $die_height] -force_to_die_boundary
  set x [expr {$x + 0.672}]
}
puts "pins: [llength $north] clock, reset, scan and ring pins on the north edge"
