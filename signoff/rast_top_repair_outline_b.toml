# Renderer outline of release 2.1, revision b: 543.888 x 294.84 um = 160,359.9 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 160360
