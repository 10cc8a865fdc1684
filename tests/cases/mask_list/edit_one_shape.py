#!/usr/bin/env python3
"""Copy of a GDS with one shape of one layer moved, the failing case of the mask list."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="dsfec")
    parser.add_argument("--layer", required=True, help="layer/datatype pair, such as 70/0")
    parser.add_argument("--shift-um", type=float, default=0.1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pair = re.fullmatch(r"(\d+)/(\d+)", arguments.layer)
    if not pair:
        sys.exit(f"edit_one_shape: --layer {arguments.layer} is not a layer/datatype pair")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"edit_one_shape: {arguments.gds} has no cell {arguments.top}")
    index = layout.find_layer(int(pair.group(1)), int(pair.group(2)))
    flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    shapes = list(top.shapes(index).each(flags)) if index is not None else []
    if not shapes:
        sys.exit(f"edit_one_shape: cell {arguments.top} draws nothing of its own on {arguments.layer}")

    # The lowest left shape, so that every run edits the same one. It moves
    # across its long side, so that the move cannot hide along its own length.
    shape = min(shapes, key=lambda item: (item.bbox().left, item.bbox().bottom, item.bbox().right, item.bbox().top))
    where = shape.dbbox()
    step = round(arguments.shift_um / layout.dbu)
    if where.height() > where.width():
        shape.transform(db.Trans(step, 0))
        direction = "x"
    else:
        shape.transform(db.Trans(0, step))
        direction = "y"

    layout.write(arguments.out)
    print(f"edit_one_shape: the {arguments.layer} shape at {where} moved by {arguments.shift_um} um in {direction},"
          f" written to {arguments.out}")


if __name__ == "__main__":
    main()
