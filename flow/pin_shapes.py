"""Copies the top cell's pin shapes onto the drawing datatype of their layer."""

import sys

import klayout.db as kdb

PIN = 16
DRAWING = 20

# Metal layers of the kit, li1 to met5
METALS = range(67, 73)


def main(source, target):
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = 0
    for number in METALS:
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        shapes = top.shapes(pin)
        for shape in shapes.each():
            top.shapes(drawing).insert(shape)
            copied += 1

        # Every pin shape now lies on drawn metal
        missing = kdb.Region(shapes) - kdb.Region(top.begin_shapes_rec(drawing))
        if not missing.is_empty():
            sys.exit(f"{source}: {missing.count()} pin shapes on layer {number} not drawn")
    if copied == 0:
        sys.exit(f"{source}: no pin shapes in the top cell {top.name}")
    layout.write(target)
    print(f"{target}: {copied} pin shapes copied from datatype {PIN} to {DRAWING}")


if __name__ == "__main__":
    main(*sys.argv[1:])
