# Render lane outline of release 2.1, revision b: 65% utilization of the 2.1 netlist,
# 170.640 x 131.76 um = 22,483.5 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 22484
