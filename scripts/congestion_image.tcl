# Floorplan picture under the congestion map

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Hide the supply grid, and draw exactly the given area so that microns map
# to pixels of the overflow drawn on top.
save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  $::env(IMAGE_PNG)
puts "wrote $::env(IMAGE_PNG)"
