#!/usr/bin/env python3
"""Holds the routed flow's results to what CI allows: no open constraint, no illegal placement, no open supply or
net, no router violation, and no negative slack that the pending list does not carry."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|matches nothing|names nothing)")


def pending_keys(path):
    if not path.exists():
        return []
    keys = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--top", default="santorini_dpd")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="eco", help="folder of the last routed stage")
    args = parser.parse_args()
    build = Path(args.build)
    keys = pending_keys(Path(args.pending))
    failures = []

    # router results
    checks = build / args.stage / "checks.txt"
    if not checks.exists():
        failures.append(f"{checks} is missing")
    else:
        for line in checks.read_text().splitlines():
            name, count, *names = line.split()
            print(f"{name} {count}")
            if int(count):
                failures.append(f"{name}: {count} {' '.join(names)}".strip())
    drc = build / args.stage / "route_drc.rpt"
    if not drc.exists():
        failures.append(f"{drc} is missing")
    else:
        violations = len(re.findall(r"violation type", drc.read_text()))
        print(f"router_violations {violations}")
        if violations:
            failures.append(f"{violations} router violations in {drc}")

    # constraints that match nothing
    for log in sorted(build.glob("*/*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if UNMATCHED.search(line):
                failures.append(f"{log.name}: {line.strip()}")

    # timing by mode and corner
    for mode in MODES:
        for corner in CORNERS:
            report = build / args.stage / f"timing_{mode}_{corner}.rpt"
            summary = report.with_suffix(".slack")
            if not report.exists() or not summary.exists():
                failures.append(f"{report} is missing")
                continue
            for line in summary.read_text().splitlines():
                kind, worst, *rest = line.split()
                if kind == "unconstrained":
                    print(f"unconstrained {mode} {corner} {worst}")
                    if int(worst):
                        failures.append(f"{mode} {corner}: {worst} unconstrained endpoints, such as {' '.join(rest[:3])}")
                    continue
                total = rest[0]
                print(f"{kind} {mode} {corner} worst {float(worst):.3f} total {float(total):.3f}")
                key = f"{args.top}:slack:{kind}/{mode}/{corner}"
                if float(worst) < 0 and not listed(key, keys):
                    failures.append(f"{key} is {float(worst):.3f} ns and not pending")

    for failure in failures:
        print(f"FAIL {failure}")
    print("flow check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
