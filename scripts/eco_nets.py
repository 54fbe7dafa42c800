#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_nets.py : finds netlist nets by their logic function
# ----------------------------------------------------------------------------
"""Find the nets of a gate-level netlist that compute given functions.

A functional ECO reuses nets of the base netlist, and a flat, optimized
netlist keeps only register names. Each variable names a register output
(or a port), and each wanted function is an expression over the variables.
Truth tables are propagated from the variables through every cell whose
inputs are all known, using the cells' Liberty functions, and each net whose
table equals a wanted function is listed. The result is a Tcl file that sets
eco_net(NAME) to the list of matching nets, and the run fails where a
wanted function has no net.

    eco_nets.py NETLIST --liberty FILE... --var NAME=SOURCE... --want NAME=EXPR... --out FILE

SOURCE is INSTANCE_PREFIX:PIN (the net on that pin of the one instance whose
name starts with the prefix) or port:NAME. A leading ~ says that the net
carries the complement of the variable (a register's QN pin). EXPR uses the
variables with ~, &, | and ^.
"""

import argparse
import gzip
import re
import sys

# ============================================================================
# Liberty functions
# ============================================================================


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = cell_text.split(")")[0].strip().strip('"')
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', cell_text, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                if function and direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[cell] = outputs
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: 'pins["%s"]' % m.group(1), expression)
    return compile(expression.strip(), "<liberty>", "eval")


# ============================================================================
# Netlist
# ============================================================================


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


# ============================================================================
# Search
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--var", nargs="+", required=True)
    parser.add_argument("--want", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    compiled = {cell: {pin: compile_function(text) for pin, text in outputs.items()}
                for cell, outputs in functions.items()}
    instances = read_netlist(args.netlist)

    variables = [spec.split("=", 1) for spec in args.var]
    if len(variables) > 14:
        sys.exit("eco-nets: FAIL more than 14 variables")
    width = 1 << len(variables)
    mask = (1 << width) - 1

    # Truth table of each variable
    tables = {}
    known = {}
    for index, (name, source) in enumerate(variables):
        table = 0
        for row in range(width):
            if (row >> index) & 1:
                table |= 1 << row
        tables[name] = table
        inverted = source.startswith("~")
        source = source.lstrip("~")
        if source.startswith("port:"):
            net = source[5:]
        else:
            prefix, pin = source.rsplit(":", 1)
            matches = [pins for cell, inst, pins in instances if inst.startswith(prefix)]
            if len(matches) != 1:
                sys.exit(f"eco-nets: FAIL {len(matches)} instances start with {prefix}")
            if pin not in matches[0]:
                sys.exit(f"eco-nets: FAIL {prefix} has no pin {pin}")
            net = matches[0][pin]
        known[net] = (~table & mask) if inverted else table
        print(f"eco-nets: variable {name} on net {net}{' (complement)' if inverted else ''}")

    # Constants
    for cell, inst, pins in instances:
        if cell.startswith("TIEHI") and pins.get("H"):
            known[pins["H"]] = mask
        if cell.startswith("TIELO") and pins.get("L"):
            known[pins["L"]] = 0

    # Propagation through every cell whose inputs are all known
    pending = [(cell, pins) for cell, inst, pins in instances if cell in compiled]
    changed = True
    while changed:
        changed = False
        remaining = []
        for cell, pins in pending:
            outputs = compiled[cell]
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if not all(net in known for net in inputs.values()):
                remaining.append((cell, pins))
                continue
            values = {pin: known[net] for pin, net in inputs.items()}
            for pin, code in outputs.items():
                net = pins.get(pin)
                if net and net not in known:
                    known[net] = eval(code, {}, {"pins": values}) & mask
                    changed = True
        pending = remaining

    # Wanted functions
    found = {}
    missing = []
    for spec in args.want:
        name, expression = spec.split("=", 1)
        table = eval(expression, {}, dict(tables)) & mask
        nets = sorted(net for net, value in known.items() if value == table)
        found[name] = nets
        if nets:
            print(f"eco-nets: {name} = {expression}: {len(nets)} nets, {' '.join(nets[:8])}")
        else:
            print(f"eco-nets: {name} = {expression}: no net")
            missing.append(name)

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_nets.py from %s\n" % args.netlist)
        for name, nets in found.items():
            handle.write("set eco_net(%s) {%s}\n" % (name, " ".join("{%s}" % net for net in nets)))

    if missing:
        print(f"eco-nets: FAIL no net computes {', '.join(missing)}")
        return 1
    print(f"eco-nets: PASS {len(found)} functions found, {len(known)} nets evaluated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
