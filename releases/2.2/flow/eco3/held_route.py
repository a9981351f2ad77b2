import argparse
import json
import re
import sys
from collections import defaultdict


class FlowError(Exception):
    pass


# LEF
def read_lefs(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as source:
            lines = source.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layer = {"type": None, "width": None}
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["TYPE"]:
                        layer["type"] = inner[1]
                    elif inner[:1] == ["WIDTH"] and layer["width"] is None:
                        layer["width"] = float(inner[1])
                layers[name] = layer
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                rects = []
                current = None
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["LAYER"]:
                        current = inner[1]
                    elif inner[:1] == ["RECT"]:
                        rects.append((current, tuple(float(v) for v in inner[1:5])))
                vias[name] = {"rects": rects, "units": "um"}
            elif words[0] == "MACRO":
                name = words[1]
                macro = {"size": None, "pins": {}}
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["SIZE"]:
                        macro["size"] = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        rects = []
                        current = None
                        while index < len(lines):
                            deeper = lines[index].split()
                            index += 1
                            if deeper[:2] == ["END", pin]:
                                break
                            if deeper[:1] == ["LAYER"]:
                                current = deeper[1]
                            elif deeper[:1] == ["RECT"]:
                                rects.append((current, tuple(float(v) for v in deeper[1:5])))
                        macro["pins"][pin] = rects
                macros[name] = macro
    return layers, vias, macros


# DEF
def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"text": text}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise FlowError(f"{path}: no UNITS")
    design["dbu"] = int(units.group(1))

    design["vias"] = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = tokens_of(statement)
            if not words:
                continue
            if words[0] != "-":
                raise FlowError(f"{path}: VIAS entry not read: {statement.strip()}")
            design["vias"][words[1]] = parse_def_via(words, path)

    design["ndr"] = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            widths = {}
            for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", statement):
                widths[match.group(1)] = int(match.group(2))
            design["ndr"][words[1]] = widths

    design["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            design["components"][words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
        else:
            design["components"][words[1]] = (words[2], None, None, None)

    design["pins"] = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(layer.group(i)) for i in range(2, 6)]
            design["pins"][words[1]] = (layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))

    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    design["nets_span"] = (section.start(1), section.end(1))
    design["nets"] = {}
    design["net_order"] = []
    for match in re.finditer(r"^    - (.*?);\s*$", section.group(1), re.M | re.S):
        block = match.group(0)
        net = parse_net(block, path)
        design["nets"][net["name"]] = net
        design["net_order"].append(net["name"])
    return design


def parse_def_via(words, path):
    name = words[1]
    if "VIARULE" in words:
        def value(key, count):
            at = words.index(key)
            return words[at + 1: at + 1 + count]
        cut_w, cut_h = (int(v) for v in value("CUTSIZE", 2))
        bottom, cut, top = value("LAYERS", 3)
        space_x, space_y = (int(v) for v in value("CUTSPACING", 2))
        bot_x, bot_y, top_x, top_y = (int(v) for v in value("ENCLOSURE", 4))
        rows, cols = (int(v) for v in value("ROWCOL", 2)) if "ROWCOL" in words else (1, 1)
        if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
            raise FlowError(f"{path}: via {name} has an origin, offset or pattern that is not handled")
        width = cols * cut_w + (cols - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        rects = [
            (bottom, (-width / 2 - bot_x, -height / 2 - bot_y, width / 2 + bot_x, height / 2 + bot_y)),
            (cut, (-width / 2, -height / 2, width / 2, height / 2)),
            (top, (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)),
        ]
        return {"rects": rects, "units": "dbu"}
    rects = []
    at = 2
    while at < len(words):
        if words[at] == "+" and words[at + 1] == "RECT":
            layer = words[at + 2]
            coords = [int(words[at + 4]), int(words[at + 5]), int(words[at + 8]), int(words[at + 9])]
            rects.append((layer, tuple(coords)))
            at += 11
        else:
            raise FlowError(f"{path}: via {name} not read at '{' '.join(words[at:at + 4])}'")
    return {"rects": rects, "units": "dbu"}


def parse_net(block, path):
    head, _, rest = block.partition("+")
    words = tokens_of(head)
    name = words[1]
    connections = []
    at = 2
    while at < len(words):
        if words[at] == "(":
            connections.append((words[at + 1], words[at + 2]))
            at += 4
        elif words[at] == ";":
            at += 1
        else:
            raise FlowError(f"{path}: net {name} connection not read at '{words[at]}'")
    properties = []
    routing = None
    parts = re.split(r"\s\+ ", " " + "+" + rest if rest else "")
    for part in re.split(r"(?:^|\s)\+ ", block)[1:]:
        part = part.strip().rstrip(";").strip()
        if part.startswith("ROUTED "):
            routing = part[len("ROUTED "):]
        else:
            properties.append(part)
    statements = []
    if routing is not None:
        for statement in re.split(r"\sNEW\s", " " + routing):
            statement = " ".join(statement.split())
            if statement:
                statements.append(statement)
    ndr = None
    for item in properties:
        if item.startswith("NONDEFAULTRULE "):
            ndr = item.split()[1]
    return {"name": name, "connections": connections, "properties": properties,
            "statements": statements, "ndr": ndr, "block": block}


# ELEMENTS
# Each routing statement becomes elements: segments between its points,
# vias at points and patches, in a canonical form that serves as identity.
def elements_of(statement, net_name):
    words = tokens_of(statement)
    layer = words[0]
    at = 1
    taper = False
    if at < len(words) and words[at] == "TAPER":
        taper = True
        at += 1
    elements = []
    points = []
    last = None
    while at < len(words):
        word = words[at]
        if word == "(":
            values = []
            at += 1
            while words[at] != ")":
                values.append(words[at])
                at += 1
            at += 1
            if len(values) != 2:
                raise FlowError(f"net {net_name}: point with extension not handled: {statement}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if at < len(words) and words[at] == "RECT":
                box = [int(words[at + 2]), int(words[at + 3]), int(words[at + 4]), int(words[at + 5])]
                elements.append(("patch", layer, x, y, tuple(box)))
                at += 7
                last = (x, y)
                continue
            if last is not None and points:
                elements.append(("segment", layer, taper, last, (x, y)))
            points.append((x, y))
            last = (x, y)
        elif re.match(r"^[A-Za-z]", word):
            if last is None:
                raise FlowError(f"net {net_name}: via without a point: {statement}")
            elements.append(("via", word, last[0], last[1]))
            at += 1
        else:
            raise FlowError(f"net {net_name}: routing not read at '{word}': {statement}")
    return elements


def statement_of(element):
    kind = element[0]
    if kind == "segment":
        _, layer, taper, a, b = element
        return f"{layer}{' TAPER' if taper else ''} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )"
    if kind == "via":
        _, name, x, y = element
        return f"{{via_layer}} ( {x} {y} ) {name}"
    _, layer, x, y, box = element
    return f"{layer} ( {x} {y} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"


class Geometry:
    def __init__(self, design, layers, lef_vias, macros):
        self.design = design
        self.layers = layers
        self.lef_vias = lef_vias
        self.macros = macros
        self.dbu = design["dbu"]

    def width(self, layer, ndr, taper):
        if ndr and not taper:
            widths = self.design["ndr"].get(ndr)
            if widths is None or layer not in widths:
                raise FlowError(f"nondefault rule {ndr} has no width on {layer}")
            return widths[layer]
        info = self.layers.get(layer)
        if info is None or info["width"] is None:
            raise FlowError(f"layer {layer} has no width in the LEF")
        return round(info["width"] * self.dbu)

    def via_rects(self, name):
        if name in self.design["vias"]:
            via = self.design["vias"][name]
            return [(layer, box) for layer, box in via["rects"]]
        if name in self.lef_vias:
            return [(layer, tuple(v * self.dbu for v in box)) for layer, box in self.lef_vias[name]["rects"]]
        raise FlowError(f"via {name} is in neither the DEF nor the LEF")

    def via_layers(self, name):
        return [layer for layer, _ in self.via_rects(name)]

    def via_metals(self, name):
        metals = [layer for layer in self.via_layers(name) if self.layers.get(layer, {}).get("type") == "ROUTING"]
        order = list(self.layers)
        metals = sorted(set(metals), key=order.index)
        if len(metals) != 2:
            raise FlowError(f"via {name} does not join two metal layers")
        return metals

    def rects(self, element, ndr):
        kind = element[0]
        if kind == "segment":
            _, layer, taper, a, b = element
            half = self.width(layer, ndr, taper) / 2
            return [(layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half))]
        if kind == "via":
            _, name, x, y = element
            out = []
            for layer, box in self.via_rects(name):
                if self.layers.get(layer, {}).get("type") == "CUT":
                    continue
                out.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            return out
        _, layer, x, y, box = element
        return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3]))]

    def pin_rects(self, instance, pin):
        if instance == "PIN":
            if pin not in self.design["pins"]:
                raise FlowError(f"IO pin {pin} has no placed shape")
            return [self.design["pins"][pin]]
        component = self.design["components"].get(instance)
        if component is None:
            raise FlowError(f"component {instance} is not in the DEF")
        macro_name, x, y, orient = component
        macro = self.macros.get(macro_name)
        if macro is None or macro["size"] is None:
            raise FlowError(f"macro {macro_name} is not in the LEFs")
        if pin not in macro["pins"]:
            raise FlowError(f"macro {macro_name} has no pin {pin}")
        width, height = (v * self.dbu for v in macro["size"])
        out = []
        for layer, box in macro["pins"][pin]:
            x1, y1, x2, y2 = (v * self.dbu for v in box)
            corners = [transform(px, py, width, height, orient) for px, py in ((x1, y1), (x2, y2))]
            xs = sorted(c[0] for c in corners)
            ys = sorted(c[1] for c in corners)
            out.append((layer, (x + xs[0], y + ys[0], x + xs[1], y + ys[1])))
        return out


def transform(px, py, width, height, orient):
    if orient == "N":
        return px, py
    if orient == "S":
        return width - px, height - py
    if orient == "FN":
        return width - px, py
    if orient == "FS":
        return px, height - py
    if orient == "E":
        return py, width - px
    if orient == "W":
        return height - py, px
    if orient == "FE":
        return py, px
    if orient == "FW":
        return height - py, width - px
    raise FlowError(f"orientation {orient} is not handled")


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(rects_a, rects_b):
    for layer_a, box_a in rects_a:
        for layer_b, box_b in rects_b:
            if layer_a == layer_b and touch(box_a, box_b):
                return True
    return False


# PRUNING
# The wiring is a graph of points on layers: a segment joins two points
# of its layer (split where another element's point lies on it), a via a
# point of its lower and of its upper metal. A stub is what a leaf pruning
# takes away once the cut pins are left out but kept while they count.
# Patches and the short ends that the router leaves for minimum area go
# with the point that they sit on.
def needed_elements(elements, kept_pins, cut_pins, geometry, ndr):
    nodes_of = []
    points_by_layer = defaultdict(set)
    for element in elements:
        if element[0] == "segment":
            _, layer, _, a, b = element
            points_by_layer[layer].update([a, b])
        elif element[0] == "via":
            for layer in geometry.via_metals(element[1]):
                points_by_layer[layer].add((element[2], element[3]))
        else:
            points_by_layer[element[1]].add((element[2], element[3]))
    edges = []
    for index, element in enumerate(elements):
        if element[0] == "segment":
            _, layer, _, a, b = element
            inner = sorted(p for p in points_by_layer[layer]
                           if min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1]))
            for first, second in zip(inner, inner[1:]):
                edges.append((index, (layer, *first), (layer, *second)))
        elif element[0] == "via":
            bottom, top = geometry.via_metals(element[1])
            edges.append((index, (bottom, element[2], element[3]), (top, element[2], element[3])))

    def pin_nodes(pins):
        found = set()
        for pin in pins:
            for layer, box in geometry.pin_rects(*pin):
                for point in points_by_layer[layer]:
                    if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                        found.add((layer, *point))
        return found

    def pruned(pins):
        anchored = pin_nodes(pins)
        alive = set(range(len(edges)))
        changed = True
        while changed:
            changed = False
            degree = defaultdict(int)
            for e in alive:
                degree[edges[e][1]] += 1
                degree[edges[e][2]] += 1
            for e in sorted(alive):
                _, first, second = edges[e]
                if (degree[first] == 1 and first not in anchored) or (degree[second] == 1 and second not in anchored):
                    alive.discard(e)
                    degree[first] -= 1
                    degree[second] -= 1
                    changed = True
        if len(pins) < 2:
            return set()
        return {edges[e][0] for e in alive}

    before = pruned(list(kept_pins) + list(cut_pins))
    after = pruned(list(kept_pins))
    kept_anchor = pin_nodes(kept_pins)

    def element_nodes(index):
        element = elements[index]
        if element[0] == "segment":
            return {(element[1], *element[3]), (element[1], *element[4])} | {n for e in edges if e[0] == index for n in e[1:]}
        if element[0] == "via":
            return {(layer, element[2], element[3]) for layer in geometry.via_metals(element[1])}
        return {(element[1], element[2], element[3])}

    kept = set(after)
    live_nodes = set()
    for index in kept:
        live_nodes |= element_nodes(index)
    decorations = set(range(len(elements))) - before
    changed = True
    while changed:
        changed = False
        for index in sorted(decorations - kept):
            nodes = element_nodes(index)
            if nodes & live_nodes or nodes & kept_anchor:
                kept.add(index)
                live_nodes |= nodes
                changed = True
    return [elements[i] for i in sorted(kept)]


def net_elements(net):
    elements = []
    for statement in net["statements"]:
        elements.extend(elements_of(statement, net["name"]))
    return elements


def canonical(element):
    return repr(element)


def element_statement(element, geometry):
    text = statement_of(element)
    if element[0] == "via":
        text = text.replace("{via_layer}", geometry.via_metals(element[1])[0])
    return text


def routing_text(elements, geometry):
    statements = [element_statement(element, geometry) for element in elements]
    if not statements:
        return ""
    lines = ["      + ROUTED " + statements[0]]
    lines += ["      NEW " + s for s in statements[1:]]
    return "\n".join(lines)


def net_text(net, elements, geometry, connections=None, properties=None):
    connections = net["connections"] if connections is None else connections
    properties = net["properties"] if properties is None else properties
    head = f"    - {net['name']}"
    for instance, pin in connections:
        head += f" ( {instance} {pin} )"
    lines = [head]
    for item in properties:
        lines.append(f"      + {item}")
    routing = routing_text(elements, geometry)
    if routing:
        lines.append(routing)
    return "\n".join(lines) + " ;"


def replace_nets(design, blocks, removed=()):
    start, end = design["nets_span"]
    order = [name for name in design["net_order"] if name not in removed]
    text = "\n".join(blocks.get(name, design["nets"][name]["block"].rstrip("\n")) for name in order)
    head = design["text"][:start]
    head = re.sub(r"^NETS \d+ ;", f"NETS {len(order)} ;", head, flags=re.M)
    return head + text + "\n" + design["text"][end:]


# SPECIAL NETS OF THE SCRATCH DESIGN
# Held nets become special, each wire and via a special shape of its own
# at the width that it has, so that the router keeps away from them and
# moves none.
def special_text(net, geometry):
    statements = []
    for element in net_elements(net):
        kind = element[0]
        if kind == "segment":
            for layer, box in geometry.rects(element, net["ndr"]):
                statements.append(("RECT", layer, tuple(int(v) for v in box)))
        elif kind == "via":
            _, name, x, y = element
            statements.append(f"{geometry.via_metals(name)[0]} 0 ( {x} {y} ) {name}")
        else:
            _, layer, x, y, box = element
            statements.append(("RECT", layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
    head = f"    - {net['name']}"
    for instance, pin in net["connections"]:
        head += f" ( {instance} {pin} )"
    lines = [head]
    for item in net["properties"]:
        if not item.startswith("NONDEFAULTRULE"):
            lines.append(f"      + {item}")
    paths = [s for s in statements if isinstance(s, str)]
    rects = [s for s in statements if not isinstance(s, str)]
    if paths:
        lines.append("      + ROUTED " + paths[0])
        lines += ["      NEW " + s for s in paths[1:]]
    for _, layer, box in rects:
        lines.append(f"      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    return "\n".join(lines) + " ;"


def load(args):
    layers, vias, macros = read_lefs(args.lef)
    return layers, vias, macros


def element_layers(element, geometry):
    if element[0] == "via":
        return geometry.via_layers(element[1])
    return [element[1]]


def add_special_nets(text, blocks):
    match = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    count = int(match.group(1)) + len(blocks)
    end = text.index("END SPECIALNETS")
    return text[:match.start()] + f"SPECIALNETS {count} ;\n" + text[match.end():end] + "\n".join(blocks) + "\n" + text[end:]


def pin_centre(geometry, pin):
    boxes = [box for _, box in geometry.pin_rects(*pin)]
    return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2, (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)


# PREPARE
# The scratch design holds every untouched net as special wiring, and so
# every touched net that only loses pins, with its remaining wires. A net
# that gains pins and whose remaining wires keep to the budget goes on from
# them (grow). One with wire outside the budget keeps its wires as a special
# net of another name with its kept pins, and the router joins its new pins
# to an IO pin laid on the kept wire nearest them (anchor), because a net
# with wire above the router's top layer would be routed anew. A net with
# no wire left is routed whole (new).
def prepare(args):
    layers, vias, macros = load(args)
    start = read_def(args.start)
    edited = read_def(args.edited)
    geometry = Geometry(edited, layers, vias, macros)
    budget = set(args.budget.split())
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    plan = {"budget": sorted(budget), "nets": {}}
    blocks = {}
    special_blocks = []
    anchor_pins = []
    removed_nets = set()
    for name in edited["net_order"]:
        net = edited["nets"][name]
        if name in touched or not net["statements"]:
            continue
        special_blocks.append(special_text(net, geometry))
    for name in touched:
        net = edited["nets"].get(name)
        if net is None:
            raise FlowError(f"touched net {name} is not in the edited design")
        old = start["nets"].get(name)
        old_pins = set(old["connections"]) if old else set()
        pins = set(net["connections"])
        kept = sorted(old_pins & pins)
        new_pins = sorted(pins - old_pins)
        elements = net_elements(net)
        needed = needed_elements(elements, kept, sorted(old_pins - pins), geometry, net["ndr"])
        removed = [e for e in elements if e not in needed]
        outside = [e for e in needed if not set(element_layers(e, geometry)) <= budget]
        if not needed:
            mode = "new"
        elif not new_pins:
            mode = "held"
        elif outside:
            mode = "anchor"
        else:
            mode = "grow"
        entry = {
            "mode": mode,
            "kept_pins": kept,
            "new_pins": new_pins,
            "cut_pins": sorted(old_pins - pins),
            "needed": [repr(e) for e in needed],
            "removed": [repr(e) for e in removed],
        }
        if mode == "anchor":
            targets = [pin_centre(geometry, pin) for pin in new_pins]
            candidates = [e for e in needed if e[0] == "segment" and e[1] in budget and e[1] != "M1"]
            if not candidates:
                raise FlowError(f"{name}: no kept wire within the budget to join")

            def reach(element):
                (_, box), = geometry.rects(element, net["ndr"])
                return min(max(box[0] - t[0], 0, t[0] - box[2]) + max(box[1] - t[1], 0, t[1] - box[3]) for t in targets)
            anchor = min(candidates, key=lambda e: (reach(e), repr(e)))
            (anchor_layer, anchor_box), = geometry.rects(anchor, net["ndr"])
            entry["anchor"] = repr(anchor)
            held = dict(net)
            held["name"] = f"{name}__held"
            held["connections"] = [pin for pin in net["connections"] if pin in kept]
            held["statements"] = [element_statement(e, geometry) for e in needed]
            special_blocks.append(special_text(held, geometry))
            connections = [pin for pin in net["connections"] if pin in new_pins]
            blocks[name] = net_text(net, [], geometry, connections=connections + [("PIN", f"{name}__anchor")])
            box = [int(v) for v in anchor_box]
            anchor_pins.append(f"    - {name}__anchor + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                               f"      + PORT\n        + LAYER {anchor_layer} ( 0 0 ) ( {box[2] - box[0]} {box[3] - box[1]} )\n"
                               f"        + FIXED ( {box[0]} {box[1]} ) N ;")
        elif mode == "grow":
            blocks[name] = net_text(net, needed, geometry)
        elif mode == "held":
            held = dict(net)
            held["statements"] = [element_statement(e, geometry) for e in needed]
            special_blocks.append(special_text(held, geometry))
            removed_nets.add(name)
        else:
            blocks[name] = net_text(net, [], geometry)
        plan["nets"][name] = entry
    held_nets = {name for name in edited["net_order"] if name not in touched and edited["nets"][name]["statements"]}
    text = add_special_nets(replace_nets(edited, blocks, removed=held_nets | removed_nets), special_blocks)
    if anchor_pins:
        match = re.search(r"^PINS (\d+) ;\n", text, re.M)
        end = text.index("END PINS")
        text = (text[:match.start()] + f"PINS {int(match.group(1)) + len(anchor_pins)} ;\n" + text[match.end():end]
                + "\n".join(anchor_pins) + "\n" + text[end:])
    with open(args.scratch, "w") as out:
        out.write(text)
    with open(args.plan, "w") as out:
        json.dump(plan, out, indent=1)
    for name, entry in plan["nets"].items():
        print(f"{name}: {entry['mode']}, pins kept {len(entry['kept_pins'])}, new {len(entry['new_pins'])}, cut {len(entry['cut_pins'])}, "
              f"wires kept {len(entry['needed'])}, removed {len(entry['removed'])}"
              + (f", joins {entry['anchor']}" if "anchor" in entry else ""))


# COVER
# A kept wire may come back from the router cut where a branch now joins
# it. It counts as kept while wires of the net on its layer cover it.
def covered(element, others, geometry, ndr):
    if element in others:
        return True
    if element[0] == "via":
        return False
    (layer, box), = geometry.rects(element, ndr)
    boxes = [b for other in others for l, b in geometry.rects(other, ndr) if l == layer and touch(b, box)]
    horizontal = box[2] - box[0] >= box[3] - box[1]
    low, high = (box[0], box[2]) if horizontal else (box[1], box[3])
    spans = []
    for b in boxes:
        if horizontal and b[1] <= box[1] and b[3] >= box[3]:
            spans.append((max(b[0], low), min(b[2], high)))
        elif not horizontal and b[0] <= box[0] and b[2] >= box[2]:
            spans.append((max(b[1], low), min(b[3], high)))
    reach = low
    for first, last in sorted(spans):
        if first > reach:
            return False
        reach = max(reach, last)
    return reach >= high


# JOINS
# A wire that another wire or via joins part way along is cut there, as
# the router writes its own, so that each join is a shared point.
def split_at_joins(elements, geometry):
    points_by_layer = defaultdict(set)
    for element in elements:
        if element[0] == "segment":
            points_by_layer[element[1]].update([element[3], element[4]])
        elif element[0] == "via":
            for layer in geometry.via_metals(element[1]):
                points_by_layer[layer].add((element[2], element[3]))
    out = []
    for element in elements:
        if element[0] != "segment":
            out.append(element)
            continue
        _, layer, taper, a, b = element
        inner = sorted(p for p in points_by_layer[layer]
                       if min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1]))
        for first, second in zip(inner, inner[1:]):
            out.append(("segment", layer, taper, first, second))
    return out


# OPEN CONNECTIONS
def open_pins(elements, pins, geometry):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        parent[find(a)] = find(b)

    points_by_layer = defaultdict(set)
    for element in elements:
        if element[0] == "segment":
            points_by_layer[element[1]].update([element[3], element[4]])
        elif element[0] == "via":
            for layer in geometry.via_metals(element[1]):
                points_by_layer[layer].add((element[2], element[3]))
    for element in elements:
        if element[0] == "segment":
            _, layer, _, a, b = element
            inner = sorted(p for p in points_by_layer[layer]
                           if min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1]))
            for first, second in zip(inner, inner[1:]):
                join((layer, *first), (layer, *second))
        elif element[0] == "via":
            bottom, top = geometry.via_metals(element[1])
            join((bottom, element[2], element[3]), (top, element[2], element[3]))
    roots = {}
    for pin in pins:
        nodes = [(layer, *point) for layer, box in geometry.pin_rects(*pin)
                 for point in points_by_layer[layer] if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
        for node in nodes[1:]:
            join(nodes[0], node)
        roots[pin] = nodes[0] if nodes else None
    groups = defaultdict(list)
    for pin, node in roots.items():
        groups[find(node) if node else None].append(pin)
    if len(groups) == 1 and None not in groups:
        return []
    joined = [key for key in groups if key is not None]
    if not joined:
        return sorted(roots)
    largest = max(joined, key=lambda key: (len(groups[key]), repr(key)))
    return sorted(pin for key, members in groups.items() if key != largest for pin in members)


# SPLICE
# The routed nets' wires go into the edited design, whose untouched nets
# keep the text of the start layout. Nothing is written when a change
# needs a layer outside the budget, loses a kept wire or leaves a pin open.
def splice(args):
    layers, vias, macros = load(args)
    edited = read_def(args.edited)
    routed = read_def(args.routed)
    geometry = Geometry(edited, layers, vias, macros)
    with open(args.plan) as source:
        plan = json.load(source)
    budget = set(plan["budget"])
    import ast
    faults = []
    blocks = {}
    report = []
    totals = defaultdict(lambda: [0, 0])
    total_length = 0.0
    for name, entry in plan["nets"].items():
        net = edited["nets"][name]
        needed = [ast.literal_eval(e) for e in entry["needed"]]
        removed = [ast.literal_eval(e) for e in entry["removed"]]
        if entry["mode"] == "held":
            route = []
        else:
            scratch = routed["nets"].get(name)
            if scratch is None:
                faults.append(f"{name}: not in the routed scratch design")
                continue
            route = net_elements(scratch)
        if entry["mode"] == "held":
            final = needed
        elif entry["mode"] == "anchor":
            final = list(dict.fromkeys(split_at_joins(needed + [e for e in route if e not in needed], geometry)))
        else:
            final = route
        for element in needed:
            if not covered(element, final, geometry, net["ndr"]):
                faults.append(f"{name}: kept wire {element} is not in the route")
        added = [e for e in final if e not in needed]
        dropped = removed + [e for e in needed if e not in final]
        for element in added:
            for layer in element_layers(element, geometry):
                totals[layer][0] += 1
                if layer not in budget:
                    faults.append(f"{name}: new {element} is on {layer}, outside the budget")
        for element in dropped:
            for layer in element_layers(element, geometry):
                totals[layer][1] += 1
                if layer not in budget:
                    faults.append(f"{name}: removed {element} is on {layer}, outside the budget")
        opens = open_pins(final, net["connections"], geometry) if len(net["connections"]) > 1 else []
        for pin in opens:
            faults.append(f"{name}: pin {pin[0]}/{pin[1]} is left open")
        length = sum(abs(e[3][0] - e[4][0]) + abs(e[3][1] - e[4][1]) for e in added if e[0] == "segment") / geometry.dbu
        report.append(f"net {name} {entry['mode']} added {len(added)} removed {len(dropped)} wire {length:.1f} um")
        total_length += length
        blocks[name] = net_text(net, final, geometry)
    for fault in faults:
        print(f"held_route: {fault}")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
        for layer in sorted(totals, key=lambda l: list(layers).index(l) if l in layers else 99):
            out.write(f"layer {layer} added {totals[layer][0]} removed {totals[layer][1]}\n")
        out.write(f"new_wire_um {total_length:.1f}\n")
        out.write(f"faults {len(faults)}\n")
    if faults:
        raise FlowError(f"{len(faults)} faults, so no design was written")
    with open(args.out, "w") as out:
        out.write(replace_nets(edited, blocks))
    print(open(args.report).read(), end="")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("prepare")
    p.add_argument("--start", required=True)
    p.add_argument("--edited", required=True)
    p.add_argument("--touched", required=True)
    p.add_argument("--budget", required=True)
    p.add_argument("--lef", nargs="+", required=True)
    p.add_argument("--scratch", required=True)
    p.add_argument("--plan", required=True)
    p = sub.add_parser("splice")
    p.add_argument("--edited", required=True)
    p.add_argument("--routed", required=True)
    p.add_argument("--plan", required=True)
    p.add_argument("--lef", nargs="+", required=True)
    p.add_argument("--report", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        else:
            splice(args)
    except FlowError as error:
        print(f"held_route: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
