#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = range(68, 73)  # met1 to met5


def main():
    parser = argparse.ArgumentParser(
        description="Copy the top cell's pin shapes to the drawing datatype of their layer.")
    parser.add_argument("source", help="merged GDS")
    parser.add_argument("target", help="GDS to write")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_pins: {arguments.source} has no single top cell")

    copied = 0
    for layer in METAL_LAYERS:
        pin = layout.find_layer(layer, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape.polygon)
                copied += 1

    if copied == 0:
        sys.exit("gds_pins: the top cell has no pin shapes")
    layout.write(arguments.target)
    print(f"gds_pins: copied {copied} pin shapes of {top.name} to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
