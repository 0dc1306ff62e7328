# Render lane outline of release 2.1, revision b: 65% utilization of the 2.1 netlist,
# 169.344 x 136.08 um = 23,044.3 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 23045
