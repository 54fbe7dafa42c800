#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bank_mapping.py : placement table of the bank and replay macros
# ----------------------------------------------------------------------------

import argparse
import difflib
import re
import sys

BEGIN = ".. placement table begin"
END = ".. placement table end"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files; their blocks are the macros")
parser.add_argument("--out", required=True)
parser.add_argument("--check", help="document whose table must equal the one written")
args = parser.parse_args()

# ============================================================================
# Macros from their LEF
# ============================================================================

# Size, class and the side on which the signal pins lie, unrotated.
macros = {}
for lef in args.lef:
    name = None
    in_pin = False
    pin_x = []
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if line.startswith("MACRO ") and len(words) == 2:
                name = words[1]
                macros[name] = {"pin_x": []}
            elif name and words[0] == "CLASS":
                macros[name]["block"] = words[1] == "BLOCK"
            elif name and words[0] == "SIZE":
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
            elif name and words[0] == "PIN":
                in_pin = True
                supply = False
            elif in_pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supply = True
            elif in_pin and words[0] == "RECT" and not supply:
                macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif in_pin and words[0] == "END" and len(words) > 1:
                in_pin = False
macros = {name: macro for name, macro in macros.items() if macro.get("block")}

# ============================================================================
# Placed macros from the DEF
# ============================================================================

units = None
die = None
placed = []
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(2) in macros:
                name, master, x, y, orient = match.groups()
                placed.append({"name": name.replace("\\", ""), "master": master,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})
if units is None or die is None:
    sys.exit(f"bank_mapping: no units or die area in {args.def_file}")
die_middle_y = (die[1] + die[3]) / 2 / units

# A flipped macro has its pins on the other side.
for macro in placed:
    lef = macros[macro["master"]]
    if "width" not in lef or not lef["pin_x"]:
        sys.exit(f"bank_mapping: {macro['master']} has no size or no signal pins in its LEF")
    mean_x = sum(lef["pin_x"]) / len(lef["pin_x"])
    side = "west" if mean_x < lef["width"] / 2 else "east"
    if macro["orient"] in ("FN", "S", "FW", "E"):
        side = {"west": "east", "east": "west"}[side]
    macro["pins"] = side
    macro["band"] = "north" if macro["y"] + lef["height"] / 2 > die_middle_y else "south"

# ============================================================================
# Banks, ways and tiles
# ============================================================================

banks = {}
replay = []
for macro in placed:
    match = re.search(r"\[(\d+)\].*way(\d+)", macro["name"])
    if match:
        macro["bank"], macro["way"] = int(match.group(1)), int(match.group(2))
        banks.setdefault(macro["bank"], []).append(macro)
    else:
        replay.append(macro)

if not banks or any(len(ways) != 2 for ways in banks.values()):
    sys.exit("bank_mapping: every bank must have exactly two way macros")

# Tiles count from the west within each band.
for band in ("north", "south"):
    in_band = sorted({bank for bank, ways in banks.items() if ways[0]["band"] == band},
                     key=lambda bank: min(way["x"] for way in banks[bank]))
    for tile, bank in enumerate(in_band):
        for way in banks[bank]:
            way["tile"] = str(tile)
for macro in replay:
    macro["tile"] = "east end"

# ============================================================================
# Table
# ============================================================================

columns = ["Bank", "Old word bits", "Way", "Instance", "x (um)", "y (um)", "Orient", "Band", "Tile", "Pins face"]
rows = []
for bank in sorted(banks):
    word_bits = 64
    for way in sorted(banks[bank], key=lambda way: way["way"]):
        low = way["way"] * word_bits
        rows.append([str(bank), f"{low + word_bits - 1}:{low}", str(way["way"]), f"``{way['name']}``",
                     f"{way['x']:.3f}", f"{way['y']:.3f}", way["orient"], way["band"], way["tile"], way["pins"]])
for macro in sorted(replay, key=lambda macro: -macro["y"]):
    rows.append(["Replay", "", "", f"``{macro['name']}``", f"{macro['x']:.3f}", f"{macro['y']:.3f}",
                 macro["orient"], macro["band"], macro["tile"], macro["pins"]])

widths = [max(len(row[column]) for row in [columns] + rows) for column in range(len(columns))]
rule = "  ".join("=" * width for width in widths)
lines = [BEGIN, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(columns, widths)).rstrip(), rule]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
lines += [rule, "", END]
table = "\n".join(lines) + "\n"

with open(args.out, "w") as handle:
    handle.write(table)
print(f"bank_mapping: {len(banks)} banks, {sum(len(ways) for ways in banks.values())} way macros, "
      f"{len(replay)} replay macros, written to {args.out}")

# ============================================================================
# Comparison with the document
# ============================================================================

if args.check:
    with open(args.check) as handle:
        text = handle.read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        sys.exit(f"bank_mapping: FAIL no placement table in {args.check}")
    committed = text[start:stop + len(END)] + "\n"
    if committed != table:
        sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), table.splitlines(True),
                                                   args.check, args.out))
        sys.exit(f"bank_mapping: FAIL the table in {args.check} differs from the final layout")
    print(f"bank_mapping: PASS the table in {args.check} matches the final layout")
