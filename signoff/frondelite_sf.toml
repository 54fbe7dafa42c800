# ----------------------------------------------------------------------------
# frondelite_sf.toml : sign-off configuration of the slice
# ----------------------------------------------------------------------------
include = "signoff/frondelite_sf.limits.toml"
design  = "design.json"
patience = 3

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/synth/frondelite_sf.v"
def   = "build/flow/final/frondelite_sf.def"
gds   = "build/flow/final/frondelite_sf.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
