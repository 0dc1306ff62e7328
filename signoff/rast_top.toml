# Renderer top level
include = ["signoff/rast_top.limits.toml", "signoff/rast_top_power_$revision.toml"]
name = "rast_top-$revision"
design = "design.json"

[vars]
revision = "a"

[files]
synth = "build/synth/rast_top.v"
def = "build/rast_top-$revision/final.def"
gds = "build/rast_top-$revision/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rast_lane"
lef = "build/rast_top-$revision/rast_lane.lef"
gds = "build/rast_lane-$revision/final.gds"
lib = { slow = "build/rast_lane-$revision/views/rast_lane_SS.lib", typical = "build/rast_lane-$revision/views/rast_lane_TT.lib", fast = "build/rast_lane-$revision/views/rast_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains and the lockup latches between lanes are stitched after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and reach only their own reset synchronizer"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
