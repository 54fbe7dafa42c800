#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py : idle power of a layout from its activity window
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tomllib

MARKER = re.compile(r"^IDLE WINDOW start (\d+) ps cycles (\d+) period (\d+) ps$", re.M)
PS_PER_UNIT = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
CLASSES = ["clock_tree", "registers", "clock_gates", "other", "macros"]


def fail(message):
    print(f"idle-power: FAIL {message}")
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")


# ============================================================================
# Window
# ============================================================================

def read_window(path):
    need_file(path, "simulation log")
    with open(path) as handle:
        text = handle.read()
    match = MARKER.search(text)
    if not match:
        fail(f"no idle window marked in {path}")
    if not re.search(r"^idle: PASS ", text, re.M):
        fail(f"the idle testbench did not pass in {path}")
    start, cycles, period = (int(value) for value in match.groups())
    return start, cycles, period


# ============================================================================
# Activity file
# ============================================================================

class Activity:
    """Transitions and high time of every bit of one scope of a VCD file."""

    def __init__(self):
        self.names = {}
        self.value = []
        self.since = []
        self.high = []
        self.toggles = []
        self.unknown = []
        self.first = None
        self.last = None

    def add_bit(self, name):
        self.value.append(None)
        self.since.append(0)
        self.high.append(0)
        self.toggles.append(0.0)
        self.unknown.append(False)
        index = len(self.value) - 1
        self.names[name] = index
        return index

    def change(self, index, time, value):
        if value in "XZ":
            value = value.lower()
        old = self.value[index]
        if value in "xz":
            self.unknown[index] = True
        if old is None:
            self.value[index] = value
            self.since[index] = time
        elif value != old:
            if old == "1":
                self.high[index] += time - self.since[index]
            self.toggles[index] += 1.0 if old in "01" and value in "01" else 0.5
            self.value[index] = value
            self.since[index] = time

    def close(self, time):
        for index, value in enumerate(self.value):
            if value == "1":
                self.high[index] += time - self.since[index]
            self.since[index] = time


def var_names(reference, index):
    """Net names of one $var, most significant bit first."""
    base = reference[1:] if reference.startswith("\\") else reference
    if not index:
        return [base]
    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", index)
    if not match:
        fail(f"cannot read the index {index} of {reference}")
    msb = int(match.group(1))
    lsb = int(match.group(2)) if match.group(2) is not None else msb
    step = -1 if msb >= lsb else 1
    return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_vcd(path, scope):
    need_file(path, "activity file")
    activity = Activity()
    codes = {}
    scale = None
    with open(path) as handle:
        # Header
        words = []
        for line in handle:
            words.extend(line.split())
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{path} has no end of definitions")
        path_now = []
        position = 0
        while position < len(words):
            word = words[position]
            try:
                end = words.index("$end", position)
            except ValueError:
                fail(f"cannot read the definitions of {path}")
            body = words[position + 1:end]
            if word == "$timescale":
                match = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(body))
                if not match:
                    fail(f"cannot read the time scale of {path}")
                scale = int(match.group(1)) * PS_PER_UNIT[match.group(2)]
            elif word == "$scope":
                path_now.append(body[1])
            elif word == "$upscope":
                path_now.pop()
            elif word == "$var" and ".".join(path_now) == scope:
                width, code, reference = int(body[1]), body[2], body[3]
                names = var_names(reference, body[4] if len(body) > 4 else "")
                if len(names) != width:
                    fail(f"{reference} is {width} bits wide and indexed for {len(names)}")
                if code not in codes:
                    codes[code] = [activity.add_bit(name) for name in names]
                else:
                    for name, bit in zip(names, codes[code]):
                        activity.names[name] = bit
            position = end + 1
        if scale is None:
            fail(f"{path} gives no time scale")
        if not codes:
            fail(f"{path} has no signals in scope {scope}")

        # Value changes
        time = None
        for line in handle:
            line = line.strip()
            if not line or line[0] == "$":
                continue
            kind = line[0]
            if kind == "#":
                time = round(int(line[1:]) * scale)
                if activity.first is None:
                    activity.first = time
                activity.last = time
            elif kind in "01xzXZ":
                bits = codes.get(line[1:])
                if bits is not None:
                    activity.change(bits[0], time, kind)
            elif kind in "bB":
                value, code = line[1:].split()
                bits = codes.get(code)
                if bits is not None:
                    if len(value) < len(bits):
                        pad = "0" if value[0] == "1" else value[0]
                        value = pad * (len(bits) - len(value)) + value
                    for bit, char in zip(bits, value[-len(bits):]):
                        activity.change(bit, time, char)
    if activity.first is None:
        fail(f"{path} holds no value changes")
    activity.close(activity.last)
    return activity


def check_window(activity, window, clock, log_path, activity_path):
    start, cycles, period = window
    end = start + cycles * period
    if activity.first != start or activity.last != end:
        fail(f"{activity_path} spans {activity.first} to {activity.last} ps, not the idle window of "
             f"{log_path} ({start} to {end} ps, {cycles} cycles of {period} ps)")
    if clock not in activity.names:
        fail(f"{activity_path} does not hold {clock}")
    toggles = activity.toggles[activity.names[clock]]
    if toggles != 2 * cycles:
        fail(f"{clock} has {toggles:g} transitions in {activity_path}, not {2 * cycles}")


def write_activity(activity, path, duration_ps):
    seconds = duration_ps * 1e-12
    with open(path, "w") as handle:
        for name, index in sorted(activity.names.items()):
            density = activity.toggles[index] / seconds
            duty = activity.high[index] / duration_ps
            handle.write(f"{density:.6e} {duty:.6f} {name}\n")


# ============================================================================
# Power
# ============================================================================

def port_rules(limits):
    rules = []
    for port in limits.get("timing", {}).get("port", []):
        if "func" in port.get("modes", []):
            rules.append(f"{port['name']} {port['driver']} {port['load_ff']}\n")
    if not rules:
        fail("the limits give no port drivers and loads")
    return rules


def core_period_ns(limits):
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") == "core_clk" and "func" in clock.get("modes", []):
            return clock["period_ns"]
    fail("the limits give no core_clk period")


def run_power(args, activity_path, out_dir):
    ports_path = os.path.join(out_dir, "ports.txt")
    with open(ports_path, "w") as handle:
        handle.writelines(port_rules(args.limits_data))
    result_path = os.path.join(out_dir, "classes.txt")
    if os.path.exists(result_path):
        os.remove(result_path)
    environment = dict(os.environ,
                       IDLE_LIBS=" ".join(args.libs),
                       IDLE_NETLIST=args.netlist,
                       IDLE_SPEF=args.spef,
                       IDLE_ACTIVITY=activity_path,
                       IDLE_PORTS=ports_path,
                       IDLE_RESULT=result_path)
    log_path = os.path.join(out_dir, "power.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
    with open(log_path, "w") as log:
        status = subprocess.run(["sta", "-no_splash", "-exit", script], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    lines = re.findall(r"^idle-power:.*$", text, re.M)
    for line in lines:
        print(line)

    # Another layout's extraction of the same RTL shares most net names and
    # reads with warnings, where this layout's own reads with none.
    warnings = len(re.findall(r"^Warning \d+: " + re.escape(args.spef), text, re.M))
    if warnings:
        fail(f"{warnings} warnings reading {args.spef}, which is not the extraction of {args.netlist}")
    if status != 0 or not os.path.isfile(result_path):
        if not any("FAIL" in line for line in lines):
            fail(f"the power run stopped (exit {status}), see {log_path}")
        sys.exit(1)
    return read_classes(result_path)


def read_classes(path):
    counts = {}
    powers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "power":
                powers[words[1]] = [float(value) * 1e3 for value in words[2:5]]
            elif words[0] == "count":
                counts[words[1]] = int(words[2])
            else:
                counts[words[0]] = int(words[1])
    return counts, powers


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the idle testbench")
    parser.add_argument("--activity", required=True, help="VCD file of the idle window")
    parser.add_argument("--scope", default="idle_power_tb.dut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--limits", required=True, help="sign-off limits of the grade")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--layout", default="final", help="layout name for the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    need_file(args.netlist, "netlist")
    need_file(args.spef, "parasitics")
    need_file(args.limits, "limits")
    for library in args.libs:
        need_file(library, "Liberty file")
    with open(args.limits, "rb") as handle:
        args.limits_data = tomllib.load(handle)
    fixed = args.limits_data.get("power", {}).get("macro_mw", {})
    period_ns = core_period_ns(args.limits_data)
    os.makedirs(args.out, exist_ok=True)

    # Window and activity
    window = read_window(args.log)
    start, cycles, period = window
    if abs(period - period_ns * 1000.0) > 0.5:
        fail(f"{args.log} ran core_clk at {period} ps, the grade at {period_ns * 1000.0:g} ps")
    activity = read_vcd(args.activity, args.scope)
    check_window(activity, window, "core_clk", args.log, args.activity)
    # A register's clock pin draws a power that depends on its state, which
    # an unknown level would leave undefined.
    unknown = sorted(name for name, index in activity.names.items() if activity.unknown[index])
    if unknown:
        fail(f"{len(unknown)} nets are unknown in the window of {args.activity}, "
             f"first {', '.join(unknown[:3])}")
    activity_path = os.path.join(args.out, "activity.txt")
    write_activity(activity, activity_path, cycles * period)
    print(f"idle-power: window {start} ps, {cycles} cycles of {period} ps, "
          f"{len(activity.names)} nets, none unknown")

    # Power by class, with the macros' fixed power of the grade
    counts, powers = run_power(args, activity_path, args.out)
    fixed_mw = 0.0
    for key, count in counts.items():
        if key.startswith("macro_"):
            macro = key[len("macro_"):]
            if macro not in fixed:
                fail(f"the limits give no fixed power for {macro}")
            fixed_mw += count * fixed[macro]
    totals = {name: sum(values) for name, values in powers.items()}
    liberty_mw = sum(totals.values())
    macro_mw = totals["macros"] + fixed_mw
    power_mw = liberty_mw + fixed_mw
    stdcell_mw = power_mw - macro_mw
    leakage_mw = sum(values[2] for values in powers.values())

    summary = (f"IDLE power_mw {power_mw:.2f} macro_power_mw {macro_mw:.2f} stdcell_mw {stdcell_mw:.2f} "
               f"clock_tree_mw {totals['clock_tree']:.2f} registers_mw {totals['registers']:.2f} "
               f"clock_gates_mw {totals['clock_gates']:.2f} other_mw {totals['other']:.2f} "
               f"macro_liberty_mw {totals['macros']:.2f} macro_fixed_mw {fixed_mw:.2f}")
    rows = [f"{'class':<12} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"]
    for name in CLASSES:
        internal, switching, leakage = powers[name]
        rows.append(f"{name:<12} {counts[name]:>7} {internal:9.3f} {switching:9.3f} {leakage:9.4f} "
                    f"{internal + switching + leakage:9.3f}")
    rows.append(f"{'macro fixed':<12} {'':>7} {'':>9} {'':>9} {'':>9} {fixed_mw:9.3f}")
    rows.append(f"{'total':<12} {'':>7} {'':>9} {'':>9} {leakage_mw:9.4f} {power_mw:9.3f}")

    report = [
        f"layout      {args.layout}",
        f"netlist     {args.netlist}",
        f"parasitics  {args.spef}",
        f"limits      {args.limits}",
        f"window      {start} ps, {cycles} cycles of {period} ps",
        f"nets        {len(activity.names)} in the activity file, none unknown",
        f"clock pins  {counts['clock_pins']} of registers, clock gates and macros, all annotated",
        "",
        "Power in mW at TT, with the macros' fixed power of the grade's limits:",
        *rows,
        "",
        summary,
    ]
    with open(os.path.join(args.out, "idle.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(rows))
    print(summary)


if __name__ == "__main__":
    main()
