# Chiloe-RXP block sign-off
include = "signoff/chiloe_rxp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/chiloe_rxp.v"
def = "build/flow/route/final.def"
gds = "build/flow/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
to_ns = "idle_start_ns"
