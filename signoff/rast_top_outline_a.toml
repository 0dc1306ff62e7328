# Renderer outline, revision A: about 2:1, lanes at 60% utilization
[[goal]]
figure = "die_area_um2"
max = 120600
