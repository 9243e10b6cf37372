#!/usr/bin/env python3
"""Layers on which two GDS files of one design differ, compared cell by cell.

A metal-only change must leave every layer below Metal1 as it was, Cont included. KLayout's layout comparison
walks both hierarchies, matching cells by name: a shape in one file alone counts for its layer, and an instance in
one file alone counts for every layer that its cell holds. The layers are named from the kit's layer table. The
script prints one line for each layer that differs, and exits 1 when a layer below Metal1 differs, when a cell is in
one file alone, or when a file cannot be read.

    python3 checks/mask_layers.py BASE.gds CHANGED.gds --layers sg13g2.lyp
"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# the metal and via masks, bottom up; every other layer lies below Metal1 or outside the stack
METAL_STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def layer_table(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer table (.lyp)")
    parser.add_argument("--report", help="file for the table of changed layers")
    args = parser.parse_args(argv)

    try:
        names = layer_table(args.layers)
        base = db.Layout()
        base.read(args.base)
        changed = db.Layout()
        changed.read(args.changed)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"mask-layers: {error}", file=sys.stderr)
        return 1

    counts = {}
    problems = []
    layer = [None]
    diff = db.LayoutDiff()

    # an error inside a handler reaches KLayout only as a warning, so each one is caught and counted here; KLayout
    # passes a handler as many arguments as its signature takes, so each arity has its own wrapper
    def failed(error):
        problems.append(f"error while comparing: {error!r}")

    def guarded(handler, arity):
        def one(first):
            try:
                handler(first)
            except Exception as error:
                failed(error)

        def two(first, second):
            try:
                handler(first, second)
            except Exception as error:
                failed(error)

        def three(first, second, third):
            try:
                handler(first, second, third)
            except Exception as error:
                failed(error)
        return {1: one, 2: two, 3: three}[arity]

    def add(key, number=1):
        counts[key] = counts.get(key, 0) + number

    def begin_layer(layer_info, index_a, index_b):
        layer[0] = (layer_info.layer, layer_info.datatype)

    def cell_layers(layout, cell_index):
        cell = layout.cell(cell_index)
        found = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        return found

    def instance(layout):
        def handler(instance, property_id):
            for key in cell_layers(layout, instance.cell_index):
                add(key)
        return handler

    diff.on_begin_layer = guarded(begin_layer, 3)
    for event in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        for side in ("a", "b"):
            setattr(diff, f"on_{event}_in_{side}_only", guarded(lambda item, property_id: add(layer[0]), 2))
    diff.on_instance_in_a_only = guarded(instance(base), 2)
    diff.on_instance_in_b_only = guarded(instance(changed), 2)
    diff.on_cell_in_a_only = guarded(lambda cell: problems.append(f"cell {cell.name} is only in {args.base}"), 1)
    diff.on_cell_in_b_only = guarded(lambda cell: problems.append(f"cell {cell.name} is only in {args.changed}"), 1)
    diff.on_dbu_differs = guarded(lambda a, b: problems.append(f"database units differ: {a} and {b}"), 2)

    same = diff.compare(base, changed, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Verbose)

    lines = []
    below = []
    for key in sorted(counts, key=lambda key: (names.get(key, ""), key)):
        name = names.get(key, "unnamed")
        stack = name.split(".")[0] in METAL_STACK
        lines.append(f"{name:24s} {key[0]:3d}/{key[1]:<3d} {counts[key]:8d} differences"
                     f"{'' if stack else '  BELOW METAL1 OR OUTSIDE THE STACK'}")
        if not stack:
            below.append(name)
    masks = sorted({names.get(key, "unnamed").split(".")[0] for key in counts},
                   key=lambda name: METAL_STACK.index(name) if name in METAL_STACK else -1)
    verdict = "PASS" if not below and not problems else "FAIL"
    summary = (f"mask-layers: {len(counts)} layers differ, masks {' '.join(masks) if masks else 'none'}; "
               f"{len(below)} below Metal1 or outside the stack, {len(problems)} other differences: {verdict}")
    text = "\n".join(lines + problems + [summary]) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    if same == bool(counts or problems):
        print("mask-layers: the comparison's verdict and its counted differences disagree", file=sys.stderr)
        return 1
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
