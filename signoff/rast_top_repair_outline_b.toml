# Renderer outline of release 2.1, revision b: 549.936 x 307.80 um = 169,270.3 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 169271
