# Renderer outline of release 2.1, revision a: 584.928 x 294.84 um = 172,460.2 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 172461
