# ----------------------------------------------------------------------------
# frondelite_sf_1ghz.toml : sign-off configuration of the 1.0 GHz grade
# ----------------------------------------------------------------------------
include = ["signoff/frondelite_sf_1ghz.limits.toml", "signoff/frondelite_sf.common.toml"]
design  = "design_1ghz.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/synth/frondelite_sf.v"
def   = "build/flow/final/frondelite_sf.def"
gds   = "build/flow/final/frondelite_sf.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }
