import argparse
import re
import sys

import klayout.db as db


def read_layout(arguments):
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
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def join_copies(layout):
    # A block's GDS brings its own copies of the library cells, which the
    # reader renames NAME$1 and so on. Each copy is checked against the
    # library's cell and its instances are moved onto that cell.
    joined = 0
    for cell in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match or not layout.has_cell(match.group(1)):
            continue
        original = layout.cell(match.group(1))
        if cell.bbox() != original.bbox() or cell.child_instances() != original.child_instances():
            sys.exit(f"gds: {cell.name} differs from {original.name}")
        for layer in layout.layer_indexes():
            if cell.shapes(layer).size() != original.shapes(layer).size():
                sys.exit(f"gds: {cell.name} differs from {original.name} on layer {layout.get_info(layer)}")
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in [each for each in parent.each_inst() if each.cell_index == cell.cell_index()]:
                array = instance.cell_inst.dup()
                array.cell_index = original.cell_index()
                parent.replace(instance, array)
        if not cell.is_top():
            sys.exit(f"gds: {cell.name} is still placed after its instances were moved to {original.name}")
        layout.delete_cell(cell.cell_index())
        joined += 1
    return joined


def main():
    parser = argparse.ArgumentParser(description="Stream the routed top to GDS with the layouts of its cells and blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the standard cells and of the hardened blocks")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_layout(arguments)
    if not layout.has_cell(arguments.top):
        sys.exit(f"gds: the DEF holds no cell {arguments.top}")
    top = layout.cell(arguments.top)
    print(f"gds: joined {join_copies(layout)} copies of library cells")

    # EMPTY CELLS
    # Only the SRAM placeholders may stay empty, since the platform has no
    # layout for them.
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
