# Render lane outline of release 2.1, revision a: 60% utilization of the 2.1 netlist,
# 182.736 x 136.08 um = 24,866.7 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 24867
