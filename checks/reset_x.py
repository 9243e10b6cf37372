#!/usr/bin/env python3
"""Judges the four-state reset simulations, one for both resets and one for each reset alone."""

import argparse
import re
import sys
from pathlib import Path

CASES = ("both", "adapt", "sample")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    failures = []

    for case in CASES:
        log = args.folder / f"{case}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        try:
            code = int((args.folder / f"{case}.status").read_text().split()[0])
        except (OSError, ValueError, IndexError):
            code = None
        for line in text.splitlines():
            if line.startswith("reset x:") and "no control output unknown" not in line:
                print(f"reset-x: {line[len('reset x: '):]}")
        if code != 0:
            failures.append(f"{case}: simulation ended with status {code} (see {log})")
        elif not re.search(rf"^reset x: {case}: no control output unknown$", text, re.M):
            failures.append(f"{case}: the simulation did not report its result")
        else:
            print(f"reset-x: {case}: no control output unknown")

    for failure in failures:
        print(f"reset-x: {failure}")
    print("reset-x: FAIL" if failures else "reset-x: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
