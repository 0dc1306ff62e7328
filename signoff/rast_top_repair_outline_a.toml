# Renderer outline of release 2.1, revision a: 595.296 x 299.16 um = 178,088.8 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 178089
