#!/usr/bin/env python3
"""Idle standard-cell power against the power of an adaptation run, from the workload on the final netlist."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.15
ANNOTATED = 0.95
WINDOWS = {"adapt": ("adapt_start_ns", "adapt_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\S+) (-?\d+)", text, re.M)}


def status(path):
    try:
        return int(Path(path).read_text().split()[0])
    except (OSError, ValueError, IndexError):
        return None


def read(path):
    return path.read_text(errors="replace") if path.exists() else ""


def windows(folder):
    """Window bounds in ps from the reference run, one window a line."""
    found = figures(read(folder / "reference.log"))
    lines = []
    for window, (start, end) in WINDOWS.items():
        if start not in found or end not in found or found[end] <= found[start]:
            print(f"idle-power: the reference run gave no {window} window")
            return 1
        # the run goes on 1 ns past the window, so that it prints the window's last figure
        lines.append(f"{window} {found[start] * 1000} {found[end] * 1000 + 1000}")
    print("\n".join(lines))
    return 0


def power(report):
    """Group totals in W and the share of pins annotated from the activity file."""
    text = read(report)
    groups = {}
    for group in GROUPS + ("Total",):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if match:
            groups[group] = float(match[4])
    counts = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.M)}
    pins = sum(counts.values())
    share = counts.get("saif", 0) / pins if pins else 0.0
    return groups, share


def judge(folder):
    failures = []
    reference_text = read(folder / "reference.log")
    reference = figures(reference_text)
    if status(folder / "reference.status") != 0 or not re.search(r"^BENCH PASS$", reference_text, re.M):
        failures.append("the workload did not pass on RTL (see reference.log)")

    results = {}
    for window, (start, end) in WINDOWS.items():
        log = folder / f"{window}.log"
        text = read(log)
        gate = figures(text)

        # the netlist must follow the RTL cycle for cycle up to the window's end
        for name in (start, end):
            if name not in gate:
                failures.append(f"{window}: the netlist run printed no FIGURE {name} (see {log.name})")
            elif gate[name] != reference.get(name):
                failures.append(f"{window}: FIGURE {name} is {gate[name]} on the netlist, {reference.get(name)} on RTL")
        failed = [line.strip() for line in text.splitlines() if line.startswith(("CHECK FAIL", "BENCH FAIL"))]
        failures += [f"{window}: {line}" for line in failed[:3]]
        if len(failed) > 3:
            failures.append(f"{window}: {len(failed) - 3} more failed checks (see {log.name})")
        # the simulator ends a run at its time limit with status 1, so only a crash or the time-out fails here
        code = status(folder / f"{window}.status")
        if code not in (0, 1):
            failures.append(f"{window}: the netlist run ended with status {code} (see {log.name})")

        groups, share = power(folder / f"{window}.rpt")
        if "Total" not in groups or any(group not in groups for group in GROUPS):
            failures.append(f"{window}: no power report (see power.log)")
            continue
        if share < ANNOTATED:
            failures.append(f"{window}: {share:.1%} of pins annotated from the activity file, {ANNOTATED:.0%} needed")
        cells = groups["Total"] - groups["Macro"] - groups["Pad"]
        results[window] = (reference.get(end, 0) - reference.get(start, 0), cells, groups["Macro"], groups["Total"], share)

    if results:
        print(f"{'window':8} {'ns':>9} {'cells mW':>9} {'macros mW':>10} {'total mW':>9} {'annotated':>10}")
        for window, (length, cells, macros, total, share) in results.items():
            print(f"{window:8} {length:9d} {cells * 1e3:9.3f} {macros * 1e3:10.3f} {total * 1e3:9.3f} {share:10.1%}")
    if "adapt" in results and "idle" in results:
        ratio = results["idle"][1] / results["adapt"][1]
        print(f"idle-power: idle standard-cell power is {ratio:.1%} of the adaptation run's standard-cell power "
              f"({results['idle'][1] / results['adapt'][3]:.1%} of its total), limit {LIMIT:.0%}")
        if ratio > LIMIT:
            failures.append(f"idle standard-cell power {ratio:.1%} over {LIMIT:.0%}")

    for failure in failures:
        print(f"idle-power: {failure}")
    print("idle-power: FAIL" if failures else "idle-power: PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("windows", "judge"))
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    return windows(args.folder) if args.step == "windows" else judge(args.folder)


if __name__ == "__main__":
    sys.exit(main())
