# Render lane outline of release 2.1, revision a: 60% utilization of the 2.1 netlist,
# 184.032 x 131.76 um = 24,248.1 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 24249
