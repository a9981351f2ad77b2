#!/usr/bin/env python3
import os
import sys

import klayout.db as db

# Each case changes one thing in a copy of the top's hand-off GDS, and
# cases.txt names the rule that it must fail. The GDS is built, so the cases
# are written into the build folder at every run.


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


def main():
    source, folder = sys.argv[1:3]

    # A WIRE IN THE NOTCH
    # An M3 shape in the middle of the notch, drawn in the top cell.
    layout, top = load(source)
    wire = db.DBox(300.0, 150.0, 300.5, 170.0).to_itype(layout.dbu)
    top.shapes(layout.layer(30, 0)).insert(wire)
    layout.write(os.path.join(folder, "wire_in_notch.gds"))

    # A RECTANGULAR DIE AREA
    # The die area drawn as the bounding box, which covers the notch.
    layout, top = load(source)
    boundary = layout.find_layer(235, 0)
    if boundary is None or top.shapes(boundary).is_empty():
        sys.exit("make_cases: no die area on 235/0 in %s" % source)
    box = db.Region(top.shapes(boundary)).bbox()
    top.shapes(boundary).clear()
    top.shapes(boundary).insert(box)
    layout.write(os.path.join(folder, "box_die_area.gds"))


if __name__ == "__main__":
    main()
