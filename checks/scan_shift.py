#!/usr/bin/env python3
"""Judges the scan shift simulation against the chains that the database holds."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
LOCKUPS = 1


def status(path):
    try:
        return int(Path(path).read_text().split()[0])
    except (OSError, ValueError, IndexError):
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    folder = args.folder
    failures = []

    # chains from the database
    chains = {}
    if status(folder / "chains.status") != 0:
        failures.append("the chain report was not written (see chains.log)")
    report = folder / "chains.rpt"
    lines = report.read_text().splitlines() if report.exists() else []
    pattern = re.compile(r"chain (\d+) start (\S+) end (\S+) length (\d+) lockups (\d+) inversions (\d+)")
    for line in lines:
        match = pattern.fullmatch(line.strip())
        if not match:
            failures.append(f"unreadable chain report line: {line}")
            continue
        chain, start, end, length, lockups = int(match[1]), match[2], match[3], int(match[4]), int(match[5])
        chains[chain] = (length, lockups)
        if start != f"scan_in[{chain}]":
            failures.append(f"chain {chain} starts at {start}, not scan_in[{chain}]")
        if length == 0:
            failures.append(f"chain {chain} holds no scan cell")
    if sorted(chains) != list(range(CHAINS)):
        failures.append(f"the database has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    lockups = sum(lockup for _, lockup in chains.values())
    if chains and lockups != LOCKUPS:
        failures.append(f"{lockups} lockup latches in the chains, not {LOCKUPS}")
    if chains:
        lengths = [length for length, _ in chains.values()]
        print(f"scan-shift: {len(chains)} chains, {sum(lengths)} cells, lengths {min(lengths)} to {max(lengths)}, "
              f"{lockups} lockup latch")

    # shift simulation
    log = folder / "shift.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    passed = {int(chain): int(length)
              for chain, length in re.findall(r"scan shift: chain (\d+) length (\d+) bits \d+ ok", text)}
    for line in text.splitlines():
        if "scan shift: chain" in line and not line.rstrip().endswith(" ok"):
            print(f"scan-shift: {line.split('scan shift: ', 1)[1].strip()}")
    if status(folder / "shift.status") != 0:
        failures.append(f"the shift simulation ended with status {status(folder / 'shift.status')} (see shift.log)")
    for chain, (length, _) in sorted(chains.items()):
        if passed.get(chain) != length:
            failures.append(f"chain {chain} of {length} cells did not shift its pattern through")

    for failure in failures:
        print(f"scan-shift: {failure}")
    print("scan-shift: FAIL" if failures else "scan-shift: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
