#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of santorini_dpd."""

import argparse
import glob
import os
import re
import sys
import tomllib
from pathlib import Path

UTILIZATION = 0.58
UTILIZATION_MARGIN = 0.01
ASPECT = 1.3
STRIP_SHARE = 0.06
CHAINS = 8
ORIENTATIONS = {"N", "FS"}
SIDES = {
    "west": ("tx_", "fb_", "sample_"),
    "south": ("pkt_", "adapt_"),
    "north": ("coef_",),
    "east": ("scan_", "test_"),
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size[1]), float(size[2]))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match[1] if match else ""
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(nx) * float(sx) / units)
            for x, y, nx, sx in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    parts = sections(text)
    components = {}
    for statement in parts["COMPONENTS"].split(";"):
        head = re.search(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
        if head and place:
            components[head[1]] = (head[2], float(place[1]) / units, float(place[2]) / units, place[3])
    pins = {}
    for statement in parts["PINS"].split(";"):
        name = re.search(r"- (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if name and place:
            pins[name[1]] = (float(place[1]) / units, float(place[2]) / units, layer[1] if layer else "",
                             use[1] if use else "SIGNAL")
    nets = {}
    for statement in parts["NETS"].split(";"):
        name = re.search(r"- (\S+)", statement)
        if name:
            nets[name[1]] = (re.findall(r"\( (\S+) (\S+) \)", statement),
                             set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement)))
    special = set(re.findall(r"(?:ROUTED|NEW|FIXED) (\w+) \d+", parts["SPECIALNETS"]))
    blockages = [[float(value) / units for value in box]
                 for box in re.findall(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", parts["BLOCKAGES"], re.S)]
    return die, rows, components, pins, nets, special, blockages


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def trace_chains(components, pins, nets):
    """Chains from each scan output back to its scan input, as lists of scan cells."""
    net_of, driver = {}, {}
    for net, (terminals, _) in nets.items():
        for component, pin in terminals:
            net_of[component, pin] = net
            if pin in ("Q", "X", "Y") or component == "PIN" and pin.startswith("scan_in"):
                driver[net] = (component, pin)
    chains = {}
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        alternatives = [port, port.replace("[", "\\[").replace("]", "\\]")]
        net = next((net_of[key] for key in (("PIN", name) for name in alternatives) if key in net_of), None)
        cells, seen = [], set()
        while net is not None and net in driver and net not in seen:
            seen.add(net)
            component, pin = driver[net]
            if component == "PIN":
                chains[index] = (cells, pin.replace("\\", ""))
                break
            master = components.get(component, ("",))[0]
            if master.startswith("sg13g2_sdf"):
                cells.append(component)
                net = net_of.get((component, "SCD"))
            elif master == "sg13g2_dllrq_1":
                net = net_of.get((component, "D"))
            elif master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
                net = net_of.get((component, "A"))
            else:
                chains[index] = (cells, None)
                break
        else:
            chains[index] = (cells, None)
    return chains


def flow_layers(flow):
    found = []
    for script in sorted(glob.glob(str(flow / "*.tcl"))):
        for match in re.finditer(r"set_routing_layers\s+(.*)", Path(script).read_text()):
            for low, high in re.findall(r"-(?:signal|clock)\s+(\w+)-(\w+)", match[1]):
                found.append((script, low, high))
    return found


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=[str(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
                        + sorted(glob.glob(str(kit / "sg13g2_sram/lef/*.lef"))))
    parser.add_argument("--limits", default="signoff/santorini_dpd.limits.toml")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--final", action="store_true", help="hold utilization to the target band, not only under it")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="target utilization")
    parser.add_argument("--plan-die", type=float, nargs=4, help="outline that the strip and aspect count from")
    args = parser.parse_args()

    sizes, blocks = lef_sizes(args.lef)
    die, rows, components, pins, nets, special, blockages = read_def(args.def_file)
    failures = []

    # outline
    plan = args.plan_die or die
    width, height = plan[2] - plan[0], plan[3] - plan[1]
    if abs(width / height - ASPECT) > 0.01:
        failures.append(f"outline is {width / height:.3f}:1, not {ASPECT}:1")

    # utilization over the core less the macros
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + sizes["sg13g2_inv_1"][1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: item for name, item in components.items() if item[0] in blocks}
    macro_area = sum(sizes[item[0]][0] * sizes[item[0]][1] for item in macros.values())
    cells = [item for item in components.values()
             if item[0] not in blocks and not re.match(r"sg13g2_(fill|decap)", item[0])]
    cell_area = sum(sizes[item[0]][0] * sizes[item[0]][1] for item in cells)
    utilization = cell_area / (core_area - macro_area)
    print(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2)")
    target = args.utilization
    if utilization > target + UTILIZATION_MARGIN:
        failures.append(f"utilization {100 * utilization:.1f}% is over {100 * (target + UTILIZATION_MARGIN):.0f}%")
    if args.final and utilization < target - UTILIZATION_MARGIN:
        failures.append(f"utilization {100 * utilization:.1f}% is under {100 * (target - UTILIZATION_MARGIN):.0f}%")

    # north strip and macro orientation
    strip = plan[3] - STRIP_SHARE * height
    if die[3] > strip + 1e-3 and die[3] < plan[3] - 1e-3:
        failures.append(f"the die top at {die[3]:.3f} lies inside the north strip from {strip:.3f}")
    for name, (master, x, y, orient) in macros.items():
        w, h = sizes[master]
        if orient not in ORIENTATIONS:
            failures.append(f"macro {name} is {orient}, so its Metal4 supply pins do not cross the Metal5 straps")
        if y + h > strip + 1e-3:
            failures.append(f"macro {name} enters the north strip (top {y + h:.2f}, strip from {strip:.2f})")
        if x < core[0] - 1e-3 or x + w > core[2] + 1e-3 or y < core[1] - 1e-3:
            failures.append(f"macro {name} leaves the core")
    for box in blockages:
        if box[3] > strip + 1e-3:
            failures.append(f"halo {box} enters the north strip")

    # pin sides
    for name, (x, y, layer, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        plain = name.replace("\\", "")
        wanted = next((side for side, prefixes in SIDES.items() if plain.startswith(prefixes)), None)
        actual = side_of(x, y, die)
        if wanted is None:
            failures.append(f"pin {plain} belongs to no interface of the plan")
        elif wanted != actual:
            failures.append(f"pin {plain} is on the {actual} edge, not the {wanted}")
        if actual in ("west", "east") and y > strip:
            failures.append(f"pin {plain} lies in the north strip")

    # routing layers
    limits = tomllib.loads(Path(args.limits).read_text()).get("routing", {})
    top = LAYERS.index(limits.get("top_layer", "Metal5"))
    supply = limits.get("top_supply_layer", "TopMetal1")
    for script, low, high in flow_layers(Path(args.flow)):
        if LAYERS.index(high) > top:
            failures.append(f"{script} routes signals up to {high}")
    if not flow_layers(Path(args.flow)):
        failures.append("no flow script sets the routing layers")
    for name, (_, layers) in nets.items():
        if any(layer in LAYERS and LAYERS.index(layer) > top for layer in layers):
            failures.append(f"net {name} is routed above {LAYERS[top]}")
    for name, (x, y, layer, use) in pins.items():
        if use not in ("POWER", "GROUND") and layer in LAYERS and LAYERS.index(layer) > top:
            failures.append(f"pin {name} is on {layer}")
    if any(LAYERS.index(layer) > LAYERS.index(supply) for layer in special if layer in LAYERS):
        failures.append(f"the supply grid uses a layer above {supply}")
    if supply not in special:
        failures.append(f"the supply grid has no {supply}")

    # scan chains
    chains = trace_chains(components, pins, nets)
    # spare scan flip-flops stay outside the chains, with their scan enable tied low, until a change uses them
    scan_cells = {name for name, item in components.items() if item[0].startswith("sg13g2_sdf")}
    spares = {name for name in scan_cells if name.startswith("spare_")}
    scan_cells -= spares
    stitched = [cell for cells, _ in chains.values() for cell in cells]
    tie_of = {}
    for net, (terminals, _) in nets.items():
        ties = [component for component, pin in terminals
                if components.get(component, ("",))[0] == "sg13g2_tielo" and pin == "L_LO"]
        for component, pin in terminals:
            tie_of[component, pin] = bool(ties)
    for name in sorted(spares):
        if name in stitched:
            failures.append(f"spare scan flip-flop {name} is in a chain")
        if not tie_of.get((name, "SCE")):
            failures.append(f"spare scan flip-flop {name} has its scan enable not tied low")
    print(f"spare scan flip-flops outside the chains {len(spares)}")
    lengths = [len(cells) for cells, _ in chains.values()]
    print(f"scan chains {len(chains)}, lengths {lengths}")
    for index, (cells, start) in sorted(chains.items()):
        if start != f"scan_in[{index}]":
            failures.append(f"scan_out[{index}] does not trace back to scan_in[{index}]")
    if len([1 for cells, start in chains.values() if start]) != CHAINS:
        failures.append(f"{len([1 for cells, start in chains.values() if start])} scan chains, not {CHAINS}")
    if set(stitched) != scan_cells or len(stitched) != len(scan_cells):
        failures.append(f"{len(scan_cells - set(stitched))} scan cells are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"scan chains are unbalanced: {min(lengths)} to {max(lengths)} cells")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
