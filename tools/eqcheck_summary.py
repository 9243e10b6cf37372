#!/usr/bin/env python3
"""Print the verdict of an equivalence run, what it assumed and what it left open."""

import json
import sys


def main():
    try:
        with open(sys.argv[1]) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        print(f"no report: {error}")
        return
    print(f"verdict: {report.get('verdict')} ({report.get('why') or 'no reason given'})")
    resources = report.get("resources") or {}
    if resources:
        print(f"wall {resources.get('wall_s', 0):.0f} s, cpu {resources.get('cpu_s', 0):.0f} s, "
              f"peak {resources.get('peak_rss_mb')} MB")
    for assumption in report.get("assumes") or []:
        print(f"assumed: {assumption}")
    for reason in report.get("reasons") or []:
        print(f"reason: {reason}")
    if report.get("hints"):
        print(f"hints: {report['hints']}")
    diagnosis = report.get("diagnosis") or {}
    if diagnosis.get("undecided"):
        print(f"undecided points: {diagnosis['undecided']}")
    for difference in (report.get("comparison") or {}).get("differences") or []:
        print(f"differs: {difference.get('golden')} / {difference.get('candidate')}")


if __name__ == "__main__":
    main()
