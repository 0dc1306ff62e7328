# Render lane outline, revision A: 60% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 15800
