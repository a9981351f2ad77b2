#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "views"))
from lefshape import (edges, gap_to_edge, intersect, layer_spacing, parse_macro, read_layers,  # noqa: E402
                      read_outline, slabs, subtract_all, union_area)

REACH = 0.5

TOLERANCE = 1e-6


def touches(rectangle, edge):
    (x0, y0), (x1, y1) = edge
    if y0 == y1:
        return (rectangle[1] <= y0 <= rectangle[3]
                and min(rectangle[2], max(x0, x1)) - max(rectangle[0], min(x0, x1)) > 0)
    return (rectangle[0] <= x0 <= rectangle[2]
            and min(rectangle[3], max(y0, y1)) - max(rectangle[1], min(y0, y1)) > 0)


def edge_name(edge, box, clockwise):
    (x0, y0), (x1, y1) = edge
    if y0 == y1:
        side = "south" if y0 == box[1] else "north" if y0 == box[3] else None
        facing = "north" if (x1 > x0) == clockwise else "south"
    else:
        side = "west" if x0 == box[0] else "east" if x0 == box[2] else None
        facing = "west" if (y1 > y0) == clockwise else "east"
    return side if side else "notch, facing %s" % facing


def bus_list(names):
    groups = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    words = []
    for base in sorted(groups):
        indices = groups[base]
        if indices == [None]:
            words.append(base)
        else:
            words.append("%s[%d:%d]" % (base, max(indices), min(indices)))
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description="Holds a level's abstract to its drawn outline.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the die area")
    parser.add_argument("--tech", required=True, help="technology LEF, for the routing layers")
    parser.add_argument("--top-layer", required=True, help="the level's top routing layer")
    arguments = parser.parse_args()

    results = []

    def judge(rule, failures, passed):
        if failures:
            for failure in failures[:20]:
                print("FAIL %s: %s" % (rule, failure))
            if len(failures) > 20:
                print("FAIL %s: and %d more" % (rule, len(failures) - 20))
        else:
            print("PASS %s: %s" % (rule, passed))
        results.append(not failures)

    # INPUTS
    try:
        layers = read_layers(arguments.tech)
        points = read_outline(arguments.def_path)
        with open(arguments.lef) as handle:
            macro = parse_macro(handle.read())
    except (OSError, ValueError) as error:
        print("FAIL inputs: %s" % error)
        return 1
    routing = [layer for layer in layers if re.match(r"^M\d+$", layer)]
    if arguments.top_layer not in routing:
        print("FAIL inputs: %s is not a routing layer of %s" % (arguments.top_layer, arguments.tech))
        return 1
    routing_used = routing[:routing.index(arguments.top_layer) + 1]
    outline = slabs(points)
    outline_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in outline)
    box = (min(x for x, _ in points), min(y for _, y in points),
           max(x for x, _ in points), max(y for _, y in points))
    clockwise = sum(a[0] * b[1] - b[0] * a[1] for a, b in edges(points)) < 0
    keep_out = (box[2] - box[0]) * (box[3] - box[1]) - outline_area
    print("INFO outline: %d corners, bounding box %.3f x %.3f um, %.1f um2 drawn, %.1f um2 kept out" % (
        len(points), box[2] - box[0], box[3] - box[1], outline_area, keep_out))

    # SIZE
    size = macro["size"]
    failures = []
    if box[0] != 0 or box[1] != 0:
        failures.append("the die area does not start at the origin")
    if abs(size[0] - (box[2] - box[0])) > TOLERANCE or abs(size[1] - (box[3] - box[1])) > TOLERANCE:
        failures.append("SIZE %.3f BY %.3f, the die's bounding box %.3f x %.3f" % (
            size[0], size[1], box[2] - box[0], box[3] - box[1]))
    judge("size", failures, "SIZE %.3f BY %.3f is the die's bounding box" % size)

    # KEEP-OUT
    # Every shape lies inside the drawn outline, so nothing reaches into the
    # notch of an L or past the die.
    shapes = [("pin %s" % pin["name"], layer, rectangle) for pin in macro["pins"] for layer, rectangle in pin["shapes"]]
    shapes += [("obstruction", layer, rectangle) for layer, rectangle in macro["obstructions"]]
    failures = []
    for owner, layer, rectangle in shapes:
        inside = sum((p[2] - p[0]) * (p[3] - p[1]) for p in (intersect(rectangle, slab) for slab in outline) if p)
        area = (rectangle[2] - rectangle[0]) * (rectangle[3] - rectangle[1])
        if area - inside > TOLERANCE:
            failures.append("%s on %s at (%.3f %.3f) (%.3f %.3f) lies %.3f um2 outside the outline" % (
                owner, layer, rectangle[0], rectangle[1], rectangle[2], rectangle[3], area - inside))
    judge("keep_out", failures, "%d shapes lie inside the outline, none in the %.1f um2 kept out" % (len(shapes), keep_out))

    # SIGNAL PINS
    # Each has a shape on a routing layer up to the top one, on an edge of
    # the outline, or just inside one with its layer's obstruction open from
    # the edge to the pin.
    failures = []
    pin_map = {}
    windows = {}
    signals = [pin for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        placed = None
        for layer, rectangle in pin["shapes"]:
            if layer not in routing_used:
                continue
            for edge in edges(points):
                if touches(rectangle, edge):
                    placed = (edge_name(edge, box, clockwise), layer)
        for layer, rectangle in pin["shapes"]:
            if placed or layer not in routing_used:
                continue
            for edge in edges(points):
                gap = gap_to_edge(rectangle, edge, REACH)
                if not gap:
                    continue
                blocked = [r for name, r in macro["obstructions"] if name == layer and intersect(r, gap)]
                if blocked:
                    continue
                spacing = layer_spacing(arguments.tech, layer)
                reach = (min(gap[0], rectangle[0]), min(gap[1], rectangle[1]),
                         max(gap[2], rectangle[2]), max(gap[3], rectangle[3]))
                if gap[2] - gap[0] == rectangle[2] - rectangle[0]:
                    window = (reach[0] - spacing, reach[1], reach[2] + spacing, reach[3])
                else:
                    window = (reach[0], reach[1] - spacing, reach[2], reach[3] + spacing)
                windows.setdefault(layer, []).append(window)
                placed = (edge_name(edge, box, clockwise), layer)
                depth = gap[3] - gap[1] if edge[0][1] == edge[1][1] else gap[2] - gap[0]
                print("INFO opening: %s on %s lies %.3f um inside its edge (%s), reached through an open strip" % (
                    pin["name"], layer, depth, placed[0]))
                break
        if placed is None:
            failures.append("%s has no shape on an edge on %s to %s" % (pin["name"], routing_used[0], routing_used[-1]))
        else:
            pin_map.setdefault(placed, []).append(pin["name"])
    if not signals:
        failures.append("the abstract has no signal pin")
    judge("pins", failures, "%d signal pins on the outline's edges" % len(signals))
    for (edge, layer), names in sorted(pin_map.items()):
        print("INFO pins %s %s: %d, %s" % (edge, layer, len(names), bus_list(names)))

    # OBSTRUCTIONS
    # Each routing layer up to the top one is closed over the whole outline,
    # but for the openings to pins that lie just inside an edge.
    failures = []
    for layer in routing_used:
        region = subtract_all(outline, windows.get(layer, []))
        region_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in region)
        pieces = [rectangle for name, rectangle in macro["obstructions"] if name == layer]
        inside = [p for p in (intersect(r, part) for r in pieces for part in region) if p]
        covered = union_area(inside) if inside else 0.0
        if abs(covered - region_area) > 1e-3:
            failures.append("%s covers %.3f of the outline's %.3f um2 outside pin openings" % (layer, covered, region_area))
    judge("obstructions", failures, "%s closed over the outline" % " ".join(routing_used))

    # SUPPLY PINS
    failures = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pins = [pin for pin in macro["pins"] if pin["name"] == net]
        if not pins or pins[0]["use"] != use or not pins[0]["shapes"]:
            failures.append("no %s pin with USE %s and shapes" % (net, use))
        else:
            layers_used = sorted({layer for layer, _ in pins[0]["shapes"]})
            print("INFO supply %s: %d shapes on %s" % (net, len(pins[0]["shapes"]), " ".join(layers_used)))
    judge("supply", failures, "VDD and VSS have their shapes")

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
