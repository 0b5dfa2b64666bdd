#==============================================================================
# stream_gds.py  Final GDS from the DEF and the cells' layouts
#==============================================================================

import argparse
import os
import sys

import klayout.db as db

# Metal layers of sky130 (li1 to met5) whose pin shapes are copied from the
# pin datatype to the drawing datatype.
PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# With a net property name, each routing shape carries its net's name.
def read_def(arguments, net_property=None):
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths would count from the DEF's folder, so they are made absolute.
    config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
    config.read_lef_with_def = False
    if net_property is not None:
        config.produce_net_names = True
        config.net_property_name = net_property
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: {arguments.def_file} has no cell {arguments.top}")

    # The DEF reader gives each master an abstract from its LEF. Those with
    # a layout in the GDS files are emptied, so that their own layouts fill
    # them, and the vias of the routing stay as they are.
    drawn = set()
    for gds in arguments.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()

    # Reading a GDS into the layout adds its shapes to the cells of the same
    # name. Cells of the libraries that the design does not use are dropped.
    for gds in arguments.gds:
        layout.read(gds)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = [cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()]
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Wires of a parent layout join the block's pins on the drawing datatype.
    copied = 0
    for layer in PIN_LAYERS:
        source = layout.find_layer(layer, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(layer, DRAWING_DATATYPE)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)
    if copied == 0:
        sys.exit("stream_gds: the top cell has no pin shapes")

    # The format is named, since the output may be a temporary file name.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.out, options)
    print(f"stream_gds: {arguments.out}, {layout.cells()} cells, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
