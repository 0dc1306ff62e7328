# Renderer outline of release 2.1, revision a: 591.408 x 307.80 um = 182,035.4 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 182036
