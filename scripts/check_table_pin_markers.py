#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from fractions import Fraction

TABLE_RULE = "M4.W.3"
TABLE_RULE_LAYER = "M4"

# DEF orientations as (x, y) maps before the placement offset
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class InputError(Exception):
    pass


def parse_number(text, where):
    try:
        return Fraction(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF PINS
def read_macro_pins(path, macro):
    pins = []
    size = None
    inside_macro = False
    pin = None
    layer = None
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        where = f"{path} line {line_number}"
        if fields[0] == "MACRO":
            inside_macro = fields[1] == macro
            continue
        if not inside_macro:
            continue
        if fields[0] == "SIZE":
            size = (parse_number(fields[1], where), parse_number(fields[3], where))
        elif fields[0] == "PIN":
            pin = fields[1]
        elif fields[0] == "OBS":
            pin = None
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
            break
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and pin is not None:
            if len(fields) != 5:
                raise InputError(f"{where}: a RECT that is not four coordinates")
            x1, y1, x2, y2 = (parse_number(value, where) for value in fields[1:5])
            pins.append((pin, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if size is None or not pins:
        raise InputError(f"{path} holds no macro {macro} with a size and pins")
    return size, pins


# DEF PLACEMENTS
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path, master):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"{path} has no units, die area or components section")
    scale = int(units.group(1))
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    xs = [Fraction(int(x), scale) for x, _ in corners]
    ys = [Fraction(int(y), scale) for _, y in corners]
    placements = []
    for line in section.group(1).splitlines():
        if not line.strip().startswith("-"):
            continue
        fields = line.split()
        if len(fields) < 3 or fields[2] != master:
            continue
        match = COMPONENT.match(line)
        if not match or match.group(5) not in ORIENTATIONS:
            raise InputError(f"{path}: instance of {master} without a placement that can be read: {line.strip()}")
        name = match.group(1).replace("\\", "")
        placements.append((name, Fraction(int(match.group(3)), scale), Fraction(int(match.group(4)), scale),
                           match.group(5)))
    if not placements:
        raise InputError(f"{path} places no instance of {master}")
    return (max(xs) - min(xs), max(ys) - min(ys)), placements


def place(box, size, x, y, orientation):
    turn = ORIENTATIONS[orientation]
    outline = [turn(px, py) for px in (0, size[0]) for py in (0, size[1])]
    shift_x = x - min(point[0] for point in outline)
    shift_y = y - min(point[1] for point in outline)
    corners = [turn(px, py) for px in (box[0], box[2]) for py in (box[1], box[3])]
    return (min(point[0] for point in corners) + shift_x, min(point[1] for point in corners) + shift_y,
            max(point[0] for point in corners) + shift_x, max(point[1] for point in corners) + shift_y)


# SIGN-OFF RUN
MARKER = re.compile(r"^(\S+)" + r"\s+(-?\d+(?:\.\d+)?)" * 4 + r"\s*$")


def read_markers(path):
    markers = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        match = MARKER.match(line)
        if not match:
            raise InputError(f"{path} line {line_number} is not a rule and a box: '{line}'")
        markers.append(match.groups())
    return markers


def read_report(path):
    try:
        report = json.loads(read_text(path))
        drc = report["checks"]["drc"]
        figures = {name: drc["figures"][name]["value"] for name in ("drc_violations", "drc_stock_markers")}
        items = drc["items"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path} has no drc check with its items, figures and inputs ({error})")
    failed_rules = sorted(item["name"][len("rule/"):] for item in items
                          if item["name"].startswith("rule/") and item["status"] != "pass")
    failed_steps = sorted(item["name"] for item in items
                          if not item["name"].startswith("rule/") and item["status"] != "pass")
    return figures, failed_rules, failed_steps, inputs


def file_hash(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the drc folder of the top's sign-off run, beside its report.json")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--table-lef", required=True)
    parser.add_argument("--lane", default="edc_lane")
    parser.add_argument("--table", default="fakeram7_64x21")
    parser.add_argument("--run-input", action="append", default=[],
                        help="a file that must be the one of that name which the run read")
    arguments = parser.parse_args()

    results = []
    status = 0

    def verdict(rule, passed, text):
        nonlocal status
        results.append(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
        status |= not passed

    # INPUTS
    try:
        figures, failed_rules, failed_steps, inputs = read_report(os.path.join(arguments.drc, "..", "report.json"))
        markers = read_markers(os.path.join(arguments.drc, "violations.txt"))
        table_size, table_pins = read_macro_pins(arguments.table_lef, arguments.table)
        lane_size, tables = read_def(arguments.lane_def, arguments.table)
        _, lanes = read_def(arguments.top_def, arguments.lane)
    except InputError as error:
        print(f"FAIL inputs: {error}")
        return 1
    verdict("inputs", True, f"{len(markers)} markers, {len(lanes)} lanes of {len(tables)} tables, "
            f"{len(table_pins)} pin shapes a table")

    # SAME LAYOUT AS THE RUN
    for path in [arguments.top_def] + arguments.run_input:
        try:
            digest = file_hash(path)
        except OSError as error:
            verdict("layout", False, f"cannot read {path}: {error.strerror}")
            continue
        same = any(value == digest for name, value in inputs.items()
                   if os.path.basename(name) == os.path.basename(path))
        verdict("layout", same, f"{path} (sha256 {digest[:16]}) is {'the' if same else 'not the'} file that the run read")

    # JUDGED RULES
    verdict("deck", not failed_steps,
            f"the run's own steps {'failed: ' + ', '.join(failed_steps) if failed_steps else 'passed (GDS against database, deck)'}")
    others = [rule for rule in failed_rules if rule != TABLE_RULE]
    places = [f"{rule} at ({float(x1):.3f}, {float(y1):.3f}; {float(x2):.3f}, {float(y2):.3f})"
              for rule, x1, y1, x2, y2 in markers if rule in others]
    verdict("rules", not others,
            f"the run fails {', '.join(failed_rules) or 'no rule'}"
            + (f", so {', '.join(others)} besides {TABLE_RULE}: " + (", ".join(places[:10]) or "no marker in the file")
               + (" and more" if len(places) > 10 else "") if others else ""))

    table_markers = []
    for rule, *corners in markers:
        if rule == TABLE_RULE:
            x1, y1, x2, y2 = (Fraction(value) for value in corners)
            table_markers.append((rule, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    stock_count = len(markers) - len(table_markers)
    verdict("count", len(table_markers) == figures["drc_violations"] and stock_count == figures["drc_stock_markers"],
            f"{len(table_markers)} {TABLE_RULE} markers against {figures['drc_violations']} judged, "
            f"{stock_count} others against {figures['drc_stock_markers']} in stock rules")

    # PIN BOXES IN THE TOP
    placed_tables = []
    for lane, lane_x, lane_y, lane_orientation in lanes:
        for table, table_x, table_y, table_orientation in tables:
            def to_top(box):
                inside_lane = place(box, table_size, table_x, table_y, table_orientation)
                return place(inside_lane, lane_size, lane_x, lane_y, lane_orientation)
            outline = to_top((0, 0, table_size[0], table_size[1]))
            pins = [(to_top(box), pin, layer) for pin, layer, *box in table_pins if layer == TABLE_RULE_LAYER]
            placed_tables.append((outline, lane, table, pins))

    # MARKERS AGAINST THE BOXES
    def inside(marker, box):
        return box[0] <= marker[0] and box[1] <= marker[1] and marker[2] <= box[2] and marker[3] <= box[3]

    outside = []
    counts = {}
    for rule, *marker in table_markers:
        home = next(((lane, table, pin, layer) for outline, lane, table, pins in placed_tables if inside(marker, outline)
                     for box, pin, layer in pins if inside(marker, box)), None)
        if home is None:
            outside.append(marker)
            continue
        lane, table, pin, layer = home
        key = (lane, table, re.sub(r"\[\d+\]$", "", pin), layer)
        counts[key] = counts.get(key, 0) + 1
    shown = ", ".join(f"({float(x1):.3f}, {float(y1):.3f}; {float(x2):.3f}, {float(y2):.3f})"
                      for x1, y1, x2, y2 in outside[:10])
    verdict("pins", not outside,
            f"{len(table_markers) - len(outside)} of {len(table_markers)} {TABLE_RULE} markers lie on an {TABLE_RULE_LAYER} pin of a "
            f"{arguments.table} in a placed {arguments.lane}"
            + (f"; outside every pin: {shown}" + (" and more" if len(outside) > 10 else "") if outside else ""))

    for line in results:
        print(line)
    for (lane, table, pin, layer), count in sorted(counts.items()):
        print(f"INFO {lane} {table} {pin} {layer}: {count}")
    return status


if __name__ == "__main__":
    sys.exit(main())
