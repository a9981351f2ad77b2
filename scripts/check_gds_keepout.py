#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "views"))
from lefshape import read_outline, slabs, subtract_all  # noqa: E402

FRAME = 10.0


def main():
    parser = argparse.ArgumentParser(description="Holds a level's GDS inside its drawn outline.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the die area")
    parser.add_argument("--boundary", default="235/0", help="the die area's own layer, which is drawn as the outline")
    arguments = parser.parse_args()

    # INPUTS
    try:
        points = read_outline(arguments.def_path)
    except (OSError, ValueError) as error:
        print("FAIL inputs: %s" % error)
        return 1
    if not os.path.isfile(arguments.gds):
        print("FAIL inputs: %s is missing" % arguments.gds)
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("FAIL inputs: %s has %d top cells" % (arguments.gds, len(tops)))
        return 1
    top = tops[0]
    dbu = layout.dbu
    outline = db.Region(db.DPolygon([db.DPoint(x, y) for x, y in points]).to_itype(dbu))

    # The keep-out is the notch of an L and a frame of 10 um round the die,
    # taken as rectangles so that only the shapes near them are read.
    x0, y0 = min(x for x, _ in points), min(y for _, y in points)
    x1, y1 = max(x for x, _ in points), max(y for _, y in points)
    boxes = subtract_all([(x0, y0, x1, y1)], slabs(points))
    boxes += [(x0 - FRAME, y0 - FRAME, x1 + FRAME, y0), (x0 - FRAME, y1, x1 + FRAME, y1 + FRAME),
              (x0 - FRAME, y0, x0, y1), (x1, y0, x1 + FRAME, y1)]
    keep_out = [db.DBox(*box).to_itype(dbu) for box in boxes]
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    print("INFO outline: %s, %d corners, %.1f um2 kept out beyond it, within %.0f um of its bounding box" % (
        top.name, len(points), area, FRAME))

    # KEEP-OUT
    # No shape of any layer, through the whole hierarchy, reaches into the
    # keep-out. The die area's own polygon must be the outline.
    failures = []
    boundary_layer, boundary_type = (int(value) for value in arguments.boundary.split("/"))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == (boundary_layer, boundary_type):
            region = db.Region(top.begin_shapes_rec(index))
            if not (region ^ outline).is_empty():
                failures.append("the die area on %s is not the outline" % info)
            continue
        for box in keep_out:
            outside = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
            if not outside.is_empty():
                failures.append("%s has %.4f um2 in the keep-out, within %s" % (
                    info, outside.area() * dbu ** 2, outside.bbox().to_dtype(dbu)))
    if failures:
        for failure in failures:
            print("FAIL keep_out: %s" % failure)
        return 1
    print("PASS keep_out: no shape on %d layers reaches into the keep-out" % len(layout.layer_indexes()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
