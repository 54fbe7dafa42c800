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

# ---------------------------------------------------------------- power goals
# Release 2.0 draws at least 20% less than release 1.4 on the same
# workload (110.3 mW), and its standard cells at least 5% less (33.6 mW). The
# workload is the bench's whole run, with no window of its own
# (Frondelite-SF Specification, section 19.6).
[[goal]]
figure = "power_mw"
max    = 88.2

[[goal]]
figure = "std_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 31.9
