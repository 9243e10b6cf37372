#!/usr/bin/env python3
"""Write the short excerpt of a sign-off run that a run record commits.

The excerpt holds the verdict lines of the command's printed output (lines that start with PASS, FAIL, N/A,
OPEN, figures: or SIGNOFF) and then the items of the named checks from the run's report.json, one line each.
It fails when the output has no verdict line, when the report cannot be read, or when a named check is absent.

    python3 runs/excerpt.py --title "R18: ..." --log OUTPUT --report report.json rtl clocks ir > excerpt.txt
"""
import argparse
import json
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL|N/A|OPEN|SKIP|figures:|SIGNOFF )")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--title", required=True, help="first comment line: run, command and commit")
    parser.add_argument("--log", required=True, help="the command's printed output")
    parser.add_argument("--report", required=True, help="the run's report.json")
    parser.add_argument("checks", nargs="+", help="checks whose items are listed")
    args = parser.parse_args(argv)

    with open(args.log, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if VERDICT.match(line)]
    if not any(line.startswith("SIGNOFF ") for line in lines):
        print(f"excerpt: {args.log} has no SIGNOFF verdict line", file=sys.stderr)
        return 1
    try:
        with open(args.report, encoding="utf-8") as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"excerpt: cannot read {args.report}: {error}", file=sys.stderr)
        return 1
    missing = [name for name in args.checks if name not in checks]
    if missing:
        print(f"excerpt: {args.report} has no check named {', '.join(missing)}", file=sys.stderr)
        return 1

    out = [f"# {args.title}",
           "# written by runs/excerpt.py: the command's verdict lines, then the items of "
           + ", ".join(args.checks) + " from its report.json"]
    out += lines
    out.append("")
    out.append(f"# items ({report.get('name', '?')}, verdict {report.get('verdict', '?')}, "
               f"release {report.get('release', '?')})")
    for name in args.checks:
        for item in checks[name].get("items", []):
            out.append(f"{name:<8} {item.get('name')}: {item.get('status')} {item.get('text')}")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
