#!/usr/bin/env python3
"""Holds the hand-off views of a layout to what chip integration needs from them."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def read_lef(path, macro):
    pins, obstructions = {}, Counter()
    pin = section = layer = None
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": Counter()})
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "PORT":
            section = "port"
        elif words[0] == "DIRECTION" and pin is not None and section is None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None and section is None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if section == "port":
                pin["shapes"][layer] += 1
            elif section == "obs":
                obstructions[layer] += 1
        elif words[0] == "END":
            if section is not None and len(words) == 1:
                section = None
            elif pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
            elif words[1:] == [macro]:
                inside = False
    return pins, obstructions


def netlist_ports(path, module):
    ports = {}
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        return None
    body = text[start.end():text.find("endmodule", start.end())]
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[kind]
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def check_lef(args):
    failures = []
    if not args.lef.exists():
        return [f"{args.lef} was not written"]
    pins, obstructions = read_lef(args.lef, args.macro)
    if not pins and not obstructions:
        return [f"{args.lef} holds no macro {args.macro}"]
    signal_layers = args.signal_layers.split(",")
    supply_layer = args.supply_layer
    allowed = set(signal_layers) | {supply_layer}

    # supply pins
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name, use in ((args.power, "POWER"), (args.ground, "GROUND")):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
        elif pin["use"] != use:
            failures.append(f"{name} is USE {pin['use']}, not USE {use}")
        elif set(pin["shapes"]) != {supply_layer}:
            failures.append(f"{name} has shapes on {', '.join(sorted(pin['shapes'])) or 'no layer'}, "
                            f"not on {supply_layer} alone")
    for name in sorted(set(supplies) - {args.power, args.ground}):
        failures.append(f"{name} is a supply pin that the block does not have")

    # signal pins
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    by_layer = Counter()
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for layer in sorted(set(pin["shapes"]) - set(signal_layers)):
            failures.append(f"pin {name} has a shape on {layer}, outside the signal layers")
        by_layer.update(set(pin["shapes"]) & set(signal_layers))
    if args.netlist:
        ports = netlist_ports(args.netlist, args.macro) if args.netlist.exists() else None
        if ports is None:
            failures.append(f"{args.netlist} holds no module {args.macro}")
        else:
            missing = sorted(set(ports) - set(signals))
            extra = sorted(set(signals) - set(ports))
            if missing:
                failures.append(f"netlist ports without a pin ({len(missing)}): {' '.join(missing[:8])}")
            if extra:
                failures.append(f"pins that are no netlist port ({len(extra)}): {' '.join(extra[:8])}")
            for name in sorted(set(ports) & set(signals)):
                if signals[name]["direction"] != ports[name]:
                    failures.append(f"pin {name} is {signals[name]['direction']}, the netlist's port {ports[name]}")

    # obstructions
    for layer in args.obstructions.split(","):
        if not obstructions[layer]:
            failures.append(f"no obstruction on {layer}")
    for layer in sorted(set(obstructions) - allowed):
        failures.append(f"obstruction on {layer}, which the block must leave free")

    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items()))
    straps = ", ".join(f"{name} {sum(pins[name]['shapes'].values())}" for name in (args.power, args.ground)
                       if name in pins)
    print(f"lef: {len(signals)} signal pins ({layers}), supply shapes on {supply_layer} ({straps}), "
          f"obstructions on {' '.join(sorted(obstructions))}")
    return failures


def blocks(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield match[1], text[match.end():position - 1]


def read_liberty(path, cell):
    text = Path(path).read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    body = next((body for name, body in blocks(text, "cell") if name == cell), None)
    if body is None:
        return None
    pins = {}
    for name, pin in blocks(body, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", pin)
        delays = []
        for _, timing in blocks(pin, "timing"):
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge\b", timing):
                continue
            for kind in ("cell_rise", "cell_fall"):
                for _, table in blocks(timing, kind):
                    values = re.search(r"values\s*\(\s*\"([^\"]*)\"", table)
                    if values:
                        delays.append(float(values[1].split(",")[0]))
        pins[name] = (direction[1] if direction else None, max(delays) if delays else None)
    return {"voltage": float(voltage[1]) if voltage else None, "pins": pins}


def check_liberty(args):
    failures = []
    corners = ["slow", "typical", "fast"]
    views = {}
    for corner, path in zip(corners, args.views):
        view = read_liberty(path, args.cell) if path.exists() else None
        if view is None:
            failures.append(f"{path} holds no cell {args.cell}")
        views[corner] = view
    if failures:
        return failures

    # corners
    voltages = [views[corner]["voltage"] for corner in corners]
    if None in voltages or not voltages[0] < voltages[1] < voltages[2]:
        failures.append(f"nominal voltages {voltages} do not rise from the slow view to the fast one")
    names = [set(views[corner]["pins"]) for corner in corners]
    if names[0] != names[1] or names[0] != names[2]:
        failures.append(f"the views have different pins: {' '.join(sorted((names[0] | names[2]) - (names[0] & names[2]))[:8])}")

    # clock to output
    # a view written with the slow corner loaded too keeps the slow clock-to-output, so every arc must be shorter
    # at each faster corner
    outputs = sorted(name for name, (direction, delay) in views["slow"]["pins"].items()
                     if direction == "output" and delay is not None)
    if not outputs:
        failures.append("the slow view has no clock-to-output arc")
    slowest = None
    for name in outputs:
        delays = [views[corner]["pins"].get(name, (None, None))[1] for corner in corners]
        if None in delays or not delays[0] > delays[1] > delays[2]:
            failures.append(f"{name} clock to output {delays} ns (slow, typical, fast) does not fall corner by corner")
        elif slowest is None or delays[0] > slowest[1][0]:
            slowest = (name, delays)
    if slowest:
        name, delays = slowest
        print(f"liberty: {len(outputs)} clock-to-output arcs, the longest {name} "
              f"{' / '.join(f'{delay:.3f}' for delay in delays)} ns at {' / '.join(f'{v:.2f}' for v in voltages)} V "
              f"(slow, typical, fast)")
    return failures


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3:
            figures[words[0]] = [None if word == "INF" else float(word) for word in words[1:]]
    return figures


def check_slack(args):
    failures = []
    for path in (args.project, args.handoff):
        if not path.exists():
            failures.append(f"{path} was not written")
    if failures:
        return failures
    project, handoff = read_figures(args.project), read_figures(args.handoff)
    if "design" not in project or "design" not in handoff:
        return ["the figures hold no design slack"]
    for name in sorted(set(project) ^ set(handoff)):
        failures.append(f"{name} is in one set of figures only")
    worst = (0.0, None)
    for name in sorted(set(project) & set(handoff)):
        for check, before, after in zip(("setup", "hold"), project[name], handoff[name]):
            if (before is None) != (after is None):
                failures.append(f"{name} {check} is timed under one set of constraints only")
                continue
            if before is None:
                continue
            difference = abs(after - before) * 1000
            if difference > args.tolerance_ps:
                failures.append(f"{name} {check} slack {after:.4f} ns against {before:.4f} ns")
            if difference >= worst[0]:
                worst = (difference, f"{name} {check}")
    setup, hold = project["design"]
    print(f"slack {args.label}: setup {handoff['design'][0]:.4f} ns against {setup:.4f}, hold "
          f"{handoff['design'][1]:.4f} ns against {hold:.4f}, largest difference {worst[0]:.2f} ps ({worst[1]})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checks = parser.add_subparsers(dest="check", required=True)

    lef = checks.add_parser("lef")
    lef.add_argument("lef", type=Path)
    lef.add_argument("--macro", required=True)
    lef.add_argument("--netlist", type=Path)
    lef.add_argument("--power", default="VDD")
    lef.add_argument("--ground", default="VSS")
    lef.add_argument("--supply-layer", default="TopMetal1")
    lef.add_argument("--signal-layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
    lef.add_argument("--obstructions", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1")

    liberty = checks.add_parser("liberty")
    liberty.add_argument("views", type=Path, nargs=3, help="slow, typical and fast view")
    liberty.add_argument("--cell", required=True)

    slack = checks.add_parser("slack")
    slack.add_argument("project", type=Path)
    slack.add_argument("handoff", type=Path)
    slack.add_argument("--label", default="")
    slack.add_argument("--tolerance-ps", type=float, default=1.0)

    args = parser.parse_args()
    failures = {"lef": check_lef, "liberty": check_liberty, "slack": check_slack}[args.check](args)
    for failure in failures:
        print(f"{args.check}: {failure}")
    print(f"{args.check}: FAIL" if failures else f"{args.check}: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
