#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py : spare cell groups of a placed or routed layout
# ----------------------------------------------------------------------------
#
# Reads a layout's DEF and the cells' LEF, and measures the spare groups
# that flow/spares.tcl creates (Frondelite-SF Specification, section 17):
#
#   - a group is complete when it holds each cell that flow/settings.tcl
#     lists, of its master, and its tie-low net joins every input of its
#     cells but the flip-flops' clock pins, whose net is not the tie net;
#   - every standard cell (fill and taps aside) must stand within the reach
#     (30 um, Manhattan) of a complete group, the distance to a group being
#     that from the cell's centre to the farthest centre of the group's cells.
#
# It prints the group count, the spare cells and their area, the worst
# distance and the cell that has it, and fails on an incomplete group or a
# cell beyond the reach.
#
#   check_spares.py check DEF --lef CELLS.lef.. [--settings flow/settings.tcl]
#   check_spares.py table DEF --lef .. --out TABLE [--check DOC | --update DOC]
#       (the groups' positions by region, for the integration notes; the
#        document's table, between its markers, is pasted from it)
#   check_spares.py remove DEF --y0 Y0 --y1 Y1 --out BAD.def
#       (a copy without the groups whose cells stand between Y0 and Y1 um,
#        for the check to fail on)

import argparse
import difflib
import re
import sys
from collections import defaultdict

import numpy

REACH_UM = 30.0
GROUP = re.compile(r"^spare_g(\d+)_(\w+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"spares: FAIL {message}")
    sys.exit(1)


def spare_cells(settings):
    try:
        text = open(settings).read()
    except OSError as error:
        fail(f"cannot read {settings}: {error}")
    match = re.search(r"set spare_cells \{(.*?)\}", text, re.S)
    if not match:
        fail(f"no spare_cells list in {settings}")
    words = match.group(1).split()
    if not words or len(words) % 2:
        fail(f"the spare_cells list of {settings} is not in name and master pairs")
    return dict(zip(words[0::2], words[1::2]))


def read_lef(paths):
    sizes = {}
    inputs = defaultdict(dict)
    for path in paths:
        macro = pin = None
        direction = use = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if direction == "INPUT" and use not in ("POWER", "GROUND"):
                        inputs[macro][pin] = use
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
        handle.close()
    if not sizes:
        fail("no cell sizes read from the LEF files")
    return sizes, inputs


def read_def(path, nets_wanted):
    cells = []
    nets = {}
    units = 1000.0
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units))
        elif section == "nets":
            # A net's pins come before its first '+' (its wiring and
            # properties), whose points look like pins.
            match = NET_START.match(line)
            if match:
                current = match.group(1) if match.group(1) in nets_wanted else None
                if current:
                    nets[current] = []
                    line = line[match.end():]
            if current:
                head = line.split("+", 1)[0]
                nets[current].extend(NET_PIN.findall(head))
                if "+" in line or line.rstrip().endswith(";"):
                    current = None
    handle.close()
    if not cells:
        fail(f"no placed components read from {path}")
    return cells, nets


def check(args):
    wanted = spare_cells(args.settings)
    sizes, inputs = read_lef(args.lef)
    for master in wanted.values():
        if master not in sizes:
            fail(f"no LEF size for {master}")

    # First pass for the groups' names, then the nets of their ties
    cells, _ = read_def(args.def_file, set())
    groups = defaultdict(dict)
    for name, master, x, y in cells:
        match = GROUP.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = (name, master, x, y)
    if not groups:
        fail(f"no spare group in {args.def_file}")
    tie_nets = {f"spare_g{index:02d}_tie_net" for index in groups}
    _, nets = read_def(args.def_file, tie_nets)

    complete = []
    problems = []
    for index in sorted(groups):
        members = groups[index]
        missing = sorted(set(wanted) - set(members))
        wrong = sorted(name for name, (_, master, _, _) in members.items()
                       if name in wanted and master != wanted[name])
        if missing or wrong:
            problems.append(f"group {index:02d}: missing {missing}, wrong masters {wrong}")
            continue
        net = f"spare_g{index:02d}_tie_net"
        pins = {(inst, pin) for inst, pin in nets.get(net, [])}
        expected = {(members["tie_low"][0], "L")}
        for cell, (name, master, _, _) in members.items():
            for pin, use in inputs[master].items():
                if use != "CLOCK":
                    expected.add((name, pin))
        if pins != expected:
            problems.append(f"group {index:02d}: tie net {net} joins {len(pins)} pins, "
                            f"expected {len(expected)} ({sorted(expected ^ pins)[:3]})")
            continue
        centres = [(x + sizes[master][0] / 2, y + sizes[master][1] / 2)
                   for _, master, x, y in members.values()]
        complete.append((index, numpy.array(centres)))

    print(f"spares: {len(groups)} groups, {len(complete)} whole, of {len(wanted)} cells each")
    for problem in problems[:10]:
        print(f"spares: {problem}")
    if problems:
        fail(f"{len(problems)} groups with a cell missing, changed or off its tie net")

    # Every standard cell against every complete group
    names = []
    points = []
    spare_count = 0
    spare_area = 0.0
    for name, master, x, y in cells:
        if master not in sizes:
            if master.startswith("fakeram"):
                continue
            fail(f"no LEF size for {master} ({name})")
        if master.startswith(PHYSICAL) or master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        if GROUP.match(name):
            spare_count += 1
            spare_area += width * height
        names.append(name)
        points.append((x + width / 2, y + height / 2))
    points = numpy.array(points)
    best = numpy.full(len(points), numpy.inf)
    for _, centres in complete:
        distance = numpy.zeros(len(points))
        for cx, cy in centres:
            distance = numpy.maximum(distance, numpy.abs(points[:, 0] - cx) + numpy.abs(points[:, 1] - cy))
        best = numpy.minimum(best, distance)
    worst = int(numpy.argmax(best))
    beyond = int(numpy.sum(best > args.reach))
    print(f"spares: {spare_count} spare cells, {spare_area:.1f} um2, in {len(groups)} groups")
    print(f"spares: {len(points)} standard cells, worst distance to a whole group {best[worst]:.1f} um "
          f"at {names[worst]} ({points[worst][0]:.1f}, {points[worst][1]:.1f}), reach {args.reach:.1f} um")
    print(f"spares: mean distance {numpy.mean(best):.1f} um, {beyond} cells beyond the reach")

    if beyond:
        fail(f"{beyond} standard cells stand beyond {args.reach:.1f} um of a whole group")
    print("spares: PASS")


TABLE_BEGIN = ".. spare group table begin"
TABLE_END = ".. spare group table end"


def table(args):
    """The groups' positions by region, as an RST simple table between markers."""
    wanted = spare_cells(args.settings)
    sizes, _ = read_lef(args.lef)
    cells, _ = read_def(args.def_file, set())
    macros = []
    groups = defaultdict(list)
    for name, master, x, y in cells:
        if master.startswith("fakeram"):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            macros.append((x, y, x + width, y + height))
        match = GROUP.match(name)
        if match:
            width, height = sizes[master]
            groups[int(match.group(1))].append((x, y, x + width, y + height))
    if not macros or not groups:
        fail(f"no macros or no spare groups in {args.def_file}")
    west = min(box[0] for box in macros)
    east = max(box[2] for box in macros)
    middle = (min(box[1] for box in macros) + max(box[3] for box in macros)) / 2
    south_top = min(box[3] for box in macros if box[1] < middle)
    north_bottom = max(box[1] for box in macros if box[1] >= middle)

    rows = []
    for index in sorted(groups):
        boxes = groups[index]
        if len(boxes) != len(wanted):
            fail(f"group {index:02d} has {len(boxes)} cells, not {len(wanted)}")
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if cx < west:
            region = "west column"
        elif cx > east:
            region = "east column"
        elif south_top <= cy <= north_bottom:
            region = "central band"
        else:
            band = "south" if cy < middle else "north"
            left = max((box[2] for box in macros if box[2] <= cx and (box[1] < middle) == (band == "south")),
                       default=west)
            right = min((box[0] for box in macros if box[0] >= cx and (box[1] < middle) == (band == "south")),
                        default=east)
            region = f"{band} channel {left:.1f}-{right:.1f}"
        rows.append((f"g{index:02d}", region, f"{cx:.1f}", f"{cy:.1f}", f"{x1 - x0:.2f} x {y1 - y0:.2f}"))

    columns = ("Group", "Region", "x (um)", "y (um)", "Extent (um)")
    widths = [max(len(columns[i]), max(len(row[i]) for row in rows)) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [TABLE_BEGIN, "", rule, "  ".join(c.ljust(w) for c, w in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", TABLE_END]
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spares: table of {len(rows)} groups written to {args.out}")

    if args.update:
        document = open(args.update).read()
        start, stop = document.find(TABLE_BEGIN), document.find(TABLE_END)
        if start < 0 or stop < 0:
            fail(f"no spare group table markers in {args.update}")
        document = document[:start] + text.rstrip("\n") + document[stop + len(TABLE_END):]
        with open(args.update, "w") as handle:
            handle.write(document)
        print(f"spares: table pasted into {args.update}")
    if args.check:
        document = open(args.check).read()
        start, stop = document.find(TABLE_BEGIN), document.find(TABLE_END)
        if start < 0 or stop < 0:
            fail(f"no spare group table in {args.check}")
        committed = document[start:stop + len(TABLE_END)] + "\n"
        if committed != text:
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       args.check, args.out))
            fail(f"the spare group table in {args.check} differs from the layout")
        print(f"spares: PASS the table in {args.check} matches the layout")


def remove(args):
    removed = set()
    units = 1000.0
    lines = open(args.def_file).read().split("\n")
    section = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = COMPONENT.match(line)
            if match and GROUP.match(match.group(1)):
                y = int(match.group(5)) / units
                if args.y0 <= y <= args.y1:
                    removed.add(GROUP.match(match.group(1)).group(1))
    out = []
    count = 0
    section = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section:
            match = COMPONENT.match(line)
            if match and GROUP.match(match.group(1)) and GROUP.match(match.group(1)).group(1) in removed:
                count += 1
                continue
        out.append(line)
    if not count:
        fail(f"no group stands between {args.y0} and {args.y1} um")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spares: {len(removed)} groups between {args.y0} and {args.y1} um removed, {count} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check")
    run.add_argument("def_file")
    run.add_argument("--lef", nargs="+", required=True)
    run.add_argument("--settings", default="flow/settings.tcl")
    run.add_argument("--reach", type=float, default=REACH_UM)
    run.set_defaults(func=check)
    listing = sub.add_parser("table")
    listing.add_argument("def_file")
    listing.add_argument("--lef", nargs="+", required=True)
    listing.add_argument("--settings", default="flow/settings.tcl")
    listing.add_argument("--out", required=True)
    listing.add_argument("--check", help="document whose table must equal the one written")
    listing.add_argument("--update", help="document into whose markers the table is pasted")
    listing.set_defaults(func=table)
    bad = sub.add_parser("remove")
    bad.add_argument("def_file")
    bad.add_argument("--y0", type=float, required=True)
    bad.add_argument("--y1", type=float, required=True)
    bad.add_argument("--out", required=True)
    bad.set_defaults(func=remove)
    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    main()
