#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py : power by unit and cell class
# ----------------------------------------------------------------------------
"""Sums sign-off's per-instance power file by unit and by cell class.

    power_table.py [--macro-mw CELL=MW ...] [--group NAME=REGEX ...] LABEL=power/instances.tsv ...

Each LABEL becomes a column, in mW. The fixed power that the limits add to
each macro (--macro-mw) is counted under the macros' other power, so that
the total matches sign-off's power_mw. Each --group sums the instances
whose names match REGEX (Python syntax, searched), with their count.
"""

import argparse
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# lookup lane registers and their gates, from the west port register to E5
LANE = re.compile(r"^u_ingress\.(l1_hdr|l1_data|u_l1_hdr_gate|u_l1_data_gate)\b"
                  r"|^u_checker\.((l[234]|e5)_(hdr|data)|u_(l[234]|e5)_(hdr|data)_gate)\b")
UNITS = [
    (re.compile(r"^g_bank\[(\d)\]\."), lambda match: "bank %s" % match.group(1)),
    (LANE, lambda match: "lane"),
    (re.compile(r"^u_ingress\."), lambda match: "ingress"),
    (re.compile(r"^u_tracker\."), lambda match: "tracker"),
    (re.compile(r"^u_checker\."), lambda match: "checker"),
    (re.compile(r"^u_serializer\."), lambda match: "serializer"),
    (re.compile(r"^u_egress\."), lambda match: "egress"),
    (re.compile(r"^u_csr\."), lambda match: "register block"),
    (re.compile(r"^spare_g"), lambda match: "spare groups"),
]
UNIT_ORDER = (["bank %d" % bank for bank in range(8)]
              + ["ingress", "lane", "tracker", "checker", "serializer", "egress",
                 "register block", "clock tree", "spare groups", "top level"])
CLASS_ORDER = ["macro clock energy", "macro other", "clock tree buffers", "clock gates",
               "registers", "other logic"]
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def unit_of(name, cell):
    if cell.startswith("BUF") and name.startswith("clkbuf_"):
        return "clock tree"
    for pattern, label in UNITS:
        match = pattern.search(name)
        if match:
            return label(match)
    return "top level"


def class_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER_CELL.search(cell):
        return "registers"
    return "other logic"


def read_run(path, macro_mw, groups):
    by_unit = {}
    by_class = {}
    by_group = {name: [0, 0.0] for name, _ in groups}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit("power_table: %s: unexpected header %s" % (path, header))
        rows = 0
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit("power_table: %s: unreadable line %r" % (path, line))
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            unit = unit_of(name, cell)
            kind = class_of(name, cell)
            if kind == "macro":
                if cell not in macro_mw:
                    sys.exit("power_table: no --macro-mw for %s" % cell)
                fixed = macro_mw[cell]
                by_class["macro clock energy"] = by_class.get("macro clock energy", 0.0) + internal
                by_class["macro other"] = by_class.get("macro other", 0.0) + switching + leakage + fixed
                total += fixed
            else:
                by_class[kind] = by_class.get(kind, 0.0) + total
            by_unit[unit] = by_unit.get(unit, 0.0) + total
            for group, pattern in groups:
                if pattern.search(name):
                    by_group[group][0] += 1
                    by_group[group][1] += total
            rows += 1
    if rows == 0:
        sys.exit("power_table: %s holds no instance" % path)
    return by_unit, by_class, by_group


def print_table(title, order, runs):
    labels = [label for label, _ in runs]
    width = max(len(title), max(len(key) for key in order))
    rule = "=" * width + "  " + "  ".join("=" * max(9, len(label)) for label in labels)
    print(rule)
    print(title.ljust(width) + "  " + "  ".join(label.rjust(max(9, len(label))) for label in labels))
    print(rule)
    for key in order:
        cells = ["%.2f" % table.get(key, 0.0) for _, table in runs]
        print(key.ljust(width) + "  " + "  ".join(cell.rjust(max(9, len(label)))
                                                   for cell, label in zip(cells, labels)))
    totals = ["%.2f" % sum(table.values()) for _, table in runs]
    print("total".ljust(width) + "  " + "  ".join(cell.rjust(max(9, len(label)))
                                                  for cell, label in zip(totals, labels)))
    print(rule)
    print()


def print_groups(names, counted, powered):
    width = max(len("group (mW)"), max(len(name) for name in names))
    columns = []
    for (count_label, counts), (label, power) in zip(counted, powered):
        columns.append((count_label, {name: "%d" % counts[name] for name in names}))
        columns.append((label, {name: "%.3f" % power[name] for name in names}))
    widths = [max(9, len(label)) for label, _ in columns]
    rule = "=" * width + "  " + "  ".join("=" * size for size in widths)
    print(rule)
    print("group (mW)".ljust(width) + "  " + "  ".join(label.rjust(size) for (label, _), size in zip(columns, widths)))
    print(rule)
    for name in names:
        print(name.ljust(width) + "  " + "  ".join(values[name].rjust(size)
                                                  for (_, values), size in zip(columns, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="power by unit and cell class")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FILE")
    args = parser.parse_args()

    macro_mw = {}
    for entry in args.macro_mw:
        cell, value = entry.split("=")
        macro_mw[cell] = float(value)

    groups = []
    for entry in args.group:
        name, pattern = entry.split("=", 1)
        groups.append((name, re.compile(pattern)))

    units = []
    classes = []
    group_rows = []
    for run in args.runs:
        label, path = run.split("=", 1)
        by_unit, by_class, by_group = read_run(path, macro_mw, groups)
        extra = sorted(set(by_unit) - set(UNIT_ORDER))
        if extra:
            sys.exit("power_table: units outside the table: %s" % extra)
        units.append((label, by_unit))
        classes.append((label, by_class))
        group_rows.append((label, by_group))

    print_table("unit (mW)", UNIT_ORDER, units)
    print_table("cell class (mW)", CLASS_ORDER, classes)
    if groups:
        names = [name for name, _ in groups]
        counted = [(label + " cells", {name: float(by_group[name][0]) for name in names})
                   for label, by_group in group_rows]
        powered = [(label, {name: by_group[name][1] for name in names}) for label, by_group in group_rows]
        print_groups(names, counted, powered)


if __name__ == "__main__":
    main()
