#==============================================================================
# find_holes.py  Routing holes under the minimum enclosed area
#==============================================================================

import argparse
import sys

import klayout.db as db

from stream_gds import read_def

# Minimum enclosed area (um2) of each routing layer, sky130 rules m1.7 to m4.7,
# by GDS layer and datatype.
MIN_HOLE = {"met1": ((68, 20), 0.14), "met2": ((69, 20), 0.14),
            "met3": ((70, 20), 0.2), "met4": ((71, 20), 0.2)}
NET_PROPERTY = "net"


def parse_arguments():
    parser = argparse.ArgumentParser(description="List routing holes under the minimum area")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    layout = read_def(arguments, NET_PROPERTY)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"find_holes: {arguments.def_file} has no cell {arguments.top}")
    dbu = layout.dbu

    # Routing and its vias only: the cells' and macros' own metal is left out.
    found = []
    for name, ((layer, datatype), min_area) in MIN_HOLE.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            sys.exit(f"find_holes: no layer {layer}/{datatype} ({name}) in {arguments.def_file}")
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells("sky130_*")
        metal = db.Region(shapes)
        metal.merge()
        for hole in metal.holes().each():
            area = hole.area() * dbu * dbu
            if area >= min_area:
                continue
            # The net is that of the wires round the hole.
            box = hole.bbox().enlarged(2, 2)
            nets = set()
            touching = db.RecursiveShapeIterator(layout, top, index, box, False)
            touching.unselect_cells("sky130_*")
            while not touching.at_end():
                value = touching.shape().property(NET_PROPERTY)
                if value is not None:
                    nets.add(str(value))
                touching.next()
            if len(nets) != 1:
                sys.exit(f"find_holes: a {name} hole at {hole.bbox().to_dtype(dbu)} lies among nets {sorted(nets)}")
            net = nets.pop()
            pieces = db.Region(hole).decompose_trapezoids_to_region()
            for piece in pieces.each():
                if not piece.is_box():
                    sys.exit(f"find_holes: a {name} hole at {hole.bbox().to_dtype(dbu)} is not made of rectangles")
                b = piece.bbox()
                found.append(f"{name} {net} {b.left} {b.bottom} {b.right} {b.top} {area:.4f}")

    with open(arguments.out, "w") as listing:
        listing.write("".join(line + "\n" for line in found))
    print(f"find_holes: {len(found)} hole pieces under the minimum area in {arguments.def_file}")


if __name__ == "__main__":
    main()
