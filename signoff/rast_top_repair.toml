# Renderer top level, release 2.1
include = ["signoff/rast_top.limits.toml", "signoff/rast_top_repair_outline_$revision.toml",
  "signoff/rast_top_repair_power_$revision.toml"]
name = "rast_top_repair-$revision"
design = "design_repair.json"

[vars]
revision = "a"

[files]
synth = "build/repair/synth/rast_top.v"
def = "build/repair/rast_top-$revision/final.def"
gds = "build/repair/rast_top-$revision/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rast_lane"
lef = "build/repair/rast_top-$revision/rast_lane.lef"
gds = "build/repair/rast_lane-$revision/final.gds"
lib = { slow = "build/repair/rast_lane-$revision/views/rast_lane_SS.lib", typical = "build/repair/rast_lane-$revision/views/rast_lane_TT.lib", fast = "build/repair/rast_lane-$revision/views/rast_lane_FF.lib" }
report = "build/repair/signoff/rast_lane_repair-$revision/report.json"

[[mode]]
name = "func"
sdc = ["constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains and the lockup latches between lanes are stitched after the first global placement; the RTL ties the lanes' scan_in low, and the layout joins them to the chains, which a lane reads only while scan_en is high"

# clocks, resets and scan access at the north edge
[[timing.port]]
name = "*clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and reach only their own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan leaves the reset synchronizers out of the chains, so in shift too each reset pin reaches only its own synchronizer"

# configuration handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.request", "u_cfg_cross.acknowledge", "u_cfg_cross.reload", "u_cfg_cross.room"]
reason = "request and acknowledge of the four-phase handshake that carries a committed set, the core's reload request and its room for a set, each pass a two-flop rast_sync into the other domain; a late room only delays the start of a transfer, whose request still drops only on the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.hold_set"]
to = ["u_cfg_cross.set_data_q"]
reason = "the held set stays unchanged from the ring edge that raises the request until the acknowledge returns, and the core loads it at most once, in the cycle that the synchronized request is first seen while it has room"

# status bits read over the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_dist.have_set_q", "u_dispatch.error_q"]
reason = "STATUS bits 2 and 3 are levels from the core that reach the ring through a two-flop rast_sync"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch between each lane and the next on every core scan chain, open while clk is low, holds the bit for half a cycle so that the lanes' clock skew cannot cause a hold failure in shift"

[power]
workload = "test=workload,cases=cases"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
