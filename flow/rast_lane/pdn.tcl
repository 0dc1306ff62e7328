# Render lane power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Double the M1 rails on M2, which the track plan keeps free at the row
# edges, and drop onto them from M5 straps every 1.35 um. The lane's share of
# the drop is only 0.6%, and most of it is lost along the thin rails, so the
# rails must stay short between straps. The M6 straps are the lane's supply
# pins, for the top to reach from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The tile buffers carry VDD and VSS on M4 bars across their full width.
# The M5 straps that pass over them drop onto those bars.
define_pdn_grid -name tile_buffers -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tile_buffers -layers {M4 M5}

puts "power grid: M1 and M2 rails, M5 straps at 1.35 um, M6 straps and pins at 2.7 um"
