#!/usr/bin/env python3
import argparse
import fnmatch
import math
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PLACED = {"PLACED", "FIXED"}

# Instances of these LEF classes are not logic: fillers and decaps are
# CORE SPACER in the kit, taps CORE WELLTAP, and macros BLOCK.
NON_LOGIC_CLASSES = ("BLOCK", "CORE SPACER", "CORE WELLTAP", "ENDCAP", "PAD", "COVER")

# A clock gate of the kit is an ICG, which has a clock and a data pin too.
GATE_PREFIXES = ("ICG",)

NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class InputError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


# PLAN
def read_plan(path):
    plan = {"regions": [], "cells": [], "flops": []}
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{path} line {line_number}"
        keyword, arguments = fields[0], fields[1:]
        shapes = {"pitch": 2, "reach": 1, "limit": 1, "tie": 1, "region": 5, "cell": 3}
        if keyword == "flops" and len(arguments) >= 2:
            domains = arguments[1:]
            if "none" in domains and len(domains) > 1:
                raise InputError(f"{where}: 'none' must stand alone")
            plan["flops"].append((arguments[0], [domain for domain in domains if domain != "none"]))
            continue
        if keyword not in shapes or len(arguments) != shapes[keyword]:
            raise InputError(f"{where} is not a plan line: '{line.strip()}'")
        if keyword == "pitch":
            plan["pitch"] = tuple(number(value, where) for value in arguments)
            if min(plan["pitch"]) <= 0:
                raise InputError(f"{where}: the pitch must be positive")
        elif keyword == "reach":
            plan["reach"] = number(arguments[0], where)
        elif keyword == "limit":
            plan["limit"] = number(arguments[0], where)
            if plan["limit"] <= 0:
                raise InputError(f"{where}: the limit must be positive")
        elif keyword == "tie":
            plan["tie"] = arguments[0]
        elif keyword == "region":
            box = tuple(number(value, where) for value in arguments[1:])
            if box[2] <= box[0] or box[3] <= box[1]:
                raise InputError(f"{where}: region {arguments[0]} is empty")
            if any(region[0] == arguments[0] for region in plan["regions"]):
                raise InputError(f"{where}: region {arguments[0]} is given twice")
            plan["regions"].append((arguments[0],) + box)
        else:
            kind, master, count = arguments
            if not count.isdigit() or int(count) < 1:
                raise InputError(f"{where}: '{count}' is not a count")
            if any(cell[0] == kind for cell in plan["cells"]):
                raise InputError(f"{where}: kind {kind} is given twice")
            plan["cells"].append((kind, master, int(count)))
    for key in ("pitch", "reach", "limit", "tie", "regions", "cells"):
        if not plan.get(key):
            raise InputError(f"{path} gives no {key}")
    names = [group for group, _, _ in plan_groups(plan)]
    for pattern, _ in plan["flops"]:
        if not fnmatch.filter(names, pattern):
            raise InputError(f"{path}: flops pattern {pattern} matches no group")
    return plan


def flop_domains(plan, group, count):
    """Clock domain of each spare flop of a group, flop_0 first, from the
    first flops line whose pattern matches it; None where no line does."""
    for pattern, domains in plan["flops"]:
        if fnmatch.fnmatchcase(group, pattern):
            return domains
    return [None] * count


def group_count(plan, group, kind, count):
    return len(flop_domains(plan, group, count)) if kind == "flop" else count


def plan_groups(plan):
    pitch_x, pitch_y = plan["pitch"]
    groups = []
    for name, x1, y1, x2, y2 in plan["regions"]:
        columns = math.ceil((x2 - x1) / pitch_x)
        rows = math.ceil((y2 - y1) / pitch_y)
        for column in range(columns):
            for row in range(rows):
                groups.append((f"{name}_{column}_{row}",
                               x1 + (column + 0.5) * (x2 - x1) / columns,
                               y1 + (row + 0.5) * (y2 - y1) / rows))
    return groups


# LEF MACROS
def read_lef(path, macros):
    macro = pin = None
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2:
                macro = fields[1]
                pin = None
                macros[macro] = {"class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == macro:
                macro = pin = None
            elif pin is not None:
                if fields[0] == "END" and len(fields) == 2 and fields[1] == pin:
                    pin = None
                elif fields[0] in ("DIRECTION", "USE") and len(fields) >= 2:
                    macros[macro]["pins"][pin][fields[0].lower()] = fields[1]
            elif fields[0] == "PIN" and len(fields) == 2:
                pin = fields[1]
                macros[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif fields[0] == "CLASS":
                macros[macro]["class"] = " ".join(fields[1:])
            elif fields[0] == "SIZE" and len(fields) == 4 and fields[2] == "BY":
                where = f"{path} line {line_number}"
                macros[macro]["size"] = (number(fields[1], where), number(fields[3], where))


def is_gate(master):
    return master.startswith(GATE_PREFIXES)


def is_register(macro, master):
    pins = macro["pins"]
    return (not is_gate(master) and "CLK" in pins and "D" in pins
            and ("Q" in pins or "QN" in pins))


def signal_pins(macro, direction):
    return sorted(name for name, pin in macro["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == direction)


# DEF
class Def:
    def __init__(self):
        self.units = None
        self.components = {}
        self.component_count = None
        self.net_count = None
        self.components_read = 0
        self.nets_read = 0
        self.nets = {}
        self.pin_nets = {}
        self.unparsed = []


def component(tokens, line_number, design):
    # - NAME MASTER [+ SOURCE S] [+ PLACED|FIXED|COVER ( X Y ) ORIENT | + UNPLACED] [+ REGION R] ... ;
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        return False
    name, master = tokens[1], tokens[2]
    status = "UNPLACED"
    x = y = 0
    orientation = "N"
    index = 3
    end = len(tokens) - 1
    while index < end:
        if tokens[index] != "+" or index + 1 >= end:
            return False
        keyword = tokens[index + 1]
        arguments = []
        index += 2
        while index < end and tokens[index] != "+":
            arguments.append(tokens[index])
            index += 1
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(arguments) != 5 or arguments[0] != "(" or arguments[3] != ")" or arguments[4] not in ORIENTATIONS:
                return False
            try:
                x, y = int(arguments[1]), int(arguments[2])
            except ValueError:
                return False
            status, orientation = keyword, arguments[4]
        elif keyword == "UNPLACED":
            if arguments:
                return False
            status = "UNPLACED"
        elif keyword in ("SOURCE", "REGION", "WEIGHT", "EEQMASTER"):
            if len(arguments) != 1:
                return False
        elif keyword == "HALO":
            if len(arguments) not in (4, 5):
                return False
        elif keyword == "ROUTEHALO":
            if len(arguments) != 3:
                return False
        elif keyword == "PROPERTY":
            if len(arguments) < 2:
                return False
        else:
            return False
    if name in design.components:
        design.unparsed.append(f"line {line_number}: instance {name} given twice")
    design.components[name] = (master, status, x, y, orientation)
    return True


def finish_net(design, name, connections):
    design.nets_read += 1
    if name.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in connections):
        design.nets[name] = connections
        for instance, pin in connections:
            design.pin_nets.setdefault((instance, pin), []).append(name)


def read_def(path):
    design = Def()
    section = None
    statement = []
    statement_line = 0
    net = None
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                fields = text.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(fields) >= 4:
                    design.units = int(fields[3])
                elif fields[0] in ("COMPONENTS", "NETS") and len(fields) == 3 and fields[2] == ";":
                    section = fields[0]
                    count = int(fields[1]) if fields[1].isdigit() else -1
                    if section == "COMPONENTS":
                        design.component_count = count
                    else:
                        design.net_count = count
                continue
            if text == f"END {section}":
                if statement or net is not None:
                    design.unparsed.append(f"line {line_number}: {section} ends inside a statement")
                section = None
                statement = []
                net = None
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                if not statement:
                    statement_line = line_number
                statement.extend(text.split())
                if statement[-1] == ";":
                    design.components_read += 1
                    if not component(statement, statement_line, design):
                        design.unparsed.append(f"line {statement_line}: {' '.join(statement)}")
                    statement = []
                continue

            # NETS
            # Wiring is not read, only the connections and the keywords. The
            # rest of a statement with a line that is not understood is
            # skipped, so that one fault gives one message.
            if net is not None and net[0] is None:
                if text.endswith(";"):
                    design.nets_read += 1
                    net = None
                continue
            if text.startswith("NEW ") or text == "NEW":
                if net is None or not net[2]:
                    design.unparsed.append(f"line {line_number}: {text}")
                elif text.endswith(";"):
                    finish_net(design, net[0], net[1])
                    net = None
                continue
            tokens = text.split()
            index = 0
            if net is None:
                if len(tokens) < 2 or tokens[0] != "-":
                    design.unparsed.append(f"line {line_number}: {text}")
                    continue
                net = [tokens[1], [], False, False]  # name, connections, wiring, properties
                index = 2
            name, connections = net[0], net[1]
            good = True
            while index < len(tokens):
                token = tokens[index]
                if token == "(" and not net[3]:
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")" or tokens[index + 1] == "*":
                        good = False
                        break
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                elif token == "+" and index + 1 < len(tokens):
                    keyword = tokens[index + 1]
                    net[3] = True
                    if keyword in WIRING_KEYWORDS:
                        net[2] = True
                        index = len(tokens) - 1 if tokens[-1] == ";" else len(tokens)
                        continue
                    if keyword not in NET_KEYWORDS:
                        good = False
                        break
                    index += 2
                    arguments = 0
                    while index < len(tokens) and tokens[index] not in ("+", ";"):
                        arguments += 1
                        index += 1
                    if arguments < 1 or (keyword != "PROPERTY" and arguments != 1):
                        good = False
                        break
                elif token == ";" and index == len(tokens) - 1:
                    finish_net(design, name, connections)
                    net = None
                    index += 1
                else:
                    good = False
                    break
            if not good:
                design.unparsed.append(f"line {line_number}: {text}")
                if text.endswith(";"):
                    design.nets_read += 1
                    net = None
                else:
                    net = [None]
    if design.units is None:
        raise InputError(f"{path} gives no UNITS DISTANCE MICRONS")
    if design.component_count is None or design.net_count is None:
        raise InputError(f"{path} has no COMPONENTS or no NETS section")
    if section is not None:
        raise InputError(f"{path} ends inside its {section} section")
    if design.component_count != design.components_read:
        design.unparsed.append(f"COMPONENTS declares {design.component_count} and holds {design.components_read}")
    if design.net_count != design.nets_read:
        design.unparsed.append(f"NETS declares {design.net_count} and holds {design.nets_read}")
    return design


# NEAREST SITE
def straight(delta_x, delta_y):
    return math.hypot(delta_x, delta_y)


def along_axes(delta_x, delta_y):
    return abs(delta_x) + abs(delta_y)


def farthest_from_nearest(points, sites, measure):
    """Largest distance from a point to its nearest site, and that point."""
    every_x = [x for _, x, _ in points] + [x for x, _ in sites]
    every_y = [y for _, _, y in points] + [y for _, y in sites]
    origin_x, origin_y = min(every_x), min(every_y)
    span = max(max(every_x) - origin_x, max(every_y) - origin_y, 1.0)
    size = max(span / math.sqrt(len(sites)), 0.5)
    buckets = {}
    for x, y in sites:
        key = (int((x - origin_x) // size), int((y - origin_y) // size))
        buckets.setdefault(key, []).append((x, y))
    last_ring = int(span // size) + 2
    worst = (-1.0, None)
    for name, x, y in points:
        column, row = int((x - origin_x) // size), int((y - origin_y) // size)
        best = math.inf
        for ring in range(last_ring + 1):
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row - ring) for step in range(-ring, ring + 1)]
                keys += [(column + step, row + ring) for step in range(-ring, ring + 1)]
                keys += [(column - ring, row + step) for step in range(-ring + 1, ring)]
                keys += [(column + ring, row + step) for step in range(-ring + 1, ring)]
            for key in keys:
                for site_x, site_y in buckets.get(key, ()):
                    distance = measure(site_x - x, site_y - y)
                    if distance < best:
                        best = distance
            # Every site beyond this ring lies at least ring * size away.
            if best <= ring * size:
                break
        if best > worst[0]:
            worst = (best, name)
    return worst


def listing(items, limit=8):
    shown = ", ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--used", help="the spares that a change joined to the design, one name a line")
    arguments = parser.parse_args()

    results = []

    def verdict(rule, passed, text):
        results.append((rule, passed))
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")

    # INPUTS
    try:
        plan = read_plan(arguments.plan)
        macros = {}
        for path in arguments.lef:
            read_lef(path, macros)
        design = read_def(arguments.def_file)
        used = set()
        if arguments.used:
            with open_text(arguments.used) as source:
                used = {line.strip() for line in source if line.strip() and not line.startswith("#")}
            if not used:
                raise InputError(f"{arguments.used} names no spare")
    except InputError as error:
        print(f"FAIL files: {error}")
        print("FAIL spares: files")
        return 1
    except OSError as error:
        print(f"FAIL files: {error}")
        print("FAIL spares: files")
        return 1
    problems = [text[:160] for text in design.unparsed]
    masters = sorted({master for master, *_ in design.components.values()}
                     | {plan["tie"]} | {master for _, master, _ in plan["cells"]})
    unknown = [master for master in masters if master not in macros]
    unsized = [master for master in masters if master in macros and macros[master]["size"] is None]
    for instance, pin in design.pin_nets:
        master = design.components.get(instance, ("",))[0]
        if instance != "PIN" and master in macros and pin not in macros[master]["pins"]:
            problems.append(f"net connection {instance}/{pin}, a pin that {master} lacks")
        elif instance != "PIN" and instance not in design.components:
            problems.append(f"net connection {instance}/{pin}, an instance that the DEF lacks")
    if problems or unknown or unsized:
        text = []
        if problems:
            plural = "" if len(problems) == 1 else "s"
            text.append(f"{len(problems)} DEF statement{plural} not understood in {arguments.def_file}: "
                        f"{listing(problems, 5)}")
        if unknown:
            text.append(f"no LEF macro for {listing(unknown)}")
        if unsized:
            text.append(f"no LEF size for {listing(unsized)}")
        verdict("files", False, "; ".join(text))
        print("FAIL spares: files")
        return 1
    groups = plan_groups(plan)
    verdict("files", True, f"{arguments.def_file} ({len(design.components)} instances, {design.net_count} nets), "
            f"{len(groups)} groups in {arguments.plan}, {len(macros)} LEF macros from {len(arguments.lef)} files")

    # EXPECTED INSTANCES
    expected = {}
    for group, x, y in groups:
        expected[f"spare_{group}_tie"] = (group, None, plan["tie"], x, y)
        for kind, master, count in plan["cells"]:
            for index in range(group_count(plan, group, kind, count)):
                expected[f"spare_{group}_{kind}_{index}"] = (group, kind, master, x, y)
    present = {name: design.components[name] for name in expected if name in design.components}

    missing = [name for name in expected if name not in design.components]
    verdict("missing", not missing, f"{len(expected) - len(missing)} of {len(expected)} planned spare and tie instances "
            "are in the DEF" + (f", missing {listing(missing)}" if missing else ""))

    wrong = [f"{name} is {present[name][0]}, planned {expected[name][2]}" for name in present
             if present[name][0] != expected[name][2]]
    verdict("masters", not wrong, f"{len(present) - len(wrong)} of {len(present)} present spares have their planned master"
            + (f", but {listing(wrong, 5)}" if wrong else ""))

    extra = sorted(name for name in design.components if name.startswith("spare_") and name not in expected)
    verdict("extra", not extra, f"{len(extra)} spare_* instances outside the plan" + (f": {listing(extra)}" if extra else ""))

    unplaced = [name for name, (_, status, *_) in present.items() if status not in PLACED]
    verdict("placed", not unplaced, f"{len(present) - len(unplaced)} of {len(present)} present spare and tie instances "
            "are placed" + (f", not {listing(unplaced)}" if unplaced else ""))

    # TIE NETS
    def pin_direction(instance, pin):
        master = macros[design.components[instance][0]] if instance in design.components else None
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    tie_faults = []
    faulty_groups = set()
    for group, _, _ in groups:
        tie = f"spare_{group}_tie"
        low = f"spare_{group}_low"
        connections = design.nets.get(low)
        if connections is None:
            tie_faults.append(f"no net {low}")
            faulty_groups.add(group)
            continue
        tie_outputs = signal_pins(macros[plan["tie"]], "OUTPUT")
        drivers = [f"{instance}/{pin}" for instance, pin in connections
                   if instance != "PIN" and pin_direction(instance, pin) != "INPUT"]
        if tie not in present or drivers != [f"{tie}/{pin}" for pin in tie_outputs]:
            tie_faults.append(f"{low} is driven by {listing(drivers, 3) or 'nothing'}, not by {tie} alone")
            faulty_groups.add(group)
        foreign = [f"{instance}/{pin}" for instance, pin in connections
                   if instance != tie and expected.get(instance, ("",))[0] != group]
        if foreign:
            tie_faults.append(f"{low} also reaches {listing(foreign, 3)}")
            faulty_groups.add(group)
    verdict("tie-nets", not tie_faults, f"{len(groups) - len(faulty_groups)} of {len(groups)} "
            "tie nets are driven by their own tie cell alone and reach only their group"
            + (f"; {listing(tie_faults, 5)}" if tie_faults else ""))

    # USED SPARES
    # A spare that a change joined to the design must be in the plan and
    # drive something. It is then logic, and the pin rules below leave it out.
    if arguments.used:
        faults = [f"{name} is not a planned spare" for name in sorted(used) if expected.get(name, (None, None))[1] is None]
        for name in sorted(used):
            if name not in present or expected[name][1] is None:
                continue
            master = macros[present[name][0]]
            loads = [net for pin in signal_pins(master, "OUTPUT") for net in design.pin_nets.get((name, pin), [])
                     if len(design.nets[net]) > 1]
            if not loads:
                faults.append(f"{name} drives nothing")
            low = f"spare_{expected[name][0]}_low"
            tied = [pin for pin in signal_pins(master, "INPUT") if design.pin_nets.get((name, pin), []) == [low]]
            if tied:
                faults.append(f"{name} has {', '.join(tied)} still on its tie net")
        verdict("used", not faults, f"{len(used) - len(faults)} of {len(used)} spares listed in {arguments.used} "
                "drive the design with no input left on the tie net" + (f", but {listing(faults, 5)}" if faults else ""))

    # SPARE PINS
    loose_inputs = []
    driving_outputs = []
    input_count = output_count = 0
    for name, (master, *_rest) in present.items():
        group, kind = expected[name][:2]
        if kind is None or name in used:
            continue
        low = f"spare_{group}_low"
        for pin in signal_pins(macros[master], "INPUT"):
            input_count += 1
            nets = design.pin_nets.get((name, pin), [])
            if nets != [low]:
                loose_inputs.append(f"{name}/{pin} on {' '.join(nets) or 'no net'}")
        for pin in signal_pins(macros[master], "OUTPUT") + signal_pins(macros[master], "INOUT"):
            output_count += 1
            for net in design.pin_nets.get((name, pin), []):
                if len(design.nets[net]) > 1:
                    driving_outputs.append(f"{name}/{pin} on {net} with {len(design.nets[net]) - 1} other pins")
    unused = "unused " if used else ""
    verdict("spare-inputs", not loose_inputs, f"{input_count - len(loose_inputs)} of {input_count} {unused}spare inputs "
            "are on their group's tie net" + (f", but {listing(loose_inputs, 5)}" if loose_inputs else ""))
    verdict("spare-outputs", not driving_outputs, f"{output_count - len(driving_outputs)} of {output_count} {unused}spare "
            "outputs drive nothing" + (f", but {listing(driving_outputs, 5)}" if driving_outputs else ""))

    # REACH
    units = design.units

    def centre(master, x, y, orientation):
        width, height = macros[master]["size"]
        if orientation in TURNED:
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    distances = []
    for name, (master, status, x, y, orientation) in present.items():
        if status in PLACED:
            centre_x, centre_y = centre(master, x, y, orientation)
            point_x, point_y = expected[name][3:5]
            distances.append((abs(centre_x - point_x) + abs(centre_y - point_y), name))
    distances.sort(reverse=True)
    far = [f"{name} at {distance:.2f} um" for distance, name in distances if distance > plan["reach"] + 1e-6]
    verdict("reach", bool(distances) and not far,
            f"{len(distances) - len(far)} of {len(distances)} placed spare and tie cells lie within {plan['reach']:g} um "
            "of their grid point" + (f", beyond it {listing(far, 5)}" if far else
                                     f", farthest {distances[0][1]} at {distances[0][0]:.2f} um" if distances else ""))

    # COUNTS AND COVER
    # A spare flop stands in for a register, so the flop kind is measured
    # from the placed registers alone. Their clock domains are not known
    # here, so spare_reach.py measures each register from the spare flops
    # of its own domain.
    logic = []
    registers = []
    for name, (master, status, x, y, orientation) in design.components.items():
        if status not in PLACED or name in expected or name.startswith("spare_"):
            continue
        if macros[master]["class"].startswith(NON_LOGIC_CLASSES):
            continue
        centre_x, centre_y = centre(master, x, y, orientation)
        logic.append((name.replace("\\", ""), centre_x, centre_y))
        if is_register(macros[master], master):
            registers.append(logic[-1])
    total = 0
    worst = []
    uncovered = []
    for kind, master, count in plan["cells"]:
        points, what = (registers, "register") if kind == "flop" else (logic, "logic cell")
        sites = [centre(cell[0], *cell[2:5]) for name, cell in present.items()
                 if expected[name][1] == kind and cell[1] in PLACED]
        total += len([name for name in present if expected[name][1] == kind])
        if sites and points:
            distance, cell = farthest_from_nearest(points, sites, straight)
            wire, wire_cell = farthest_from_nearest(points, sites, along_axes)
            cover = (f"farthest {what} {cell} at {distance:.2f} um from its nearest, "
                     f"{wire_cell} at {wire:.2f} um along x and y")
            worst.append((distance, kind, cell))
        else:
            cover = "no placed spare of this kind" if points else f"no placed {what}"
            uncovered.append(kind)
        planned = sum(group_count(plan, group, kind, count) for group, _, _ in groups)
        print(f"INFO {kind}: {len(sites)} placed of {planned} planned {master}, {cover}")
    # What a later change can still use: the spares left free, measured from
    # every placed logic cell, the used spares among them.
    if used:
        joined = [(name, *centre(cell[0], *cell[2:5])) for name, cell in present.items()
                  if name in used and cell[1] in PLACED]
        now_logic = logic + joined
        now_registers = registers + [point for point in joined if expected[point[0]][1] == "flop"]
        for kind, master, count in plan["cells"]:
            points, what = (now_registers, "register") if kind == "flop" else (now_logic, "logic cell")
            free = [centre(cell[0], *cell[2:5]) for name, cell in present.items()
                    if expected[name][1] == kind and cell[1] in PLACED and name not in used]
            taken = len([name for name in used if expected.get(name, (None, None))[1] == kind])
            if free:
                distance, cell = farthest_from_nearest(points, free, straight)
                text = f"farthest {what} {cell} at {distance:.2f} um from its nearest"
            else:
                text = "none left"
            print(f"INFO remaining {kind}: {len(free)} free, {taken} used, {text}")
    ties = len([name for name in present if expected[name][1] is None])
    share = f"{100.0 * total / len(logic):.2f}% of {len(logic)} placed logic cells" if logic else "no placed logic cell"
    print(f"INFO total: {total} spare cells and {ties} tie cells in {len(groups)} groups, {share}")

    # DISTANCE
    # The limit holds the straight-line distance, the one that the grid
    # geometry bounds, and is checked for every gate kind from the logic
    # cells and for the flops from the registers.
    for rule, kinds, what in (("distance", [cell for cell in plan["cells"] if cell[0] != "flop"], "logic cell"),
                              ("flop-distance", [cell for cell in plan["cells"] if cell[0] == "flop"], "register")):
        if not kinds:
            continue
        points = registers if rule == "flop-distance" else logic
        judged = [item for item in worst if item[1] in {kind for kind, _, _ in kinds}]
        missing = [kind for kind in uncovered if kind in {kind for kind, _, _ in kinds}]
        beyond = [f"{kind} from {cell} at {distance:.2f} um" for distance, kind, cell in sorted(judged, reverse=True)
                  if distance > plan["limit"] + 1e-6]
        if not points:
            text = f"no placed {what} to measure from"
        else:
            text = (f"{len(judged) - len(beyond)} of {len(kinds)} kinds have a spare within {plan['limit']:g} um "
                    f"of every placed {what}")
            if missing:
                text += f", no placed spare of kind {', '.join(missing)}"
            if beyond:
                text += f", beyond it {listing(beyond, 5)}"
            if not missing and not beyond:
                farthest = max(judged)
                text += f", farthest {farthest[1]} from {farthest[2]} at {farthest[0]:.2f} um"
        verdict(rule, bool(points) and not missing and not beyond, text)

    failed = [rule for rule, passed in results if not passed]
    print(f"{'FAIL' if failed else 'PASS'} spares: " + (", ".join(failed) if failed else f"every rule on {arguments.def_file}"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
