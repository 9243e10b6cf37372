import os
import sys

import klayout.db as db

# metal layers of the kit by GDS number: drawing on datatype 0, pins on 2
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]
    lefs = os.environ["LEFS"].split()
    cell_layouts = [os.environ["SC_GDS"]] + os.environ["MACRO_GDS"].split()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in cell_layouts]
    config.macro_resolution_mode = 0
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # placed masters without a layout
    # a master that none of the cell libraries holds would come out empty and pass the merge unseen, while the
    # SRAMs' own empty leaf cells are theirs to keep
    masters = {layout.cell(index) for index in top.each_child_cell()}
    empty = sorted(cell.name for cell in masters if cell.is_empty())
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {empty[:5]}")

    # pins as metal
    # the router's wires stop at the pin shapes, so any part of a pin shape on the pin datatype that the layer map
    # did not also draw on the metal is drawn there
    pins = copied = 0
    for number in METALS.values():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        missing = db.Region(top.shapes(pin)) - db.Region(top.shapes(drawing))
        top.shapes(drawing).insert(missing)
        pins += top.shapes(pin).size()
        copied += missing.count()
    print(f"gds: {pins} pin shapes, {copied} of them drawn on their metal here")

    layout.write(gds_file)
    print(f"gds: {top.name} with {len(list(top.each_inst()))} instances written to {gds_file}")


if __name__ == "__main__":
    main()
