# Render lane outline of release 2.1, revision b: 65% utilization of the 2.1 netlist,
# 167.616 x 129.60 um = 21,723.0 um2 (flow/repair/floorplan_sizes.mk)
[[goal]]
figure = "die_area_um2"
max = 21724
