# Render lane taps

# Drop row pieces narrower than 14 um beside the tile buffers, because no tap
# fits there. Taps every 25 um keep each cell within the 30 um well rule.
set tap_master TAPCELL_ASAP7_75t_L
puts "taps: $tap_master every 25 um, row pieces under 14 um removed"
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
