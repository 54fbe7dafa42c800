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

# ---------------------------------------------------------------- power goals
# Release 2.0 draws at least 20% less than release 1.4 on the same
# workload (99.6 mW), and its standard cells at least 5% less (30.5 mW). The
# workload is the bench's whole run, with no window of its own
# (Frondelite-SF Specification, section 19.6).
[[goal]]
figure = "power_mw"
max    = 79.7

[[goal]]
figure = "std_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 29.0
