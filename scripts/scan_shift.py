#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan chains of a netlist, for the shift bench
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CHAINS = 8
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
SPARE_FLOP = re.compile(r"^\\?spare_g(\d+)_dff_\d+$")


def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.driver = {}
        self.macros = []

        for statement in self.text.split(";"):
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)

            if master.startswith("fakeram"):
                self.macros.append(name)
                continue
            for pin in output_pins(master):
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    def masters(self):
        return {master for master, _ in self.cells.values()}


# Outputs of the cells that can stand on a chain or drive its nets
def output_pins(master):
    if master.startswith("SDFH"):
        return ["QN"]
    if master.startswith(("DFF", "DHL", "DLL")):
        return ["QN", "Q"]
    if master.startswith("ICG"):
        return ["GCLK"]
    if master.startswith(("TIEHI", "TIELO")):
        return ["H", "L"]
    if master.startswith(("FA", "HA")):
        return ["CON", "SN"]
    return ["Y"]


# ============================================================================
# Chains
# ============================================================================

# Each chain is followed backwards from its scan_out port, since every net
# has one driver. Buffers pass the bit, inverters and the QN of a scan cell
# turn it over.
def trace_chain(netlist, chain):
    net = f"scan_out[{chain}]"
    reached = f"port scan_out[{chain}]"
    cells = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net not in netlist.driver:
            fail(f"chain {chain} is cut at {reached}: net {net} has no driver")
        name, _ = netlist.driver[net]
        if name in seen:
            fail(f"chain {chain} loops through {name}")
        seen.add(name)
        master, pins = netlist.cells[name]
        if master.startswith("SDFH"):
            cells.append(name)
            inversions += 1
            net = pins.get("SI", "")
            reached = f"pin SI of {name}"
        elif master.startswith(("BUF", "HB", "INV")):
            inversions += master.startswith("INV")
            net = pins.get("A", "")
            reached = f"pin A of {name}"
        else:
            fail(f"chain {chain} is cut at {reached}: driven by {name} ({master}), "
                 "which is no scan cell, buffer or inverter")
    cells.reverse()
    return cells, inversions % 2


def stitched_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) has (\d+) cells", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# Synthesis keeps a register's RTL name and adds a suffix after '$'
# (u_csr.uncorrected_seen$_DFF_P_).
def register_name(cell):
    return cell.lstrip("\\").split("$", 1)[0]


def find_register(chains, register):
    for chain, (cells, _) in enumerate(chains):
        for position, cell in enumerate(cells):
            if register_name(cell) == register:
                return chain, position, cell
    return None


def report_position(chains, register, netlist):
    found = find_register(chains, register)
    if found is None:
        if any(register_name(name) == register for name in netlist.cells):
            fail(f"register {register} is on no chain")
        fail(f"no register {register} in the netlist")
    chain, position, cell = found
    print(f"scan-shift: register {register} is cell {position + 1} of {len(chains[chain][0])} "
          f"from scan_in on chain {chain}")


# ============================================================================
# Simulation copy
# ============================================================================

# The kit's models cover the RVT cells only. The LVT and SLVT cells have the
# same function, so the simulation copy names their RVT twins.
def write_simulation_copy(netlist, models, path):
    modelled = set()
    for model in models:
        with open(model) as handle:
            modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = sorted({CELL_SUFFIX.sub("_ASAP7_75t_R", master) for master in netlist.masters()} - modelled)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write(re.sub(r"^(\s*\w+)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2",
                            netlist.text, flags=re.M))


# ============================================================================
# Commands
# ============================================================================

def prepare(args):
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    netlist = Netlist(args.netlist)

    chains = [trace_chain(netlist, chain) for chain in range(CHAINS)]
    on_chains = sum(len(cells) for cells, _ in chains)

    for name in args.on_chain:
        report_position(chains, name, netlist)

    # The spare flip-flops of the layout's spare groups are on no chain:
    # each is listed by name, and must have its data, scan-enable and scan
    # inputs on its group's tie-low net.
    chained = {name for cells, _ in chains for name in cells}
    spares = sorted(name for name, (master, _) in netlist.cells.items()
                    if master.startswith("SDFH") and SPARE_FLOP.match(name))
    for name in spares:
        group = SPARE_FLOP.match(name).group(1)
        pins = netlist.cells[name][1]
        for pin in ("D", "SE", "SI"):
            if pins.get(pin, "").lstrip("\\").strip() != f"spare_g{group}_tie_net":
                fail(f"spare flip-flop {name} has {pin} on {pins.get(pin) or 'no net'}, not its tie-low net")
        if name in chained:
            fail(f"spare flip-flop {name} is on a chain")
    scan_cells = sum(master.startswith("SDFH") for master, _ in netlist.cells.values()) - len(spares)
    if on_chains != scan_cells:
        fail(f"{on_chains} of {scan_cells} scan cells are on the chains")
    print(f"scan-shift: {len(spares)} spare flip-flops on no chain: {' '.join(spares)}")

    if args.stitch_log:
        if not os.path.isfile(args.stitch_log):
            fail(f"no stitching log {args.stitch_log}")
        lengths = stitched_lengths(args.stitch_log)
        for chain, (cells, _) in enumerate(chains):
            if lengths.get(chain) != len(cells):
                fail(f"chain {chain} has {len(cells)} cells, the stitching log {lengths.get(chain)}")

    os.makedirs(args.out, exist_ok=True)
    write_simulation_copy(netlist, args.models, os.path.join(args.out, "netlist.v"))

    # Chain table and macro pins for the bench
    lengths = ", ".join(str(len(cells)) for cells, _ in chains)
    inverted = "".join(str(parity) for _, parity in reversed(chains))
    enables = ",\n    ".join(f"dut.{name} .ce_in" for name in netlist.macros)
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam integer CHAIN_LENGTH [0:{CHAINS - 1}] = '{{{lengths}}};\n")
        handle.write(f"localparam [{CHAINS - 1}:0] CHAIN_INVERTED = {CHAINS}'b{inverted};\n")
        handle.write(f"localparam integer LONGEST = {max(len(cells) for cells, _ in chains)};\n")
        handle.write(f"localparam integer MACROS = {len(netlist.macros)};\n")
        handle.write(f"wire [MACROS-1:0] macro_enable = {{\n    {enables}}};\n")

    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write(f"{'chain':<6} {'cells':>6} {'inverted':>9}  first / last cell\n")
        for chain, (cells, parity) in enumerate(chains):
            handle.write(f"{chain:<6} {len(cells):>6} {parity:>9}  {cells[0]} / {cells[-1]}\n")

    print(f"scan-shift: {scan_cells} scan cells on {CHAINS} chains, "
          f"lengths {lengths}, inverted {inverted[::-1]} (chain 0 first), {len(netlist.macros)} macros")


def copy(args):
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_simulation_copy(Netlist(args.netlist), args.models, args.out)


def reconnect(text, cell, pin, net):
    if net.startswith("\\"):
        net += " "
    pattern = re.compile(r"(?<=\s)(" + re.escape(cell) + r"\s*\([^;]*?\." + pin + r"\()([^)]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
    if count != 1:
        fail(f"pin {pin} of {cell} not found")
    return text


# A copy of the netlist with one chain broken in its middle cell: the scan
# input cut off (si), or the scan enable tied low (se).
def cut(args):
    netlist = Netlist(args.netlist)
    cells, _ = trace_chain(netlist, args.chain)
    victim = cells[len(cells) // 2]
    pin = args.pin.upper()
    text = reconnect(netlist.text, victim, pin, "1'b0")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scan-shift: {pin} of {victim} on chain {args.chain} tied to 0 in {args.out}")


# A copy of the netlist in which one clock gate's test enable is tied low, so
# that the gate stops the clock of its registers in scan shift.
def gate(args):
    netlist = Netlist(args.netlist)
    found = [name for name, (master, _) in netlist.cells.items()
             if name.lstrip("\\") == args.gate and master.startswith("ICG")]
    if len(found) != 1:
        fail(f"clock gate {args.gate} not found")
    text = reconnect(netlist.text, found[0], "SE", "1'b0")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scan-shift: SE of clock gate {args.gate} tied to 0 in {args.out}")


# A copy of the netlist with one register taken off its chain: the chain is
# closed around it, and its scan input is tied to 0.
def bypass(args):
    netlist = Netlist(args.netlist)
    chains = [trace_chain(netlist, chain) for chain in range(CHAINS)]
    found = find_register(chains, args.register)
    if found is None:
        fail(f"register {args.register} is on no chain")
    chain, position, cell = found
    cells = chains[chain][0]
    if position + 1 == len(cells):
        fail(f"register {args.register} is the last cell of chain {chain}")

    # The next scan cell, or the buffer or inverter before it, takes the
    # register's output.
    taker, pin = cells[position + 1], "SI"
    net = netlist.cells[taker][1].get(pin, "")
    while netlist.driver[net][0] != cell:
        taker, pin = netlist.driver[net][0], "A"
        net = netlist.cells[taker][1].get(pin, "")

    scan_input = netlist.cells[cell][1].get("SI", "")
    text = reconnect(netlist.text, taker, pin, scan_input)
    text = reconnect(text, cell, "SI", "1'b0")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scan-shift: {args.register} taken off chain {chain} at cell {position + 1}, "
          f"its scan input tied to 0 in {args.out}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

prepare_parser = commands.add_parser("prepare")
prepare_parser.add_argument("netlist")
prepare_parser.add_argument("--out", required=True)
prepare_parser.add_argument("--stitch-log")
prepare_parser.add_argument("--models", nargs="+", required=True)
prepare_parser.add_argument("--on-chain", nargs="+", default=[], metavar="REGISTER")
prepare_parser.set_defaults(run=prepare)

gate_parser = commands.add_parser("gate")
gate_parser.add_argument("netlist")
gate_parser.add_argument("--gate", required=True, metavar="INSTANCE")
gate_parser.add_argument("--out", required=True)
gate_parser.set_defaults(run=gate)

copy_parser = commands.add_parser("copy")
copy_parser.add_argument("netlist")
copy_parser.add_argument("--out", required=True)
copy_parser.add_argument("--models", nargs="+", required=True)
copy_parser.set_defaults(run=copy)

cut_parser = commands.add_parser("cut")
cut_parser.add_argument("netlist")
cut_parser.add_argument("--out", required=True)
cut_parser.add_argument("--chain", type=int, default=3)
cut_parser.add_argument("--pin", choices=["si", "se"], default="si")
cut_parser.set_defaults(run=cut)

bypass_parser = commands.add_parser("bypass")
bypass_parser.add_argument("netlist")
bypass_parser.add_argument("--out", required=True)
bypass_parser.add_argument("--register", required=True)
bypass_parser.set_defaults(run=bypass)

args = parser.parse_args()
args.run(args)
