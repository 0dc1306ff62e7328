# Render lane outline, revision B: 65% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 14660
