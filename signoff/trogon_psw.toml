include = "signoff/trogon_psw.limits.toml"
design = "design.json"

[files]
synth = "build/trogon_psw/1_synth.v"
def = "build/trogon_psw/6_final.def"
gds = "build/trogon_psw/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"
