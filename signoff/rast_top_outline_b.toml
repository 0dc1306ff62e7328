# Renderer outline, revision B: the east strip of 7% of the revision A width ceded
[[goal]]
figure = "die_area_um2"
max = 112087
