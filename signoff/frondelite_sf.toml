# ----------------------------------------------------------------------------
# frondelite_sf.toml : sign-off configuration of the 900 MHz grade
# ----------------------------------------------------------------------------
include = ["signoff/frondelite_sf.limits.toml", "signoff/frondelite_sf.common.toml"]
design  = "design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/synth/frondelite_sf.v"
def   = "build/flow/final/frondelite_sf.def"
gds   = "build/flow/final/frondelite_sf.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD = "1111" }
