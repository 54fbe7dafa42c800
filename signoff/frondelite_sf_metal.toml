# ----------------------------------------------------------------------------
# frondelite_sf_metal.toml : sign-off configuration of a metal-only change
# ----------------------------------------------------------------------------
# The changed copy of the final layout that make metal builds, signed off at
# the 1.0 GHz grade, which on one layout is at least as strict as the 900 MHz
# grade in every check that depends on the period (Frondelite-SF
# Specification, section 17). The change is the revision byte, 0x01 to
# 0x02; design_metal.json describes its RTL by setting the revision
# parameter of fsf_metal_id.
#
# The run takes only the checks that a metal-only change can break:
#   signoff run signoff/frondelite_sf_metal.toml --only frozen,equiv,rtl,structure,crossings,placement,routing,antenna,lvs,drc,parasitics,corners,slack,electrical,faults
# It leaves out the bench, gate simulation, coverage, mutants, power and
# drop: the locked testbench reads revision 0x01, and the base layout's run
# covers those figures on the same cells. Its verdict is therefore SIGNOFF
# PARTIAL.
include = ["signoff/frondelite_sf_1ghz.limits.toml", "signoff/frondelite_sf.common.toml"]
design  = "design_metal.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/metal/revision_02/synth/frondelite_sf.v"
def   = "build/metal/revision_02/frondelite_sf.def"
gds   = "build/metal/revision_02/frondelite_sf.gds"

# ---------------------------------------------------------------- base layers
[frozen]
start  = "build/flow/final/frondelite_sf.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps every instance with its master, place and orientation, fill and taps included, and the pins and outline of the base layout"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# ---------------------------------------------------------------- wrong changes
# One cell of the changed layout moved by one site: a change of a base
# layer, which frozen must find.
[[fault]]
name  = "moved_cell"
build = "python3 tests/faults/move_one_cell.py build/metal/revision_02/frondelite_sf.def"
fails = "frozen"

# The changed layout described against the RTL of revision 0x01: the proof
# against the design's Verilog must fail.
[[fault]]
patch = "tests/faults/metal_described_as_revision_01.patch"
fails = "rtl"
