# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw at a scale that still shows the cells, and hide the power mesh, which
# covers them
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  $::env(IMAGE_PNG)
puts "wrote $::env(IMAGE_PNG)"
