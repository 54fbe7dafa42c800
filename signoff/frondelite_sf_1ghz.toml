# ----------------------------------------------------------------------------
# frondelite_sf_1ghz.toml : sign-off configuration of the 1.0 GHz grade
# ----------------------------------------------------------------------------
include = ["signoff/frondelite_sf_1ghz.limits.toml", "signoff/frondelite_sf.common.toml"]
design  = "design_1ghz.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }
