# Render lane outline of release 2.1, revision a: 60% utilization of the 2.1 netlist,
# 180.576 x 129.60 um = 23,402.6 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 23403
