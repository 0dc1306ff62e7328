# Placed lane picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Hide the power mesh, which would cover the cells and the tile buffers.
save_image -width 600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
