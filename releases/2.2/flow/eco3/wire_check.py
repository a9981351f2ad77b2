import argparse
import collections
import re
import sys


class ParseError(Exception):
    pass


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TABLE_LAYERS = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 10)] + ["Pad"]


# LEF READING

class Library:
    def __init__(self, scale):
        self.scale = scale  # internal units per micron: twice the DEF units, so half widths stay whole
        self.layer_type = {}
        self.layer_width = {}
        self.vias = {}
        self.macros = {}

    def length(self, text, where):
        value = float(text) * self.scale
        whole = round(value)
        if abs(value - whole) > 1e-6:
            raise ParseError(f"{where}: {text} um is off the DEF grid")
        return whole

    def routing(self, layer):
        return self.layer_type.get(layer) == "ROUTING"


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0, 0)
        self.pins = {}


class Tokens:
    def __init__(self, text, path):
        self.items = [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', text) if not token.startswith("#")]
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise ParseError(f"{self.path}: unexpected end of file")
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.take()
            if token == "END" and self.peek() == name:
                self.take()
                return

    def block_end(self, name):
        if self.peek() == "END" and self.peek(1) == name:
            self.position += 2
            return True
        return False


def read_lef(path, library):
    with open(path) as source:
        tokens = Tokens(source.read(), path)
    while tokens.peek() is not None:
        keyword = tokens.take()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                       "USEMINSPACING", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
            tokens.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(keyword)
        elif keyword == "LAYER":
            read_lef_layer(tokens, library)
        elif keyword == "VIA":
            read_lef_via(tokens, library)
        elif keyword in ("VIARULE", "SITE"):
            tokens.skip_block(tokens.take())
        elif keyword == "MACRO":
            read_lef_macro(tokens, library)
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            return
        else:
            raise ParseError(f"{path}: unknown LEF statement {keyword}")


def read_lef_layer(tokens, library):
    name = tokens.take()
    while not tokens.block_end(name):
        words = tokens.statement()
        if words[0] == "TYPE":
            library.layer_type[name] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2 and name not in library.layer_width:
            library.layer_width[name] = library.length(words[1], f"{tokens.path} layer {name}")


def read_lef_via(tokens, library):
    name = tokens.take()
    if tokens.peek() in ("DEFAULT", "Default", "GENERATED"):
        tokens.take()
    where = f"{tokens.path} via {name}"
    shapes = []
    layer = None
    while not tokens.block_end(name):
        words = tokens.statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None and len(words) == 5:
            shapes.append((layer, tuple(library.length(word, where) for word in words[1:])))
        elif words[0] in ("RESISTANCE", "PROPERTY"):
            continue
        else:
            raise ParseError(f"{where}: cannot read {' '.join(words)}")
    if name in library.vias:
        raise ParseError(f"{where}: defined twice")
    library.vias[name] = shapes


def read_lef_macro(tokens, library):
    name = tokens.take()
    where = f"{tokens.path} macro {name}"
    if name in library.macros:
        raise ParseError(f"{where}: defined twice")
    macro = Macro(name)
    while not tokens.block_end(name):
        keyword = tokens.peek()
        if keyword == "PIN":
            tokens.take()
            read_lef_pin(tokens, library, macro, tokens.take())
        elif keyword == "OBS":
            tokens.take()
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
        else:
            words = tokens.statement()
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro.size = (library.length(words[1], where), library.length(words[3], where))
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro.origin = (library.length(words[1], where), library.length(words[2], where))
            elif words[0] not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                raise ParseError(f"{where}: cannot read {' '.join(words)}")
    if macro.size is None:
        raise ParseError(f"{where}: no SIZE")
    library.macros[name] = macro


def read_lef_pin(tokens, library, macro, pin):
    where = f"{tokens.path} macro {macro.name} pin {pin}"
    shapes = macro.pins.setdefault(pin, [])
    while not tokens.block_end(pin):
        if tokens.peek() == "PORT":
            tokens.take()
            layer = None
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer is not None:
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    if len(values) != 4:
                        raise ParseError(f"{where}: cannot read {' '.join(words)}")
                    shapes.append((layer, tuple(library.length(word, where) for word in values)))
                elif words[0] != "CLASS":
                    raise ParseError(f"{where}: cannot read port statement {' '.join(words)}")
            tokens.take()
        else:
            words = tokens.statement()
            if words[0] not in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "NETEXPR", "TAPERRULE",
                                "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") and not words[0].startswith("ANTENNA"):
                raise ParseError(f"{where}: cannot read {' '.join(words)}")


# DEF SECTIONS

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")


class Design:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.sections = {}
        self.units = None
        self.vias = {}
        self.via_layers = {}
        self.via_text = {}
        self.rules = {}
        self.components = {}
        self.component_text = {}
        self.io_pins = {}
        self.io_pin_text = {}
        self.special_text = {}
        self.special_elements = {}
        self.nets = {}


def split_def(path):
    design = Design(path)
    with open(path) as source:
        lines = source.read().split("\n")
    index = 0
    pending = []
    ended = False
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        if ended:
            raise ParseError(f"{path}: text after END DESIGN: {line[:60]}")
        keyword = line.split()[0]
        if pending or keyword in HEADER_STATEMENTS:
            pending.append(line)
            if line.endswith(";"):
                statement = " ".join(pending)
                pending = []
                design.header.append(" ".join(statement.split()))
                if statement.split()[0] == "UNITS":
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", " ".join(statement.split()))
                    if not match:
                        raise ParseError(f"{path}: cannot read {statement}")
                    design.units = int(match.group(1))
            continue
        if keyword in SECTIONS:
            if keyword in design.sections:
                raise ParseError(f"{path}: section {keyword} appears twice")
            body = []
            while index < len(lines) and lines[index].strip() != f"END {keyword}":
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise ParseError(f"{path}: section {keyword} has no END")
            index += 1
            design.sections[keyword] = "\n".join(body)
            continue
        if line == "END DESIGN":
            ended = True
            continue
        raise ParseError(f"{path}: unknown DEF statement {line[:60]}")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN")
    if design.units is None:
        raise ParseError(f"{path}: no UNITS")
    for keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if keyword not in design.sections:
            raise ParseError(f"{path}: no {keyword} section")
    return design


def statements(design, section):
    for text in design.sections.get(section, "").split(";"):
        words = text.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"{design.path}: {section}: cannot read {' '.join(words)[:80]}")
        yield words


def number(word, where):
    try:
        return int(word)
    except ValueError:
        raise ParseError(f"{where}: expected an integer, found {word}") from None


def read_point(words, index, where):
    if words[index] != "(" or words[index + 3] != ")":
        raise ParseError(f"{where}: cannot read point at {' '.join(words[index:index + 5])}")
    return number(words[index + 1], where), number(words[index + 2], where)


# DEF VIAS AND RULES

def read_def_vias(design, library):
    scale = 2
    for words in statements(design, "VIAS"):
        name = words[1]
        where = f"{design.path} via {name}"
        design.via_text[name] = " ".join(words)
        fields = {}
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"{where}: cannot read {' '.join(words[index:index + 4])}")
            keyword = words[index + 1]
            if keyword == "RECT":
                layer = words[index + 2]
                lower = read_point(words, index + 3, where)
                upper = read_point(words, index + 7, where)
                shapes.append((layer, (scale * lower[0], scale * lower[1], scale * upper[0], scale * upper[1])))
                index += 11
                continue
            if keyword not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                raise ParseError(f"{where}: cannot read + {keyword}")
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            fields[keyword] = words[index + 2:end]
            index = end
        if fields and shapes:
            raise ParseError(f"{where}: both a via rule and RECT shapes")
        if fields:
            shapes = generated_via(fields, where, scale)
        if not shapes:
            raise ParseError(f"{where}: no shapes")
        design.vias[name] = shapes
    for name, shapes in design.vias.items():
        for layer, _ in shapes:
            if layer not in library.layer_type:
                raise ParseError(f"{design.path} via {name}: layer {layer} is not in the LEFs")


def generated_via(fields, where, scale):
    try:
        cut_x, cut_y = (scale * int(word) for word in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (scale * int(word) for word in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (scale * int(word) for word in fields["ENCLOSURE"])
        rows, columns = (int(word) for word in fields["ROWCOL"])
        origin_x, origin_y = (scale * int(word) for word in fields.get("ORIGIN", ["0", "0"]))
        offset = [scale * int(word) for word in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise ParseError(f"{where}: cannot read its via rule fields") from None
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [
        (bottom, (origin_x + offset[0] - width // 2 - bottom_x, origin_y + offset[1] - height // 2 - bottom_y,
                  origin_x + offset[0] + width // 2 + bottom_x, origin_y + offset[1] + height // 2 + bottom_y)),
        (top, (origin_x + offset[2] - width // 2 - top_x, origin_y + offset[3] - height // 2 - top_y,
               origin_x + offset[2] + width // 2 + top_x, origin_y + offset[3] + height // 2 + top_y)),
    ]
    for row in range(rows):
        for column in range(columns):
            left = origin_x - width // 2 + column * (cut_x + space_x)
            lower = origin_y - height // 2 + row * (cut_y + space_y)
            shapes.append((cut, (left, lower, left + cut_x, lower + cut_y)))
    return shapes


def read_rules(design):
    for words in statements(design, "NONDEFAULTRULES"):
        name = words[1]
        widths = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                index += 3
                while index < len(words) and words[index] != "+":
                    if words[index] == "WIDTH":
                        widths[layer] = 2 * number(words[index + 1], f"{design.path} rule {name}")
                    elif words[index] == "WIREEXT":
                        raise ParseError(f"{design.path} rule {name}: WIREEXT is not handled")
                    index += 2
            elif words[index] == "+":
                index += 1
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise ParseError(f"{design.path} rule {name}: cannot read {words[index]}")
        design.rules[name] = widths


def via_shapes(design, library, name):
    if name in design.vias:
        return design.vias[name]
    if name in library.vias:
        return library.vias[name]
    raise ParseError(f"{design.path}: via {name} is in neither the LEFs nor the DEF")


def via_layers(design, library, name):
    layers = design.via_layers.get(name)
    if layers is None:
        layers = sorted({layer for layer, _ in via_shapes(design, library, name)})
        design.via_layers[name] = layers
    return layers


# DEF COMPONENTS AND PINS

def read_components(design, library):
    for words in statements(design, "COMPONENTS"):
        name, macro = words[1], words[2]
        where = f"{design.path} component {name}"
        design.component_text[name] = " ".join(words)
        if macro not in library.macros:
            raise ParseError(f"{where}: macro {macro} is not in the LEFs")
        placement = None
        index = 3
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"{where}: cannot read {words[index]}")
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                point = read_point(words, index + 2, where)
                orientation = words[index + 6]
                if orientation not in ORIENTATIONS:
                    raise ParseError(f"{where}: orientation {orientation} is not handled")
                placement = (point, orientation)
                index += 7
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in ("SOURCE", "REGION", "WEIGHT", "EEQMASTER", "MASKSHIFT"):
                index += 3
            else:
                raise ParseError(f"{where}: cannot read + {keyword}")
        design.components[name] = (macro, placement)


def read_io_pins(design, library):
    scale = 2
    for words in statements(design, "PINS"):
        name = words[1]
        where = f"{design.path} pin {name}"
        design.io_pin_text[name] = " ".join(words)
        net = None
        ports = []
        port = None
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"{where}: cannot read {words[index]}")
            keyword = words[index + 1]
            if keyword == "PORT" or port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "placement": None}
                ports.append(port)
                if keyword == "PORT":
                    index += 2
                    continue
            if keyword == "NET":
                net = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                index += 3
            elif keyword == "LAYER":
                layer = words[index + 2]
                index += 3
                if words[index] in ("SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if words[index] == "MASK":
                    raise ParseError(f"{where}: MASK is not handled")
                lower = read_point(words, index, where)
                upper = read_point(words, index + 4, where)
                port["shapes"].append((layer, (scale * lower[0], scale * lower[1], scale * upper[0], scale * upper[1])))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point = read_point(words, index + 2, where)
                orientation = words[index + 6]
                if orientation not in ORIENTATIONS:
                    raise ParseError(f"{where}: orientation {orientation} is not handled")
                port["placement"] = (point, orientation)
                index += 7
            else:
                raise ParseError(f"{where}: cannot read + {keyword}")
        design.io_pins[name] = (net, ports)


def cell_transform(x, y, width, height, orientation):
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "FW":
        return y, x
    return height - y, width - x


def pin_transform(x, y, orientation):
    return cell_transform(x, y, 0, 0, orientation)


def placed_rect(rect, transform):
    x1, y1 = transform(rect[0], rect[1])
    x2, y2 = transform(rect[2], rect[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def pin_shapes(design, library, connection):
    component, pin = connection
    if component == "PIN":
        if pin not in design.io_pins:
            raise ParseError(f"{design.path}: IO pin {pin} is not in PINS")
        shapes = []
        for port in design.io_pins[pin][1]:
            if port["placement"] is None:
                raise ParseError(f"{design.path}: IO pin {pin} is not placed")
            (px, py), orientation = port["placement"]
            for layer, rect in port["shapes"]:
                x1, y1, x2, y2 = placed_rect(rect, lambda x, y: pin_transform(x, y, orientation))
                shapes.append((layer, (x1 + 2 * px, y1 + 2 * py, x2 + 2 * px, y2 + 2 * py)))
        return shapes
    if component not in design.components:
        raise ParseError(f"{design.path}: component {component} is not in COMPONENTS")
    macro_name, placement = design.components[component]
    macro = library.macros[macro_name]
    if placement is None:
        raise ParseError(f"{design.path}: component {component} is not placed")
    shapes = macro.pins.get(pin)
    if shapes is None:
        shapes = macro.pins.get(pin.replace("\\", ""))
    if shapes is None:
        raise ParseError(f"{design.path}: macro {macro_name} has no pin {pin}")
    (px, py), orientation = placement
    width, height = macro.size
    origin_x, origin_y = macro.origin
    placed = []
    for layer, rect in shapes:
        shifted = (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y)
        x1, y1, x2, y2 = placed_rect(shifted, lambda x, y: cell_transform(x, y, width, height, orientation))
        placed.append((layer, (x1 + 2 * px, y1 + 2 * py, x2 + 2 * px, y2 + 2 * py)))
    return placed


# DEF NETS

class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.attributes = []
        self.rule = None
        self.elements = []


def read_nets(design, library):
    for words in statements(design, "NETS"):
        net = Net(words[1])
        where = f"{design.path} net {net.name}"
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3] == ")":
                net.connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                net.connections.append((words[index + 1], words[index + 2]))
                index += 6
            else:
                raise ParseError(f"{where}: cannot read connection {' '.join(words[index:index + 5])}")
        for component, _ in net.connections:
            if component == "*":
                raise ParseError(f"{where}: a global connection (*) is not handled")
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"{where}: cannot read {' '.join(words[index:index + 4])}")
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                read_wiring(design, library, net, words, index + 2, end, where)
                index = end
            elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "XTALK",
                             "FREQUENCY", "ORIGINAL"):
                net.attributes.append(f"{keyword} {words[index + 2]}")
                if keyword == "NONDEFAULTRULE":
                    if words[index + 2] not in design.rules:
                        raise ParseError(f"{where}: rule {words[index + 2]} is not in NONDEFAULTRULES")
                    net.rule = words[index + 2]
                index += 3
            else:
                raise ParseError(f"{where}: cannot read + {keyword}")
        if net.name in design.nets:
            raise ParseError(f"{where}: defined twice")
        design.nets[net.name] = net


def read_wiring(design, library, net, words, index, end, where):
    while index < end:
        if words[index] == "NEW":
            index += 1
        layer = words[index]
        if not library.routing(layer):
            raise ParseError(f"{where}: {layer} is not a routing layer")
        index += 1
        taper = False
        if words[index] == "TAPER":
            taper = True
            index += 1
        if words[index] in ("TAPERRULE", "STYLE"):
            raise ParseError(f"{where}: {words[index]} is not handled")
        previous = None
        shapes = 0
        while index < end and words[index] != "NEW":
            word = words[index]
            if word == "(":
                if words[index + 3] != ")":
                    raise ParseError(f"{where}: a point with an extension value is not handled")
                x_text, y_text = words[index + 1], words[index + 2]
                if previous is None and "*" in (x_text, y_text):
                    raise ParseError(f"{where}: * in the first point of a route")
                x = previous[0] if x_text == "*" else number(x_text, where)
                y = previous[1] if y_text == "*" else number(y_text, where)
                if previous is not None:
                    if x != previous[0] and y != previous[1]:
                        raise ParseError(f"{where}: diagonal segment on {layer}")
                    lower, upper = sorted((previous, (x, y)))
                    net.elements.append(("wire", layer, taper) + lower + upper)
                    shapes += 1
                previous = (x, y)
                index += 4
            elif word == "RECT":
                if previous is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise ParseError(f"{where}: cannot read RECT on {layer}")
                delta = tuple(number(text, where) for text in words[index + 2:index + 6])
                net.elements.append(("patch", layer, taper) + previous + delta)
                shapes += 1
                index += 7
            elif word in ("MASK", "VIRTUAL") or word in ORIENTATIONS:
                raise ParseError(f"{where}: {word} in a route is not handled")
            else:
                if previous is None:
                    raise ParseError(f"{where}: via {word} before any point")
                metals = [name for name in via_layers(design, library, word) if library.routing(name)]
                if layer not in metals or len(metals) != 2:
                    raise ParseError(f"{where}: via {word} does not land on {layer}")
                net.elements.append(("via", layer, taper, word) + previous)
                layer = metals[1] if metals[0] == layer else metals[0]
                shapes += 1
                index += 1
        if shapes == 0:
            raise ParseError(f"{where}: a route with a single point and no via or patch")


def describe(element):
    kind = element[0]
    taper = " taper" if element[2] else ""
    if kind == "wire":
        return f"wire {element[1]}{taper} ({element[3]} {element[4]}) ({element[5]} {element[6]})"
    if kind == "via":
        return f"via {element[3]} at ({element[4]} {element[5]}) from {element[1]}{taper}"
    return f"patch {element[1]}{taper} at ({element[3]} {element[4]}) rect ({' '.join(map(str, element[5:]))})"


def element_layers(design, library, element):
    if element[0] == "via":
        return via_layers(design, library, element[3])
    if element[0] == "special via":
        return via_layers(design, library, element[4])
    return [element[1]]


def element_shapes(design, library, net, element):
    kind, layer = element[0], element[1]
    if kind == "wire":
        width = library.layer_width.get(layer)
        if net.rule and not element[2]:
            width = design.rules[net.rule].get(layer, width)
        if width is None:
            raise ParseError(f"{design.path}: layer {layer} has no WIDTH")
        half = width // 2
        x1, y1, x2, y2 = (2 * value for value in element[3:7])
        return [(layer, (x1 - half, y1 - half, x2 + half, y2 + half))]
    if kind == "patch":
        x, y, dx1, dy1, dx2, dy2 = element[3:9]
        return [(layer, (2 * (x + dx1), 2 * (y + dy1), 2 * (x + dx2), 2 * (y + dy2)))]
    x, y = 2 * element[4], 2 * element[5]
    return [(name, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
            for name, rect in via_shapes(design, library, element[3]) if library.routing(name)]


# DEF SPECIAL NETS

def read_special_nets(design, library):
    for words in statements(design, "SPECIALNETS"):
        name = words[1]
        where = f"{design.path} special net {name}"
        design.special_text[name] = words
        elements = design.special_elements.setdefault(name, collections.Counter())
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            index = close + 1
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"{where}: cannot read {' '.join(words[index:index + 4])}")
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if keyword == "SHIELD" else 2
                index = read_special_wiring(design, library, words, index, elements, where)
            elif keyword == "RECT":
                lower = read_point(words, index + 3, where)
                upper = read_point(words, index + 7, where)
                elements[("special rect", words[index + 2]) + lower + upper] += 1
                index += 11
            elif keyword in ("USE", "VOLTAGE", "SOURCE", "PATTERN", "ESTCAP", "WEIGHT", "ORIGINAL", "FIXEDBUMP"):
                index += 3
            else:
                raise ParseError(f"{where}: cannot read + {keyword}")


def read_special_wiring(design, library, words, index, elements, where):
    while True:
        layer = words[index]
        width = number(words[index + 1], where)
        index += 2
        shape = ""
        while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] != "SHAPE":
                raise ParseError(f"{where}: + {words[index + 1]} in a special route is not handled")
            shape = words[index + 2]
            index += 3
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] == "(":
                if words[index + 3] != ")":
                    raise ParseError(f"{where}: a point with an extension value is not handled")
                x = previous[0] if words[index + 1] == "*" else number(words[index + 1], where)
                y = previous[1] if words[index + 2] == "*" else number(words[index + 2], where)
                if previous is not None:
                    lower, upper = sorted((previous, (x, y)))
                    elements[("special wire", layer, width, shape) + lower + upper] += 1
                previous = (x, y)
                index += 4
            else:
                if previous is None or words[index] in ("DO", "MASK", "RECT"):
                    raise ParseError(f"{where}: cannot read {words[index]} in a special route")
                via_shapes(design, library, words[index])
                elements[("special via", layer, width, shape, words[index]) + previous] += 1
                index += 1
        if index >= len(words) or words[index] == "+":
            return index
        index += 1


# CONNECTIVITY

def touching_pairs(shapes):
    by_layer = collections.defaultdict(list)
    for layer, rect, node in shapes:
        by_layer[layer].append((rect[0], rect[2], rect[1], rect[3], node))
    pairs = set()
    for items in by_layer.values():
        items.sort()
        active = []
        for x1, x2, y1, y2, node in items:
            active = [item for item in active if item[1] >= x1]
            for other in active:
                if other[4] != node and other[2] <= y2 and y1 <= other[3]:
                    pairs.add((min(node, other[4]), max(node, other[4])))
            active.append((x1, x2, y1, y2, node))
    return pairs


def net_graph(design, library, net, pins):
    shapes = []
    for node, element in enumerate(net.elements):
        for layer, rect in element_shapes(design, library, net, element):
            shapes.append((layer, rect, node))
    base = len(net.elements)
    for offset, connection in enumerate(pins):
        for layer, rect in pin_shapes(design, library, connection):
            shapes.append((layer, rect, base + offset))
    neighbours = collections.defaultdict(set)
    for first, second in touching_pairs(shapes):
        neighbours[first].add(second)
        neighbours[second].add(first)
    return neighbours


def union_covers(rect, others):
    xs = sorted({rect[0], rect[2]} | {value for other in others for value in (other[0], other[2]) if rect[0] < value < rect[2]})
    ys = sorted({rect[1], rect[3]} | {value for other in others for value in (other[1], other[3]) if rect[1] < value < rect[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(o[0] <= x1 and x2 <= o[2] and o[1] <= y1 and y2 <= o[3] for o in others):
                return False
    return True


# A start element stays where the final net still has it, or, for a wire
# or patch, where the final net's metal on its layer covers it: the router
# cuts a kept wire where a branch joins it.
def kept_in_final(start, final, library, before, after, element):
    if after is None:
        return False
    if element in after.elements:
        return True
    if element[0] == "via":
        return False
    (layer, rect), = element_shapes(start, library, before, element)
    others = [shape for other in after.elements for name, shape in element_shapes(final, library, after, other)
              if name == layer and shape[0] < rect[2] and rect[0] < shape[2] and shape[1] < rect[3] and rect[1] < shape[3]]
    return union_covers(rect, others)


# A removal is sound when the start wiring without the removed elements
# still joins every kept pin, and each group of removed elements that
# touch one another reaches a pin that left the net.
def removal_faults(design, library, net, kept, cut, removed_indices):
    faults = []
    pins = sorted(kept) + sorted(cut)
    neighbours = net_graph(design, library, net, pins)
    count = len(net.elements)
    removed = set(removed_indices)
    parent = list(range(count + len(pins)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for node, others in neighbours.items():
        if node in removed or node >= count + len(kept):
            continue
        for other in others:
            if other in removed or other >= count + len(kept):
                continue
            parent[root(node)] = root(other)
    roots = {root(count + offset) for offset in range(len(kept))}
    if len(kept) > 1 and len(roots) > 1:
        faults.append(f"the kept pins are no longer joined by the start wiring that stays ({len(roots)} groups)")
    cut_nodes = set(range(count + len(kept), count + len(pins)))
    seen = set()
    for node in sorted(removed):
        if node in seen:
            continue
        group = {node}
        stack = [node]
        reaches_cut = False
        while stack:
            current = stack.pop()
            for other in neighbours[current]:
                if other in cut_nodes:
                    reaches_cut = True
                elif other in removed and other not in group:
                    group.add(other)
                    stack.append(other)
        seen |= group
        if not reaches_cut:
            faults.append("removed " + ", ".join(describe(net.elements[i]) for i in sorted(group)) + " leads to no pin that left the net")
    return faults


def pin_groups(design, library, net):
    pins = sorted(set(net.connections))
    neighbours = net_graph(design, library, net, pins)
    parent = list(range(len(net.elements) + len(pins)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for node, others in neighbours.items():
        for other in others:
            parent[root(node)] = root(other)
    groups = collections.defaultdict(list)
    for offset, pin in enumerate(pins):
        groups[root(len(net.elements) + offset)].append(pin)
    return sorted(groups.values(), key=lambda group: (-len(group), group))


# CHECKS

def pin_name(connection):
    return f"{connection[0]}/{connection[1]}" if connection[0] != "PIN" else f"PIN {connection[1]}"


def compare_texts(label, start, final, report):
    failures = 0
    for name in sorted(set(start) | set(final)):
        if start.get(name) != final.get(name):
            state = "missing in final" if name not in final else "new in final" if name not in start else "changed"
            report.append(f"FAIL frozen {label} {name}: {state}")
            failures += 1
    return failures


def run(arguments):
    report = []
    start = split_def(arguments.start)
    final = split_def(arguments.final)
    if start.units != final.units:
        raise ParseError(f"UNITS differ: {start.units} in start, {final.units} in final")
    library = Library(2 * start.units)
    for path in arguments.lef:
        read_lef(path, library)
    for design in (start, final):
        read_def_vias(design, library)
        read_rules(design)
        read_components(design, library)
        read_io_pins(design, library)
        read_special_nets(design, library)
        read_nets(design, library)
    with open(arguments.touched) as source:
        touched = {line.strip() for line in source if line.strip()}
    budget = set(arguments.budget.replace(",", " ").split())
    for layer in budget:
        if layer not in library.layer_type:
            raise ParseError(f"budget layer {layer} is not in the LEFs")
    results = {}

    report.append("FROZEN SECTIONS")
    failures = 0
    failures += compare_texts("header", {line: True for line in start.header}, {line: True for line in final.header}, report)
    failures += compare_texts("section", {"REGIONS": start.sections.get("REGIONS", "").split(),
                                          "NONDEFAULTRULES": start.sections.get("NONDEFAULTRULES", "").split()},
                              {"REGIONS": final.sections.get("REGIONS", "").split(),
                               "NONDEFAULTRULES": final.sections.get("NONDEFAULTRULES", "").split()}, report)
    shared = set(start.via_text) & set(final.via_text)
    failures += compare_texts("via", {name: start.via_text[name] for name in shared},
                              {name: final.via_text[name] for name in shared}, report)
    failures += compare_texts("component", start.component_text, final.component_text, report)
    failures += compare_texts("pin", start.io_pin_text, final.io_pin_text, report)
    failures += compare_texts("special net", start.special_text, final.special_text, report)
    report.append(f"components {len(start.component_text)}, IO pins {len(start.io_pin_text)}, special nets {len(start.special_text)}, failures {failures}")
    results["frozen"] = failures

    report.append("")
    report.append("CHECK 1 HELD NETS")
    failures = 0
    held = sorted((set(start.nets) | set(final.nets)) - touched)
    for name in held:
        before, after = start.nets.get(name), final.nets.get(name)
        if before is None or after is None:
            report.append(f"FAIL held net {name}: {'missing in final' if after is None else 'new in final'}")
            failures += 1
            continue
        if sorted(before.connections) != sorted(after.connections):
            lost = sorted(set(before.connections) - set(after.connections))
            gained = sorted(set(after.connections) - set(before.connections))
            report.append(f"FAIL held net {name}: connections differ, lost {' '.join(map(pin_name, lost)) or 'none'},"
                          f" gained {' '.join(map(pin_name, gained)) or 'none'}")
            failures += 1
        if before.attributes != after.attributes:
            report.append(f"FAIL held net {name}: attributes differ ({' '.join(before.attributes)} / {' '.join(after.attributes)})")
            failures += 1
        removed = collections.Counter(before.elements) - collections.Counter(after.elements)
        added = collections.Counter(after.elements) - collections.Counter(before.elements)
        for element in sorted(removed.elements()):
            report.append(f"FAIL held net {name}: {describe(element)} on {' '.join(element_layers(start, library, element))} removed")
            failures += 1
        for element in sorted(added.elements()):
            report.append(f"FAIL held net {name}: {describe(element)} on {' '.join(element_layers(final, library, element))} added")
            failures += 1
    report.append(f"held nets {len(held)}, failures {failures}")
    results["held"] = failures

    report.append("")
    report.append("CHECK 2 NEEDED WIRES")
    failures = 0
    for name in sorted(touched):
        before, after = start.nets.get(name), final.nets.get(name)
        if before is None:
            report.append(f"net {name}: not in start, nothing needed")
            continue
        final_pins = set(after.connections) if after else set()
        kept = sorted(set(before.connections) & final_pins)
        cut = sorted(set(before.connections) - final_pins)
        removed = [index for index, element in enumerate(before.elements)
                   if not kept_in_final(start, final, library, before, after, element)]
        faults = removal_faults(start, library, before, kept, cut, removed)
        report.append(f"net {name}: pins {len(set(before.connections))}, kept {len(kept)}, cut {len(cut)},"
                      f" elements {len(before.elements)}, removed {len(removed)}")
        for fault in faults:
            report.append(f"FAIL needed net {name}: {fault}")
            failures += 1
    report.append(f"touched nets {len(touched)}, failures {failures}")
    results["needed"] = failures

    report.append("")
    report.append("CHECK 3 BUDGET")
    failures = 0
    table = collections.defaultdict(lambda: [0, 0])
    for name in sorted(set(start.nets) | set(final.nets)):
        before = collections.Counter(start.nets[name].elements) if name in start.nets else collections.Counter()
        after = collections.Counter(final.nets[name].elements) if name in final.nets else collections.Counter()
        for change, design, elements in (("added", final, after - before), ("removed", start, before - after)):
            for element, count in sorted(elements.items()):
                layers = element_layers(design, library, element)
                for layer in layers:
                    table[layer][0 if change == "added" else 1] += count
                outside = [layer for layer in layers if layer not in budget]
                if outside:
                    report.append(f"FAIL budget net {name}: {describe(element)} {change} x{count} on {' '.join(outside)}")
                    failures += count
    for name in sorted(set(start.special_elements) | set(final.special_elements)):
        before = start.special_elements.get(name, collections.Counter())
        after = final.special_elements.get(name, collections.Counter())
        for change, design, elements in (("added", final, after - before), ("removed", start, before - after)):
            for element, count in sorted(elements.items()):
                for layer in element_layers(design, library, element):
                    table[layer][0 if change == "added" else 1] += count
    report.append(f"budget {' '.join(sorted(budget))}, failures {failures}")
    results["budget"] = failures

    report.append("")
    report.append("CHECK 4 OPEN CONNECTIONS")
    failures = 0
    for name in sorted(touched):
        after = final.nets.get(name)
        if after is None:
            report.append(f"net {name}: not in final")
            continue
        groups = pin_groups(final, library, after)
        report.append(f"net {name}: pins {sum(map(len, groups))}, connected groups {len(groups)}")
        for group in groups[1:]:
            report.append(f"FAIL open net {name}: {' '.join(map(pin_name, group))} not connected to {pin_name(groups[0][0])}")
            failures += 1
    report.append(f"failures {failures}")
    results["open"] = failures

    report.append("")
    report.append("CHECK 6 FOREIGN PINS AND DEAD ENDS")
    failures = 0
    for name in sorted(touched):
        after = final.nets.get(name)
        if after is None:
            continue
        before = start.nets.get(name)
        own = set(after.connections)
        shapes = [(layer, rect) for element in after.elements for layer, rect in element_shapes(final, library, after, element)]
        if not shapes:
            continue
        box = (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes), max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))
        touching = set()
        for component, (macro_name, placement) in final.components.items():
            if placement is None:
                continue
            (px, py), orientation = placement
            width, height = library.macros[macro_name].size
            extent = (width, height) if orientation in ("N", "S", "FN", "FS") else (height, width)
            cell = (2 * px, 2 * py, 2 * px + extent[0], 2 * py + extent[1])
            if cell[0] > box[2] or box[0] > cell[2] or cell[1] > box[3] or box[1] > cell[3]:
                continue
            for pin in library.macros[macro_name].pins:
                if (component, pin) in own:
                    continue
                for layer, rect in pin_shapes(final, library, (component, pin)):
                    if any(layer == l and r[0] <= rect[2] and rect[0] <= r[2] and r[1] <= rect[3] and rect[1] <= r[3] for l, r in shapes):
                        touching.add((component, pin))
                        break
        for connection in sorted(touching):
            report.append(f"FAIL foreign net {name}: its wiring touches {pin_name(connection)}, which is not on the net")
            failures += 1
        # An added wire must touch the net's other metal or one of its pins
        # at both ends, and an added via on both of its metals.
        old_elements = set(before.elements) if before else set()
        pin_rects = [(layer, rect) for connection in own for layer, rect in pin_shapes(final, library, connection)]
        for index, element in enumerate(after.elements):
            if element[0] == "patch" or element in old_elements:
                continue
            others = [(layer, rect) for other_index, other in enumerate(after.elements) if other_index != index
                      for layer, rect in element_shapes(final, library, after, other)] + pin_rects
            ends = []
            if element[0] == "wire":
                (layer, rect), = element_shapes(final, library, after, element)
                half = min(rect[2] - rect[0], rect[3] - rect[1]) // 2
                for x, y in ((2 * element[3], 2 * element[4]), (2 * element[5], 2 * element[6])):
                    ends.append((layer, (x - half, y - half, x + half, y + half)))
            else:
                ends = element_shapes(final, library, after, element)
            for layer, rect in ends:
                if not any(layer == l and r[0] <= rect[2] and rect[0] <= r[2] and r[1] <= rect[3] and rect[1] <= r[3] for l, r in others):
                    report.append(f"FAIL dead-end net {name}: added {describe(element)} touches nothing on {layer} at one end")
                    failures += 1
                    break
    report.append(f"failures {failures}")
    results["foreign"] = failures

    report.append("")
    report.append("CHECK 5 MASK TABLE")
    report.append(f"touched nets {len(touched)} (in start {len(touched & set(start.nets))}, in final {len(touched & set(final.nets))})")
    report.append(f"{'layer':<6} {'added':>7} {'removed':>7} changed")
    for layer in TABLE_LAYERS + sorted(set(table) - set(TABLE_LAYERS)):
        added, removed = table[layer]
        report.append(f"{layer:<6} {added:>7} {removed:>7} {'yes' if added or removed else 'no'}")
    total_added = sum(counts[0] for counts in table.values())
    total_removed = sum(counts[1] for counts in table.values())
    return report, results, total_added, total_removed, len(touched)


def write_report(path, lines):
    try:
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError:
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--budget", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header = [f"start {arguments.start}", f"final {arguments.final}", f"touched {arguments.touched}",
              f"budget {arguments.budget}", ""]
    try:
        report, results, added, removed, touched = run(arguments)
    except (ParseError, OSError) as error:
        message = str(error)
    except Exception as error:
        message = f"cannot read the inputs ({type(error).__name__}: {error})"
    else:
        message = None
    if message is not None:
        write_report(arguments.out, header + [f"ERROR {message}", "RESULT ERROR"])
        print(f"wire_check: ERROR {message}")
        return 2

    failed = sum(results.values())
    verdict = "FAIL" if failed else "PASS"
    counts = ", ".join(f"{name} {count}" for name, count in results.items())
    summary = f"wire_check: {verdict} ({counts} failures); {touched} touched nets; {added} shapes added, {removed} removed"
    if not write_report(arguments.out, header + report + ["", f"RESULT {verdict}", summary]):
        print(f"wire_check: ERROR cannot write {arguments.out}")
        return 2
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
