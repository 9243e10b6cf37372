#!/usr/bin/env python3
"""Copy a changed netlist with each spare flip-flop of the change named as the RTL register that it implements.

The equivalence checker pairs registers by name. The spare flip-flops keep their layout names, so a copy of the
netlist for the checker gets the synthesized names of the RTL registers; the logic is not touched.

    python3 eco/rename_registers.py metal.v named.v --spares spares.txt --map eco/registers.txt
"""

import argparse
import re
import sys


def pairs(path):
    found = {}
    for line in open(path):
        if line.strip() and not line.lstrip().startswith("#"):
            role, name = line.split()
            found[role] = name
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--spares", required=True, help="role and spare cell of each joined spare")
    parser.add_argument("--map", required=True, help="role and RTL register name of each spare flip-flop")
    args = parser.parse_args()

    spares = pairs(args.spares)
    registers = pairs(args.map)
    text = open(args.netlist).read()
    for role, register in registers.items():
        if role not in spares:
            sys.exit(f"rename-registers: no spare cell has the role {role} in {args.spares}")
        pattern = re.compile(r"^(\s*\S+\s+)%s(\s*\()" % re.escape(spares[role]), re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"rename-registers: {spares[role]} is instantiated {count} times in {args.netlist}")
        if re.search(r"^\s*\S+\s+\\%s\s" % re.escape(register), text, re.M) is None:
            sys.exit(f"rename-registers: {register} was not written")
        print(f"rename-registers: {spares[role]} is named {register}")
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
