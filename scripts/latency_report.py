#!/usr/bin/env python3
# West-to-east latency per port

import argparse
import re
import sys

PORTS = 4
LIMIT_CYCLES = 12
FIGURE_LINE = re.compile(r"^FIGURE ([A-Za-z0-9_]+) (-?[0-9]+)$")


def read_log(path):
    """Return the figures of one workload log and the problems found in it."""
    problems = []
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return {}, [f"cannot read the log: {error.strerror}"]

    figures = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.match(line.strip())
        if not match:
            problems.append(f"line {number} is not a figure: {line.strip()}")
            continue
        name, value = match.group(1), int(match.group(2))
        if name in figures and figures[name] != value:
            problems.append(f"figure {name} is printed twice, as {figures[name]} and {value}")
        figures[name] = value

    if any("BENCH FAIL" in line for line in lines):
        problems.append("the bench reported BENCH FAIL")
    elif not any(line.strip() == "BENCH PASS" for line in lines):
        problems.append("the bench never reported BENCH PASS")
    return figures, problems


def judge(path, figures):
    """Return the table rows of one log and whether every port passed."""
    rows = []
    passed = True
    lows = []
    highs = []
    for port in range(PORTS):
        low = figures.get(f"min_latency_cycles_port{port}")
        high = figures.get(f"max_latency_cycles_port{port}")
        if low is None or high is None:
            rows.append((path, f"port{port}", "-", "-", "-", "FAIL (no per-port latency figure)"))
            passed = False
            continue
        lows.append(low)
        highs.append(high)
        faults = []
        if high > LIMIT_CYCLES:
            faults.append(f"over {LIMIT_CYCLES}")
        if high != low:
            faults.append("spread")
        if low <= 0:
            faults.append("not positive")
        verdict = "PASS" if not faults else "FAIL (" + ", ".join(faults) + ")"
        passed = passed and not faults
        rows.append((path, f"port{port}", low, high, high - low, verdict))

    # Ports against each other, and against the bench's overall figures
    if lows and highs:
        verdict = "PASS" if min(lows) == max(highs) else "FAIL (ports differ)"
        overall_low = figures.get("min_latency_cycles")
        overall_high = figures.get("max_latency_cycles")
        if overall_low is not None and overall_low != min(lows):
            verdict = f"FAIL (min_latency_cycles {overall_low} differs)"
        if overall_high is not None and overall_high != max(highs):
            verdict = f"FAIL (max_latency_cycles {overall_high} differs)"
        passed = passed and verdict == "PASS"
        rows.append((path, "all", min(lows), max(highs), max(highs) - min(lows), verdict))
    elif "min_latency_cycles" in figures and "max_latency_cycles" in figures:
        low, high = figures["min_latency_cycles"], figures["max_latency_cycles"]
        rows.append((path, "all", low, high, high - low, "not judged, no port is known"))
    return rows, passed


def main():
    parser = argparse.ArgumentParser(description="West-to-east latency per port from the workload run's log.")
    parser.add_argument("logs", nargs="+", help="workload logs of the testbench")
    arguments = parser.parse_args()

    all_rows = []
    failed = False
    for path in arguments.logs:
        print(f"latency: reading {path}")
        figures, problems = read_log(path)
        for problem in problems:
            print(f"latency: FAIL {path}: {problem}")
        rows, passed = judge(path, figures)
        failed = failed or bool(problems) or not passed
        all_rows.extend(rows)

    width = max(len(row[0]) for row in all_rows)
    print()
    print(f"{'log':<{width}}  {'port':<6} {'min':>4} {'max':>4} {'spread':>6} {'limit':>5}  verdict")
    for path, port, low, high, spread, verdict in all_rows:
        print(f"{path:<{width}}  {port:<6} {low:>4} {high:>4} {spread:>6} {LIMIT_CYCLES:>5}  {verdict}")
    print()
    print("LATENCY FAIL" if failed else "LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
