# ----------------------------------------------------------------------------
# frondelite_sf_eco.toml : the uncorrectable-error flag change, 900 MHz
# ----------------------------------------------------------------------------
# Layout S3 with the metal-only change of release 1.4 (Frondelite-SF
# Specification, section 18): revision 0x02 and the STATUS[2] flag, built
# from spare cells by make eco. design_eco.json describes the patched RTL
# and testbench, which make eco-sources applies to a copy in build/eco/src.
include = ["signoff/frondelite_sf.limits.toml", "signoff/frondelite_sf.common.toml"]
design  = "design_eco.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/eco/synth/frondelite_sf.v"
def   = "build/eco/layout/frondelite_sf.def"
gds   = "build/eco/layout/frondelite_sf.gds"

# ---------------------------------------------------------------- base layers
[frozen]
start  = "build/flow/final/frondelite_sf.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps every instance of layout S3 with its master, place and orientation, fill and taps included, and its pins and outline"

# ---------------------------------------------------------------- own targets
# A metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD = "1111" }

# ---------------------------------------------------------------- wrong changes
# One cell of the changed layout moved by one site: a change of a base
# layer, which frozen must find.
[[fault]]
name  = "moved_cell"
build = "python3 tests/faults/move_one_cell.py build/eco/layout/frondelite_sf.def"
fails = "frozen"

# The changed layout described against the RTL of revision 0x01, which has
# no flag: the proof against the design's Verilog must fail.
[[fault]]
name  = "described_as_revision_01"
patch = "tests/faults/eco_described_as_revision_01.patch"
fails = "rtl"
