"""Draw a metal-only change by layer: its new wires and vias in the colour
of their layer, the touched nets' kept release 2.0 wires in grey and the
wires that the change removed in black outline."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import held_route  # noqa: E402

COLOURS = {"M1": 0xa0a0a0, "M2": 0x4f7fd0, "M3": 0x3fa34d, "M4": 0xd04f4f, "M5": 0xe0a020,
           "M6": 0x8f5fc0, "M7": 0x20a0a0, "V1": 0x202020, "V2": 0x1f3f80, "V3": 0x1f6020}
KEPT = 0xd8d8d8
REMOVED = 0x000000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layers, vias, macros = held_route.read_lefs(arguments.lef)
    start = held_route.read_def(arguments.start)
    final = held_route.read_def(arguments.final)
    geometry = held_route.Geometry(final, layers, vias, macros)
    start_geometry = held_route.Geometry(start, layers, vias, macros)
    touched = [line.strip() for line in open(arguments.touched) if line.strip()]

    layout = db.Layout()
    layout.dbu = 1.0 / final["dbu"]
    top = layout.create_cell("change")
    kept_layer = layout.layer(1000, 0)
    removed_layer = layout.layer(1001, 0)
    new_layers = {name: layout.layer(100 + index, 0) for index, name in enumerate(COLOURS)}
    counts = {name: 0 for name in COLOURS}

    def add(layer_index, box):
        top.shapes(layer_index).insert(db.Box(*(int(v) for v in box)))

    for name in touched:
        before = held_route.net_elements(start["nets"][name]) if name in start["nets"] else []
        after = held_route.net_elements(final["nets"][name]) if name in final["nets"] else []
        ndr = final["nets"][name]["ndr"] if name in final["nets"] else None
        for element in after:
            shapes = geometry.rects(element, ndr)
            if element in before or held_route.covered(element, before, geometry, ndr):
                for _, box in shapes:
                    add(kept_layer, box)
                continue
            if element[0] == "via":
                cut = [layer for layer in geometry.via_layers(element[1]) if layers.get(layer, {}).get("type") == "CUT"]
                for layer, box in geometry.via_rects(element[1]):
                    if layer in cut:
                        add(new_layers[layer], (element[2] + box[0], element[3] + box[1], element[2] + box[2], element[3] + box[3]))
                        counts[layer] += 1
            else:
                for layer, box in shapes:
                    if layer not in new_layers:
                        sys.exit(f"change_picture: new wire on {layer} has no colour")
                    add(new_layers[layer], box)
                    counts[layer] += 1
        for element in before:
            if element not in after and not held_route.covered(element, after, geometry, ndr):
                for _, box in start_geometry.rects(element, ndr):
                    add(removed_layer, box)

    legend = [("kept", kept_layer), ("removed", removed_layer)] + [(name, new_layers[name]) for name in COLOURS if counts[name]]
    step = (arguments.area[3] - arguments.area[1]) / 40
    for row, (label, index) in enumerate(legend):
        x = arguments.area[0] + step
        y = arguments.area[3] - (row + 1.5) * step * 1.4
        add(index, (x * final["dbu"], y * final["dbu"], (x + step) * final["dbu"], (y + step) * final["dbu"]))
        top.shapes(index).insert(db.Text(label, db.Trans(int((x + 1.5 * step) * final["dbu"]), int(y * final["dbu"]))))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    for source, colour, frame, pattern in [(kept_layer, KEPT, KEPT, 0), (removed_layer, 0xffffff, REMOVED, 1)] + \
            [(new_layers[name], COLOURS[name], COLOURS[name], 0) for name in COLOURS]:
        info = layout.get_info(source)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 2 if source == removed_layer else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "0.1")
    box = db.DBox(*arguments.area)
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, box, False)
    drawn = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
    print(f"change_picture: wrote {arguments.out}; new shapes by layer: {drawn}")


if __name__ == "__main__":
    main()
