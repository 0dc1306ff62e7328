# Renderer outline of release 2.1, revision b: 553.392 x 299.16 um = 165,552.8 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 165553
