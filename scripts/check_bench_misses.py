#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_bench_misses.py : bench log passes but for listed cases
# ----------------------------------------------------------------------------
"""Usage: check_bench_misses.py LOG [CASE ...]

Exit 0 when the run ended in BENCH PASS, or when it ended in BENCH FAIL and
every failing case, and every error line, belongs to a listed case. Inside a
listed case only the bench's own check lines (ERROR: edge N: ...) may stand,
so a bound assertion that fires there still fails the run. The closing line
that counts the errors must give the sum of those cases.
"""

import re
import sys

ERROR_LINE = re.compile(r"^(%Error|Error|ERROR)\b")
GATE_LINE = re.compile(r"gate (open|closed) in ")
CASE_ERROR = re.compile(r"^ERROR: edge \d+: ")
CASE_START = re.compile(r"^edge \d+: case (\S+)$")
CASE_END = re.compile(r"^CASE (\S+) (PASS|FAIL)(?: \((\d+) errors\))?$")
ERROR_COUNT = re.compile(r"\b(\d+) errors$")


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    log = sys.argv[1]
    misses = set(sys.argv[2:])
    problems = []
    stray = []
    failed = {}
    started = 0
    ended = 0
    verdict = None
    current = None
    closing = []

    with open(log) as handle:
        lines = handle.read().splitlines()

    for number, line in enumerate(lines, 1):
        if GATE_LINE.search(line):
            stray.append(f"line {number}: {line}")
            continue
        match = CASE_START.match(line)
        if match:
            current = match.group(1)
            started += 1
            continue
        match = CASE_END.match(line)
        if match:
            ended += 1
            if match.group(2) == "FAIL":
                failed[match.group(1)] = int(match.group(3) or 0)
            current = None
            continue
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
            continue
        if ERROR_LINE.match(line):
            if verdict == "BENCH FAIL":
                closing.append(line)
            elif current not in misses:
                stray.append(f"line {number}, outside a listed case: {line}")
            elif not CASE_ERROR.match(line):
                stray.append(f"line {number}, not a check of the case: {line}")

    # Verdict and case bookkeeping
    if verdict is None:
        problems.append("no BENCH PASS or BENCH FAIL line")
    if started == 0 or started != ended:
        problems.append(f"{started} cases started and {ended} ended")
    for name in sorted(failed):
        if name not in misses:
            problems.append(f"case {name} failed and is not listed")
    if verdict == "BENCH PASS" and failed:
        problems.append("BENCH PASS with failing cases")
    if verdict == "BENCH FAIL" and not failed:
        problems.append("BENCH FAIL with no failing case")

    # The closing count must be exactly the listed cases' errors
    expected = sum(failed.values())
    for line in closing:
        match = ERROR_COUNT.search(line)
        if not match or int(match.group(1)) != expected:
            problems.append(f"closing line does not give {expected} errors: {line}")

    problems += stray
    for problem in problems[:10]:
        print(f"bench-misses: {log}: {problem}")
    if len(problems) > 10:
        print(f"bench-misses: {log}: {len(problems) - 10} more")
    if problems:
        return 1
    if failed:
        listed = ", ".join(f"{name} ({count} errors)" for name, count in sorted(failed.items()))
        print(f"bench-misses: {log}: {started} cases, failing only the listed {listed}")
    else:
        print(f"bench-misses: {log}: {started} cases, BENCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
