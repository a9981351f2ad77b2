#!/usr/bin/env python3
import argparse
import sys

from lefshape import (edges, gap_to_edge, intersect, layer_spacing, parse_macro, read_layers, read_outline,
                      slabs, subtract_all)

REACH = 0.5


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def rectangle_line(rectangle):
    return "     RECT  %s ;" % " ".join(number(value) for value in rectangle)


def touches_edge(rectangle, points):
    for (x0, y0), (x1, y1) in edges(points):
        if y0 == y1 and rectangle[1] <= y0 <= rectangle[3] and rectangle[0] < max(x0, x1) and rectangle[2] > min(x0, x1):
            return True
        if x0 == x1 and rectangle[0] <= x0 <= rectangle[2] and rectangle[1] < max(y0, y1) and rectangle[3] > min(y0, y1):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Writes a level's abstract with its drawn outline.")
    parser.add_argument("--blocked", required=True, help="abstract with every used layer blocked")
    parser.add_argument("--detailed", required=True, help="abstract with the shapes kept")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the die area")
    parser.add_argument("--tech", required=True, help="technology LEF, for the order of layers")
    parser.add_argument("--top-layer", required=True, help="the level's top routing layer")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layers = read_layers(arguments.tech)
    if arguments.top_layer not in layers:
        sys.exit("outline_lef: %s is not a layer of %s" % (arguments.top_layer, arguments.tech))
    top_index = layers.index(arguments.top_layer)
    outline = slabs(read_outline(arguments.def_path))

    with open(arguments.blocked) as handle:
        blocked_text = handle.read()
    with open(arguments.detailed) as handle:
        detailed = parse_macro(handle.read())
    blocked = parse_macro(blocked_text)

    # LAYERS AT AND BELOW THE TOP ROUTING LAYER
    # Every layer that the level uses is closed over its outline, and the
    # notch of an L is left open.
    shapes = {}
    order = []
    for layer, _ in blocked["obstructions"]:
        if layer not in layers:
            sys.exit("outline_lef: %s is not a layer of %s" % (layer, arguments.tech))
        if layers.index(layer) <= top_index and layer not in shapes:
            shapes[layer] = list(outline)
            order.append(layer)

    # PIN ACCESS
    # A pin that the layout placed just inside an edge, as the top's clock
    # pin beside the notch, is reached through an opening in its layer's
    # obstruction over the pin and the strip to the edge, widened by the
    # layer's spacing on each side.
    # The opening must be clear of every other shape of the level.
    points = read_outline(arguments.def_path)
    for pin in blocked["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        usable = [(layer, rectangle) for layer, rectangle in pin["shapes"]
                  if layer in layers and layers.index(layer) <= top_index]
        if any(touches_edge(rectangle, points) for _, rectangle in usable):
            continue
        for layer, rectangle in usable:
            gaps = [gap for gap in (gap_to_edge(rectangle, edge, REACH) for edge in edges(points)) if gap]
            if not gaps:
                continue
            gap = min(gaps, key=lambda g: (g[2] - g[0]) * (g[3] - g[1]))
            spacing = layer_spacing(arguments.tech, layer)
            reach = (min(gap[0], rectangle[0]), min(gap[1], rectangle[1]),
                     max(gap[2], rectangle[2]), max(gap[3], rectangle[3]))
            if gap[2] - gap[0] == rectangle[2] - rectangle[0]:
                opening = (reach[0] - spacing, reach[1], reach[2] + spacing, reach[3])
            else:
                opening = (reach[0], reach[1] - spacing, reach[2], reach[3] + spacing)
            for other_layer, other in detailed["obstructions"]:
                if other_layer != layer:
                    continue
                piece = intersect(other, opening)
                if piece and subtract_all([piece], [gap, rectangle]):
                    sys.exit("outline_lef: the opening to %s on %s meets another shape at %s" % (
                        pin["name"], layer, other))
            shapes[layer] = subtract_all(shapes[layer], [opening])
            print("outline_lef: %s on %s is reached through an opening of %.3f x %.3f um" % (
                pin["name"], layer, opening[2] - opening[0], opening[3] - opening[1]))
            break

    # LAYERS ABOVE IT
    # The supply straps keep their own shapes, cut to the outline.
    for layer, rectangle in detailed["obstructions"]:
        if layer not in layers:
            sys.exit("outline_lef: %s is not a layer of %s" % (layer, arguments.tech))
        if layers.index(layer) <= top_index:
            continue
        for slab in outline:
            piece = intersect(rectangle, slab)
            if piece:
                if layer not in shapes:
                    shapes[layer] = []
                    order.append(layer)
                shapes[layer].append(piece)

    # The pins and the macro's header come from the blocked abstract, and the
    # tool's own first line is left out.
    lines = blocked_text.splitlines()
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    head = [line for line in lines[:start] if not line.startswith("#")]
    body = ["  OBS"]
    for layer in sorted(order, key=layers.index):
        body.append("    LAYER %s ;" % layer)
        body.extend(rectangle_line(rectangle) for rectangle in shapes[layer])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(head + body + lines[end:]) + "\n")


if __name__ == "__main__":
    main()
