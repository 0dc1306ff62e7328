# Render lane partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the lane estimate of 48,000 instances
cells = 96000

[limits]
# 3% per rail shared out: 0.6% inside the lane, 2.4% from the bumps to the lane pins
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# every two-port tile buffer taken as 3 mW
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]
