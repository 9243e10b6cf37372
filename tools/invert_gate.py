#!/usr/bin/env python3
"""Copy a flat netlist with the output of one gate inverted: the gate that feeds the data pin of the register
behind an output port."""

import argparse
import re
import sys

OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True, help="an output bit, such as coef_data[0]")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    instance = re.compile(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    drivers = {}
    for match in instance.finditer(text):
        pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (match, pins)
    assigns = {left.strip(): right.strip() for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)}

    # walk back through buffers to the register, then take the gate on its data pin
    net = args.port
    for _ in range(64):
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            sys.exit(f"{args.netlist}: nothing drives {net}")
        match, pins = drivers[net]
        if "CLK" in pins and "D" in pins:
            net = pins["D"]
            break
        if not BUFFERS.match(match.group(1)):
            sys.exit(f"{args.netlist}: {args.port} comes from {match.group(2)} ({match.group(1)}), not a register")
        net = pins["A"]
    else:
        sys.exit(f"{args.netlist}: no register behind {args.port}")
    if net not in drivers:
        sys.exit(f"{args.netlist}: the data pin behind {args.port} is not driven by a gate")
    match, pins = drivers[net]
    pin = next(pin for pin in OUTPUT_PINS if pins.get(pin) == net)
    written = net + " " if net.startswith("\\") else net

    # the gate drives a new net, and an inverter takes it back to the old one
    body = match.group(0)
    new_body = re.sub(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)), f".{pin}(eqcheck_inverted_net)", body, count=1)
    end = text.rindex("endmodule")
    inverter = f"  sg13g2_inv_1 eqcheck_inverter (.A(eqcheck_inverted_net), .Y({written}));\n"
    with open(args.output, "w") as target:
        target.write(text[:match.start()] + "  wire eqcheck_inverted_net;\n" + new_body + text[match.end():end])
        target.write(inverter + text[end:])
    print(f"{match.group(2)} ({match.group(1)}) inverted, on {net} before the register behind {args.port}")


if __name__ == "__main__":
    main()
