include = "signoff/kirkwall.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kirkwall_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kirkwall_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
