"""Compare two GDS files mask by mask, for a metal-only change.

Each cell's own shapes are compared layer by layer, and each cell's
instances by cell name and placement, so the masks of the whole chip are
compared without flattening it. An instance that one file has and the
other has not, a via among them, counts once on each layer of its cell.
The table gives, for every layer of the technology, the polygons and
instances that differ; the check fails when a layer outside the change's
budget differs, or when a cell is in one file only.
"""
import argparse
import sys
from collections import Counter

import klayout.db as db

LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
          "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0),
          "M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0), "V9": (95, 0),
          "Pad": (96, 0)}
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9", "Pad"]


def instances(cell):
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append((instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b)))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--budget", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    budget = set(arguments.budget.split())
    unknown = budget - set(LAYERS)
    if unknown:
        sys.exit(f"gds_compare: budget layer {sorted(unknown)[0]} is not a mask of the table")

    layouts = []
    for path in (arguments.start, arguments.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, final = layouts
    if start.dbu != final.dbu:
        sys.exit("gds_compare: the two files have different database units")

    lines = [f"start {arguments.start}", f"final {arguments.final}", f"budget {' '.join(sorted(budget))}"]
    failures = 0
    differing = {}
    areas = {}
    start_cells = {cell.name: cell for cell in start.each_cell()}
    final_cells = {cell.name: cell for cell in final.each_cell()}
    for name in sorted(set(start_cells) ^ set(final_cells)):
        lines.append(f"FAIL cell {name}: only in {'start' if name in start_cells else 'final'}")
        failures += 1
    if start.top_cell().name != final.top_cell().name:
        lines.append("FAIL top: the top cells differ")
        failures += 1

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    names = {value: key for key, value in LAYERS.items()}
    for name in sorted(set(start_cells) & set(final_cells)):
        first, second = start_cells[name], final_cells[name]
        before, after = Counter(instances(first)), Counter(instances(second))
        for layout, cell, changed in ((start, first, before - after), (final, second, after - before)):
            for instance in cell.each_inst():
                array = instance.cell_inst
                entry = (instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))
                if entry not in changed:
                    continue
                for index in layout.layer_indexes():
                    if not instance.cell.bbox_per_layer(index).empty():
                        info = layout.get_info(index)
                        key = (info.layer, info.datatype)
                        differing.setdefault(key, {})
                        differing[key][name] = differing[key].get(name, 0) + 1
                        areas.setdefault(key, []).append((name, instance.bbox()))
        for key in sorted(keys):
            regions = []
            for layout, cell in ((start, first), (final, second)):
                index = layout.find_layer(*key)
                regions.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
            texts = []
            for layout, cell in ((start, first), (final, second)):
                index = layout.find_layer(*key)
                texts.append(sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text()) if index is not None else [])
            xor = regions[0] ^ regions[1]
            count = xor.count()
            if count or texts[0] != texts[1]:
                differing.setdefault(key, {})[name] = differing.get(key, {}).get(name, 0) + count + (texts[0] != texts[1])
                areas.setdefault(key, []).append((name, xor.bbox() if count else cell.bbox()))

    # MASKS
    # Where shapes or instances differ, the layer is compared flat, every
    # level of the hierarchy merged, within a micron around each change: a
    # via whose pad lies inside a cell's pin leaves that mask as it was.
    masks_changed = {}
    for key, entries in areas.items():
        polygons = 0
        for name in sorted({name for name, _ in entries}):
            margin = int(1 / start.dbu)
            windows = db.Region([box.enlarged(db.Point(margin, margin)) for cell, box in entries if cell == name]).merged()
            merged = []
            for layout in layouts:
                index = layout.find_layer(*key)
                cell = layout.cell(name)
                region = db.Region()
                if index is not None:
                    for window in windows.each():
                        region.insert(db.Region(cell.begin_shapes_rec_touching(index, window.bbox())))
                merged.append(region.merged() & windows)
            polygons += (merged[0] ^ merged[1]).count()
        masks_changed[key] = polygons

    lines.append("")
    lines.append(f"{'layer':<6} {'shapes':>7} {'mask':>7} changed cells")
    for layer in ORDER:
        key = LAYERS[layer]
        cells = differing.get(key, {})
        mask = masks_changed.get(key, 0)
        lines.append(f"{layer:<6} {sum(cells.values()):>7} {mask:>7} {'yes' if mask else 'no ':<7} {' '.join(sorted(cells)) or '-'}")
        if mask and layer not in budget:
            lines.append(f"FAIL layer {layer}: the mask changes outside the budget")
            failures += 1
    for key in sorted(masks_changed):
        if key not in names and masks_changed[key]:
            lines.append(f"FAIL layer {key[0]}/{key[1]}: {masks_changed[key]} polygons differ, outside the masks of the budget")
            failures += 1
    masks = [layer for layer in ORDER if masks_changed.get(LAYERS[layer])]
    lines.append("")
    lines.append(f"RESULT {'FAIL' if failures else 'PASS'}: {len(masks)} masks change ({' '.join(masks) or 'none'}), {failures} failures")
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(lines[-1].replace("RESULT", "gds_compare:"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
