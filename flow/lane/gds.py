import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="GDS libraries of the standard cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # READER SET-UP
    # The technology file brings the layer map and the LEF/DEF options. Its
    # LEF paths are relative to the DEF's folder, so they are replaced by the
    # full list.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    config.macro_layout_files = arguments.gds

    # DEF
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        sys.exit(f"gds: the DEF holds no cell {arguments.top}")
    top = layout.cell(arguments.top)

    # CELL LAYOUTS
    # A cell that no GDS library holds is left as an empty cell, which only
    # the table macro may be, since it has no layout in the platform.
    allowed = re.compile(arguments.allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_instances() == 0:
            if not allowed.search(cell.name):
                empty.append(cell.name)
            else:
                print(f"gds: {cell.name} has no layout and stays empty")
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    # OUTPUT
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    # Without timestamps the same layout always gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"gds: wrote {arguments.out} with {len(top.called_cells())} cells under {arguments.top}")


if __name__ == "__main__":
    main()
