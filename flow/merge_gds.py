"""GDS merge"""

import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 251
METAL_LAYERS = [19, 20] + [10 * n for n in range(3, 10)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF with each cell taken from the kit's layouts
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"Error: {args.def_file} has no cell {args.top}")
    print(f"Read {args.def_file}: {layout.cells()} cells, top {args.top}")

    # Report the cells that have no layout of their own
    # The kit ships no layout for the fakeram macros, so they stay empty cells, black boxes at their LEF pins.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            print(f"Empty cell: {cell.name}")

    # Count the vias above the cells
    # Without the technology LEF the DEF reader drops every via with only a warning.
    vias = 0
    for via_layer in (25, 35, 45, 55, 65, 75, 85):
        index = layout.find_layer(via_layer, 0)
        if index is not None:
            vias += sum(1 for _ in top.begin_shapes_rec(index).each())
    print(f"Via shapes on V2 to V8: {vias}")
    if vias == 0:
        sys.exit("Error: the merged layout has no vias above the cells")

    # Copy the port pins onto drawn metal
    # The DEF reader writes the block's own pins on the pin datatype alone, which the DRC deck does not read as metal.
    copied = 0
    for metal in METAL_LAYERS:
        pins = layout.find_layer(metal, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = layout.layer(metal, 0)
        for shape in top.each_shape(pins):
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"Copied {copied} pin shapes onto drawn metal")

    layout.write(args.out)
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
