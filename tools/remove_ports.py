#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to remove")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {' '.join(missing)}")
    # an escaped name ends at white space, which strip() took off
    kept = [name + " " if name.startswith("\\") else name for name in names if name not in args.port]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # the declaration becomes a wire, unless the netlist also declares the wire, as some writers do
    for port in args.port:
        name = re.escape(port)
        output = re.compile(r"^[ \t]*output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?%s\s*;[ \t]*\n" % name, re.M)
        match = output.search(body)
        if not match:
            sys.exit(f"{args.netlist}: no output declaration of {port}")
        if re.search(r"^[ \t]*wire\s+(\[[^\]]*\]\s*)?%s\s*;" % name, body, re.M):
            body = body[:match.start()] + body[match.end():]
        else:
            body = body[:match.start()] + f"  wire {match.group(1) or ''}{port};\n" + body[match.end():]

    with open(args.output, "w") as target:
        target.write(text[:header.start(1)])
        target.write(",\n    ".join(kept))
        target.write(text[header.end(1):body_start])
        target.write(body)
        target.write(text[body_end:])


if __name__ == "__main__":
    main()
