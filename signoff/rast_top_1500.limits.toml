# Renderer top level, 1.5 GHz speed grade: the specification's limits at the faster core clock
kind = "block"
kit = "asap7"

# ceiling: twice the top-level estimate of 28,000 instances, lanes excluded
cells = 56000

[limits]
# 3% per rail shared out: 2.5% from the bumps to the lane pins and top cells, 0.5% inside each lane
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional, 1.5 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# configuration ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# trapezoid streams, west edge
[[timing.port]]
name = "trap_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# pixel streams, east edge
[[timing.port]]
name = "pix*"
modes = ["func", "shift"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# configuration ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan access, north edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained render rate against 1,024/columns cycles a tile
[[goal]]
figure = "bench_tile_period_pct"
max = 100.0
