"""Draw the metal layers of a GDS file to a PNG picture."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Fill colours by GDS layer number, each metal its own hue.
COLOURS = {
    20: 0x4f7fd0, 30: 0x3fa34d, 40: 0xd04f4f, 50: 0xe0a020,
    60: 0x8f5fc0, 70: 0x20a0a0, 80: 0x808080, 90: 0x303030,
}


def main():
    parser = argparse.ArgumentParser(description="Draw the metal layers of a GDS file to a PNG picture.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--show", nargs="+", type=int, required=True, help="GDS layer numbers to draw, datatype 0, lowest first")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    unknown = [number for number in arguments.show if number not in COLOURS]
    if unknown:
        sys.exit(f"gds_picture: no colour for layer {unknown[0]}")

    view = lay.LayoutView()
    index = view.load_layout(arguments.gds, False)
    view.clear_layers()
    for number in arguments.show:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = COLOURS[number]
        node.frame_color = COLOURS[number]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    box = view.cellview(index).layout().top_cell().dbbox()
    if box.empty():
        sys.exit(f"gds_picture: {arguments.gds} holds nothing to draw")
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, box, False)
    print(f"gds_picture: wrote {arguments.out}, {arguments.width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
