import re

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_outline(def_path):
    """The DEF's die area as a list of (x, y) corners in microns."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                if units is None:
                    raise ValueError("%s gives DIEAREA before UNITS" % def_path)
                points = [(int(x) / units, int(y) / units) for x, y in POINT.findall(line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                if len(points) < 4:
                    raise ValueError("%s has a DIEAREA that can't be read" % def_path)
                return points
            elif line.startswith("COMPONENTS"):
                break
    raise ValueError("%s has no DIEAREA" % def_path)


def edges(points):
    return [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]


def slabs(points):
    """Disjoint rectangles (x0, y0, x1, y1) that make up a rectilinear outline."""
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges(points) if a[0] == b[0]]
    levels = sorted({y for _, y in points})
    result = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in verticals if y0 < middle < y1)
        for x0, x1 in zip(crossings[0::2], crossings[1::2]):
            if result and result[-1][0] == x0 and result[-1][2] == x1 and result[-1][3] == low:
                result[-1] = (x0, result[-1][1], x1, high)
            else:
                result.append((x0, low, x1, high))
    return result


def intersect(first, second):
    x0, y0 = max(first[0], second[0]), max(first[1], second[1])
    x1, y1 = min(first[2], second[2]), min(first[3], second[3])
    if x0 < x1 and y0 < y1:
        return (x0, y0, x1, y1)
    return None


def union_area(rectangles):
    """Area covered by a set of rectangles, counted once where they overlap."""
    xs = sorted({x for r in rectangles for x in (r[0], r[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (right - left)
    return total


def read_layers(tech_lef):
    """Layer names of the technology LEF, bottom first."""
    with open(tech_lef) as handle:
        return re.findall(r"^LAYER\s+(\S+)", handle.read(), flags=re.MULTILINE)


def parse_macro(text):
    """The macro's name, size, pins and obstructions of a one-macro LEF.

    Each pin is a dict with name, use, and shapes as (layer, rectangle).
    Obstructions are a list of (layer, rectangle) in the order written.
    """
    macros = re.findall(r"^MACRO\s+(\S+)", text, flags=re.MULTILINE)
    if len(macros) != 1:
        raise ValueError("the LEF holds %d macros, not one" % len(macros))
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.MULTILINE)
    if not size:
        raise ValueError("the LEF gives the macro no SIZE")
    pins = []
    pin = None
    layer = None
    obstructions = []
    in_obstructions = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            layer = None
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pins.append(pin)
            pin = None
        elif words[0] == "OBS":
            in_obstructions = True
            layer = None
        elif words[0] == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "POLYGON":
            raise ValueError("polygons in the LEF are not read: %s" % line.strip())
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word != ";"]
            if len(numbers) != 4 or layer is None:
                raise ValueError("a RECT can't be read: %s" % line.strip())
            rectangle = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                         max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if pin is not None:
                pin["shapes"].append((layer, rectangle))
            elif in_obstructions:
                obstructions.append((layer, rectangle))
            else:
                raise ValueError("a RECT outside any pin or OBS: %s" % line.strip())
    return {"name": macros[0], "size": (float(size.group(1)), float(size.group(2))),
            "pins": pins, "obstructions": obstructions}


def subtract(rectangle, hole):
    """The parts of a rectangle outside a hole, as disjoint rectangles."""
    if not intersect(rectangle, hole):
        return [rectangle]
    x0, y0, x1, y1 = rectangle
    h0, g0, h1, g1 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    pieces = [(x0, y0, x1, g0), (x0, g1, x1, y1), (x0, g0, h0, g1), (h1, g0, x1, g1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def subtract_all(rectangles, holes):
    for hole in holes:
        rectangles = [piece for rectangle in rectangles for piece in subtract(rectangle, hole)]
    return rectangles


def gap_to_edge(rectangle, edge, reach):
    """The strip between a shape and an outline edge that it faces, no deeper than reach, or None."""
    (x0, y0), (x1, y1) = edge
    if y0 == y1:
        low, high = max(rectangle[0], min(x0, x1)), min(rectangle[2], max(x0, x1))
        if high - low <= 0 or low > rectangle[0] or high < rectangle[2]:
            return None
        if 0 < y0 - rectangle[3] <= reach:
            return (rectangle[0], rectangle[3], rectangle[2], y0)
        if 0 < rectangle[1] - y0 <= reach:
            return (rectangle[0], y0, rectangle[2], rectangle[1])
        return None
    low, high = max(rectangle[1], min(y0, y1)), min(rectangle[3], max(y0, y1))
    if high - low <= 0 or low > rectangle[1] or high < rectangle[3]:
        return None
    if 0 < x0 - rectangle[2] <= reach:
        return (rectangle[2], rectangle[1], x0, rectangle[3])
    if 0 < rectangle[0] - x0 <= reach:
        return (x0, rectangle[1], rectangle[0], rectangle[3])
    return None


def layer_spacing(tech_lef, layer):
    """The plain SPACING of a routing layer in the technology LEF."""
    with open(tech_lef) as handle:
        text = handle.read()
    block = re.search(r"^LAYER\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(layer), re.escape(layer)),
                      text, flags=re.MULTILINE | re.DOTALL)
    spacing = block and re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), flags=re.MULTILINE)
    if not spacing:
        raise ValueError("no SPACING for %s in %s" % (layer, tech_lef))
    return float(spacing.group(1))
