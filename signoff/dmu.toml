include = "signoff/dmu.limits.toml"
design = "design.json"

[files]
synth = "build/dmu/synth.v"
def = "build/dmu/final.def"
gds = "build/dmu/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmu_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; functional mode holds scan_en low"
