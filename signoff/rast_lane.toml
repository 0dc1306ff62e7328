# Render lane partition
include = "signoff/rast_lane.limits.toml"
name = "rast_lane-$revision"
design = "designs/rast_lane.json"

[vars]
revision = "a"

[files]
synth = "build/synth/rast_lane.v"
def = "build/rast_lane-$revision/final.def"
gds = "build/rast_lane-$revision/final.gds"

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
workload = "test=workload"
