# Render lane partition, 1.5 GHz speed grade: the specification's limits at the faster core clock
kind = "block"
kit = "asap7"

# ceiling: twice the lane estimate of 48,000 instances
cells = 96000

[limits]
# 3% per rail shared out: 0.5% inside the lane, 2.5% from the bumps to the lane pins
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# every two-port tile buffer taken as 3 mW
macro_mw.fakeregfile_128x64 = 3.0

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

# sustained render rate against 1,024/columns cycles a tile
[[goal]]
figure = "bench_tile_period_pct"
max = 100.0
