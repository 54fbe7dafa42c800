#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream.py : final DEF to GDS with the cells' own layouts
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="frondelite_sf")
args = parser.parse_args()

platform = os.path.abspath(args.platform)

# ============================================================================
# Layout from the DEF
# ============================================================================

# The layer map and reader settings are the platform's. Its LEF paths count
# from the DEF's folder, so they are given here in full: a DEF read with a
# missing LEF loses its vias with only a warning.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_64x256")]
for lef in lef_files:
    if not os.path.exists(lef):
        sys.exit(f"stream: {lef} not found")
options.lefdef_config.lef_files = lef_files

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# ============================================================================
# Cell layouts
# ============================================================================

# Every cell of the LEF libraries is emptied and filled again from their
# GDS, so each placed cell stays an instance of its own layout. Via cells
# keep what the DEF reader drew.
macros = set()
for lef in lef_files[1:]:
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for gds in gds_files:
    layout.read(gds)
    print(f"stream: read {os.path.basename(gds)}")

# The SRAMs of the kit have no layout and stay as empty black boxes, which
# is how the platform's own flow streams them.
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
missing = sorted(name for name in used
                 if layout.cell(name).is_empty() and not name.startswith("fakeram"))
if missing:
    sys.exit("stream: no layout for " + ", ".join(missing))

# ============================================================================
# Output
# ============================================================================

save = kdb.SaveLayoutOptions()
save.format = "GDS2"
save.select_all_layers()
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(args.out, save)
print(f"stream: {args.out} with {top.child_instances()} instances of {len(used)} cells")
