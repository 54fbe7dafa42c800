#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_metal_id.py : the revision ties of the ID register in a netlist
# ----------------------------------------------------------------------------
#
# The low byte of ID is driven by eight bits, each with a tie-high and a
# tie-low cell side by side, and the bit's net on one of them
# (Frondelite-SF Specification, section 17). A metal-only change can set a
# bit only if both cells are in the layout and the bit's net still reaches
# the read multiplexer as a signal. This check reads a flat netlist, after
# synthesis or from the final layout, and counts:
#
#   - the 16 tie cells, two for each bit, of the right kinds;
#   - for each bit, one tie cell whose net is loaded and one whose is not;
#   - for each bit, that the loaded net reaches the D pin of the register
#     u_csr.read_data[bit] through logic, and no other bit's register.
#
# It prints the revision that the connections give and fails where that is
# not the one expected.
#
#   check_metal_id.py check NETLIST --revision 0x10
#   check_metal_id.py propagate NETLIST --out BAD.v   (a copy with the ties
#       removed and their constants put in their nets' place, for the check
#       to fail on)

import argparse
import re
import sys
from collections import defaultdict, deque

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
TIE = re.compile(r"^\\?u_csr\.u_metal_id\.g_bit\[(\d+)\]\.u_tie_(high|low)$")
READ_DATA = re.compile(r"^\\?u_csr\.read_data\[(\d+)\]")
TIE_MASTERS = {"high": ("TIEHI", "H"), "low": ("TIELO", "L")}
DEPTH = 16


def fail(message):
    print(f"metal-id: FAIL {message}")
    sys.exit(1)


def output_pins(master):
    if master.startswith("SDFH"):
        return {"QN"}
    if master.startswith(("DFF", "DHL", "DLL")):
        return {"QN", "Q"}
    if master.startswith("ICG"):
        return {"GCLK"}
    if master.startswith("TIEHI"):
        return {"H"}
    if master.startswith("TIELO"):
        return {"L"}
    if master.startswith(("FA", "HA")):
        return {"CON", "SN"}
    return {"Y"}


def is_register(master):
    return master.startswith(("SDFH", "DFF", "DHL", "DLL", "ASYNC"))


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\").strip()] = (master, pins)
    if not cells:
        fail(f"no cell instances read from {path}")
    return text, cells


def check(args):
    _, cells = read_netlist(args.netlist)
    expected = int(args.revision, 0)

    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        outputs = output_pins(master)
        for pin, net in pins.items():
            if pin not in outputs and net:
                loads[net].append((name, pin))

    ties = {}
    for name, (master, pins) in cells.items():
        match = TIE.match(name)
        if match:
            ties[(int(match.group(1)), match.group(2))] = (name, master, pins)
    print(f"metal-id: {len(ties)} of 16 revision tie cells in {args.netlist}")
    if len(ties) != 16:
        fail(f"{len(ties)} of 16 revision tie cells")

    revision = 0
    for bit in range(8):
        loaded = []
        for kind in ("high", "low"):
            if (bit, kind) not in ties:
                fail(f"bit {bit} has no tie-{kind} cell")
            name, master, pins = ties[(bit, kind)]
            prefix, pin = TIE_MASTERS[kind]
            if not master.startswith(prefix):
                fail(f"bit {bit} tie-{kind} {name} is a {master}")
            net = pins.get(pin, "")
            if net and loads.get(net):
                loaded.append((kind, net))
        if len(loaded) != 1:
            fail(f"bit {bit} has {len(loaded)} loaded tie nets, not 1")
        kind, net = loaded[0]

        # Forward through logic to the registers that the net reaches
        reached = set()
        depth_of = {net: 0}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            if depth_of[current] >= DEPTH:
                continue
            for load, pin in loads.get(current, []):
                master, pins = cells[load]
                if is_register(master):
                    if pin == "D":
                        reached.add(load)
                    continue
                for out in output_pins(master):
                    out_net = pins.get(out)
                    if out_net and out_net not in depth_of:
                        depth_of[out_net] = depth_of[current] + 1
                        queue.append(out_net)
        targets = sorted(reached)
        own = [name for name in targets if READ_DATA.match(name) and int(READ_DATA.match(name).group(1)) == bit]
        others = [name for name in targets if name not in own]
        if not own:
            fail(f"bit {bit} net {net} reaches no u_csr.read_data[{bit}] register")
        if others:
            fail(f"bit {bit} net {net} also reaches {', '.join(others[:3])}")
        print(f"metal-id: bit {bit} tie-{kind} net {net} reaches {own[0]}")
        if kind == "high":
            revision |= 1 << bit

    print(f"metal-id: revision 0x{revision:02x}, 16 tie cells, 8 bit nets into the read multiplexer")
    if revision != expected:
        fail(f"revision 0x{revision:02x}, expected 0x{expected:02x}")
    print("metal-id: PASS")


def propagate(args):
    text, cells = read_netlist(args.netlist)
    constants = {}
    removed = 0
    statements = text.split(";")
    kept = []
    for statement in statements:
        match = STATEMENT.match(statement)
        if match and match.group(1) not in KEYWORDS and TIE.match(match.group(2).lstrip("\\").strip()):
            master, name, body = match.groups()
            for pin, net in PIN.findall(body):
                constants[net.strip()] = "1'b1" if master.startswith("TIEHI") else "1'b0"
            removed += 1
            continue
        kept.append(statement)
    out = ";".join(kept)
    for net, value in constants.items():
        escaped = re.escape(net)
        out = re.sub(r"\.(\w+)\(\s*" + escaped + r"\s*\)", lambda m: f".{m.group(1)}({value})", out)
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"metal-id: {removed} tie cells removed and their constants put in {len(constants)} nets' place")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check")
    run.add_argument("netlist")
    run.add_argument("--revision", required=True)
    run.set_defaults(func=check)
    bad = sub.add_parser("propagate")
    bad.add_argument("netlist")
    bad.add_argument("--out", required=True)
    bad.set_defaults(func=propagate)
    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    main()
