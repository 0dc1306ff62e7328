# Render lane partition, release 2.1
include = ["signoff/rast_lane.limits.toml", "signoff/rast_lane_repair_outline_$revision.toml"]
name = "rast_lane_repair-$revision"
design = "designs/rast_lane_repair.json"

[vars]
revision = "a"

[files]
synth = "build/repair/synth/rast_lane.v"
def = "build/repair/rast_lane-$revision/final.def"
gds = "build/repair/rast_lane-$revision/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rast_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[power]
workload = "test=workload,cases=cases"

# Lane port budgets. Each data port meets a register of the top's slice
# beside the lane, and the top keeps 300 ps of the period for that register
# and the wire across the channel.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The first entry that matches a port binds, so the scan ports' 3 ns comes before the catch-all.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# record bits that the lane does not read
[[allow]]
what = "unread_input"
names = ["trap_shf_data[124]", "trap_shf_data[125]", "trap_shf_data[126]", "trap_abs_data[124]", "trap_abs_data[125]", "trap_abs_data[126]"]
reason = "the record's lane field; a lane takes its tile row from the port that the record arrives on, and the top has already steered the record by this field"
