#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_one_cell.py : deliberate test bug, a changed layout with one cell moved
# ----------------------------------------------------------------------------
# Moves one cell of a DEF by one site (54 nm) to the east, in place, for the
# sign-off fault that the frozen check must catch: a metal-only change may
# move no cell. The cell is the tie-low cell of revision bit 2, which the
# revision change does not touch.

import re
import sys

CELL = r"u_csr.u_metal_id.g_bit\[2\].u_tie_low"
SITE = 54

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(^\s*-\s+" + re.escape(CELL) + r"\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + SITE}{m.group(3)}", text)
if count != 1:
    sys.exit(f"move_one_cell: found {count} placements of {CELL}")
open(path, "w").write(text)
print(f"move_one_cell: {CELL} moved by {SITE} nm to the east in {path}")
