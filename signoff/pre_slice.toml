# ============================================================================
# pre_slice.toml : sign-off configuration of the hardened slice
# ============================================================================
include = "signoff/pre_slice.limits.toml"
design  = "designs/pre_slice.json"

[files]
synth = "build/pre_slice/synth/pre_slice.v"
def   = "build/pre_slice/final/pre_slice.def"
gds   = "build/pre_slice/final/pre_slice.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/pre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pre_slice_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
