#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import (TURNED, InputError, flop_domains, is_gate, is_register, open_text, plan_groups,  # noqa: E402
                          read_def, read_lef, read_plan)

# Clock and scan structure is told from the cell names of the kit: a clock
# gate is an ICG, a repeater a buffer, hold buffer or inverter.
REPEATER_PREFIXES = ("BUF", "HB", "INV", "CKINV")
INVERTER_PREFIXES = ("INV", "CKINV")
FUNCTIONAL_CLOCKS = ("core_clk", "lane_clk")


# NETLIST
class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)")
ELEMENT = re.compile(r"\s*(\\\S+\s|[^,\s]+)\s*(?:,|$)")


def connections(pin, net):
    """Pin and net pairs; a concatenation on a bus pin gives its bits from
    the most significant down."""
    if net is None or not net.strip():
        return []
    if not net.startswith("{"):
        return [(pin, identifier(net))]
    bits = [identifier(found.group(1)) for found in ELEMENT.finditer(net[1:-1])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


def read_netlist(path, macros):
    netlist = Netlist()
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    unparsed = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            if netlist.module is not None:
                raise InputError(f"{path} holds more than one module")
            netlist.module = statement.split()[1].split("(")[0]
            continue
        if keyword == "endmodule":
            continue
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)", statement)
            if not match:
                unparsed.append(statement)
                continue
            direction, high, low, name = match.groups()
            name = identifier(name)
            if high is None:
                netlist.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction
            continue
        if keyword == "wire":
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, flags=re.S)
        if not match or match.group(1) == "assign" or match.group(1) not in macros:
            unparsed.append(statement)
            continue
        master, name, body = match.groups()
        name = identifier(name)
        pairs = []
        rest = CONNECTION.sub(lambda found: pairs.extend(connections(found.group(1), found.group(2))) or "", body)
        if rest.replace(",", "").strip():
            unparsed.append(statement)
            continue
        pins = dict(pairs)
        netlist.instances[name] = (master, pins)
        for pin, net in pins.items():
            pin_data = macros[master]["pins"].get(pin)
            if pin_data is None:
                unparsed.append(f"{name}: {master} has no pin {pin}")
                continue
            if pin_data["direction"] == "OUTPUT":
                if net in netlist.drivers:
                    unparsed.append(f"net {net} has two drivers, {netlist.drivers[net][0]} and {name}")
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    if netlist.module is None:
        raise InputError(f"{path} holds no module")
    if unparsed:
        shown = "; ".join(" ".join(item.split())[:120] for item in unparsed[:4])
        raise InputError(f"{len(unparsed)} statements of {path} not understood: {shown}")
    return netlist


def master_of(netlist, instance):
    return netlist.instances[instance][0]


def is_repeater(master):
    return master.startswith(REPEATER_PREFIXES)


def repeater_input(netlist, macros, instance):
    master, pins = netlist.instances[instance]
    inputs = [net for pin, net in pins.items() if macros[master]["pins"][pin]["direction"] == "INPUT"
              and macros[master]["pins"][pin]["use"] not in ("POWER", "GROUND")]
    return inputs[0] if len(inputs) == 1 else None


# CLOCK SOURCES
def clock_source(netlist, macros, net, cache):
    """The port or cell that starts the tree of a clock net, and whether a
    clock gate lies between."""
    first = net
    path = []
    while net not in cache:
        driver = netlist.drivers.get(net)
        if driver is None:
            kind = "port" if netlist.ports.get(net) == "input" else "undriven"
            cache[net] = ((kind, net), False)
            break
        instance, pin = driver
        master = master_of(netlist, instance)
        if is_gate(master) and pin == "GCLK":
            path.append((net, True))
            following = netlist.instances[instance][1].get("CLK")
        elif is_repeater(master):
            path.append((net, False))
            following = repeater_input(netlist, macros, instance)
        else:
            cache[net] = (("cell", instance), False)
            break
        if following is None:
            cache[net] = (("undriven", instance), False)
            path.pop()
            break
        net = following
    root, gated = cache[net]
    for seen, below_gate in reversed(path):
        gated = gated or below_gate
        cache[seen] = (root, gated)
    return cache[first]


def ports_above(netlist, macros, net):
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return net if net in netlist.ports else None
        instance = driver[0]
        if not is_repeater(master_of(netlist, instance)):
            return None
        net = repeater_input(netlist, macros, instance)
        if net is None:
            return None


def root_domain(netlist, macros, root):
    """The functional clock port that a tree root carries, or None."""
    kind, name = root
    if kind == "port":
        return name if name in FUNCTIONAL_CLOCKS else None
    if kind != "cell":
        return None
    master, pins = netlist.instances[name]
    found = set()
    for pin, net in pins.items():
        if macros[master]["pins"][pin]["direction"] == "INPUT":
            port = ports_above(netlist, macros, net)
            if port in FUNCTIONAL_CLOCKS:
                found.add(port)
    return found.pop() if len(found) == 1 else None


# CLOCK LEAVES
def clock_leaves(netlist, macros, registers):
    """Every net that clocks a register, by domain: (driver, gated, sinks)."""
    cache = {}
    leaves = {}
    unknown = []
    for instance in registers:
        if instance.startswith("spare_"):
            continue
        net = netlist.instances[instance][1].get("CLK")
        if net is None or net in leaves:
            continue
        root, gated = clock_source(netlist, macros, net, cache)
        domain = root_domain(netlist, macros, root)
        if domain is None:
            unknown.append(f"{instance} on {net} from {root[0]} {root[1]}")
            continue
        driver = netlist.drivers.get(net, (None,))[0]
        sinks = sum(1 for load, pin in netlist.loads.get(net, []) if load in registers and pin == "CLK")
        leaves[net] = (domain, driver, gated, sinks)
    return leaves, unknown


def register_domain(netlist, macros, instance, cache):
    net = netlist.instances[instance][1].get("CLK")
    if net is None:
        return None
    return root_domain(netlist, macros, clock_source(netlist, macros, net, cache)[0])


# SCAN CHAINS
def scan_source(netlist, macros, net):
    """What drives a scan input through repeaters: a register, a lockup
    latch, a scan input port or a block's scan output."""
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("port", net) if net in netlist.ports else None
        instance, pin = driver
        master = master_of(netlist, instance)
        if is_repeater(master):
            net = repeater_input(netlist, macros, instance)
            if net is None:
                return None
            continue
        return ("pin", instance, pin)


def scan_chains(netlist, macros, scan_flops, registers):
    """Chain number of every stitched flop, with each chain's own flops in
    order. A head is a scan_in port or a block's scan_out pin."""
    successor = {}
    heads = {}
    for flop in scan_flops:
        net = netlist.instances[flop][1].get("SI")
        source = scan_source(netlist, macros, net) if net else None
        if source is None:
            continue
        if source[0] == "port":
            found = re.fullmatch(r"scan_in\[(\d+)\]", source[1])
            if found:
                heads.setdefault(int(found.group(1)), []).append(flop)
            continue
        _, instance, pin = source
        found = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if found and macros[master_of(netlist, instance)]["class"].startswith("BLOCK"):
            heads.setdefault(int(found.group(1)), []).append(flop)
        elif instance in registers:
            successor.setdefault(instance, []).append(flop)
    problems = []
    chain_of = {}
    orders = {}
    for chain, starts in sorted(heads.items()):
        if len(starts) != 1:
            problems.append(f"chain {chain} starts at {len(starts)} flops")
            continue
        order = []
        flop = starts[0]
        while flop is not None and flop not in chain_of:
            chain_of[flop] = chain
            order.append(flop)
            following = successor.get(flop, [])
            if len(following) > 1:
                problems.append(f"{flop} feeds {len(following)} scan inputs")
            flop = following[0] if len(following) == 1 else None
        orders[chain] = order
    return chain_of, orders, problems


# REPEATER TREES
def repeater_tree(netlist, macros, port):
    """Every net that a port reaches through repeaters alone, with its
    polarity against the port."""
    tree = {}
    pending = [(port, False)]
    while pending:
        net, inverted = pending.pop()
        if net in tree:
            continue
        tree[net] = inverted
        for instance, _ in netlist.loads.get(net, []):
            master, pins = netlist.instances[instance]
            if not is_repeater(master):
                continue
            for output, data in macros[master]["pins"].items():
                if data["direction"] == "OUTPUT" and output in pins:
                    pending.append((pins[output], inverted != master.startswith(INVERTER_PREFIXES)))
    return tree


def scan_enable_nets(netlist, macros):
    """Buffer nets of scan_en, in its own polarity, that reach a scan enable
    pin, with their driver."""
    nets = {}
    for net, inverted in repeater_tree(netlist, macros, "scan_en").items():
        driver = netlist.drivers.get(net)
        if not inverted and driver is not None and any(pin == "SE" for _, pin in netlist.loads.get(net, [])):
            nets[net] = driver[0]
    return nets


def trunk_nets(netlist, macros, port):
    """Buffer nets of a clock port ahead of any clock mux or gate, such as
    the trunk that carries core_clk to the lanes, with their driver."""
    nets = {}
    for net in repeater_tree(netlist, macros, port):
        driver = netlist.drivers.get(net)
        if driver is not None:
            nets[net] = driver[0]
    return nets


# CHAIN RECORD
def read_chain_record(path):
    counts = {}
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            found = re.match(r"chain (\d+) flops (\d+) blocks", line)
            if not found:
                raise InputError(f"{path} line {line_number} is not a chain record: '{line.strip()}'")
            counts[int(found.group(1))] = int(found.group(2))
    if not counts:
        raise InputError(f"{path} records no chain")
    return counts


def nearest(point, sites):
    """(distance, name) of the nearest site, or (inf, None)."""
    best = (math.inf, None)
    for name, x, y in sites:
        distance = math.hypot(x - point[0], y - point[1])
        if distance < best[0]:
            best = (distance, name)
    return best


def shown(distance):
    return "none" if math.isinf(distance) else f"{distance:.1f}"


def spread(distances):
    return f"{shown(min(distances))} - {shown(max(distances))}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", help="scan chain record of the level's placement")
    parser.add_argument("--domains", nargs="+", required=True, choices=FUNCTIONAL_CLOCKS)
    arguments = parser.parse_args()

    # INPUTS
    try:
        plan = read_plan(arguments.plan)
        macros = {}
        for path in arguments.lef:
            read_lef(path, macros)
        record = read_chain_record(arguments.chains) if arguments.chains else None
        design = read_def(arguments.def_file)
        netlist = read_netlist(arguments.netlist, macros)
    except InputError as error:
        print(f"FAIL spare-reach: {error}")
        return 1
    faults = []
    if design.unparsed:
        faults.append(f"{len(design.unparsed)} DEF statements not understood, first {design.unparsed[0][:120]}")
    limit = plan["limit"]

    # PLACEMENT
    centres = {}
    for name, (master, status, x, y, orientation) in design.components.items():
        if status not in ("PLACED", "FIXED") or macros.get(master, {}).get("size") is None:
            continue
        width, height = macros[master]["size"]
        if orientation in TURNED:
            width, height = height, width
        centres[name.replace("\\", "")] = (x / design.units + width / 2, y / design.units + height / 2)
    unplaced = [name for name in netlist.instances if name not in centres]
    if unplaced:
        faults.append(f"{len(unplaced)} netlist instances have no placed DEF component, first {', '.join(unplaced[:3])}")

    # STRUCTURE
    registers = {name for name, (master, _) in netlist.instances.items()
                 if is_register(macros[master], master)}
    scan_flops = {name for name in registers if "SI" in netlist.instances[name][1]
                  and not name.startswith("spare_")}
    spares = sorted(name for name in registers if name.startswith("spare_"))
    leaves, unknown = clock_leaves(netlist, macros, registers)
    if unknown:
        faults.append(f"{len(unknown)} register clock nets reach no functional clock port, first {unknown[0]}")
    for domain in arguments.domains:
        if not any(leaf[0] == domain and not leaf[2] for leaf in leaves.values()):
            faults.append(f"no ungated {domain} leaf in {arguments.netlist}")
    extra = sorted({leaf[0] for leaf in leaves.values()} - set(arguments.domains))
    if extra:
        faults.append(f"leaves of {', '.join(extra)}, which --domains does not name")
    chain_of, orders, problems = scan_chains(netlist, macros, scan_flops, registers)
    faults += problems
    if not orders:
        faults.append(f"no scan chain starts in {arguments.netlist}")
    if record is not None:
        counts = {chain: len(order) for chain, order in orders.items()}
        if counts != record:
            faults.append(f"chains in the netlist {counts} differ from the record {arguments.chains} {record}")
    enable_nets = scan_enable_nets(netlist, macros)
    if not enable_nets:
        faults.append("no scan_en buffer net reaches a scan enable pin")

    # SPARE FLOPS
    regions = [region[0] for region in plan["regions"]]
    flop_kinds = [(kind, count) for kind, master, count in plan["cells"] if kind == "flop"]
    planned = {}
    planned_domain = {}
    for group, _, _ in plan_groups(plan):
        for kind, count in flop_kinds:
            for index, domain in enumerate(flop_domains(plan, group, count)):
                planned[f"spare_{group}_{kind}_{index}"] = group
                planned_domain[f"spare_{group}_{kind}_{index}"] = domain
    if not planned:
        faults.append(f"{arguments.plan} plans no spare flop")
    undecided = sorted(flop for flop, domain in planned_domain.items() if domain is None)
    if undecided:
        faults.append(f"{len(undecided)} spare flops have no clock domain in {arguments.plan}, first {undecided[0]}")
    foreign = sorted({domain for domain in planned_domain.values() if domain is not None} - set(arguments.domains))
    if foreign:
        faults.append(f"{arguments.plan} plans spare flops of {', '.join(foreign)}, which --domains does not name")
    if sorted(planned) != spares:
        missing = sorted(set(planned) - set(spares))
        foreign = sorted(set(spares) - set(planned))
        faults.append(f"spare flops differ from the plan: {len(missing)} missing {missing[:3]}, "
                      f"{len(foreign)} unplanned {foreign[:3]}")
    if faults:
        for fault in faults:
            print(f"FAIL spare-reach: {fault}")
        return 1

    # SITES
    domain_cache = {}
    leaf_sites = {(domain, gated): [] for domain in arguments.domains for gated in (False, True)}
    for net, (domain, driver, gated, sinks) in leaves.items():
        if driver is not None:
            leaf_sites[(domain, gated)].append((net, *centres[driver]))
    chain_domain = {flop: register_domain(netlist, macros, flop, domain_cache) for flop in chain_of}
    chain_sites = {chain: [(flop, *centres[flop]) for flop in order] for chain, order in orders.items()}
    domain_chain_sites = {domain: [(flop, *centres[flop]) for flop in chain_of if chain_domain[flop] == domain]
                          for domain in arguments.domains}
    enable_sites = [(net, *centres[driver]) for net, driver in enable_nets.items()]
    trunk_sites = {domain: [(net, *centres[driver]) for net, driver in trunk_nets(netlist, macros, domain).items()]
                   for domain in arguments.domains}

    print(f"INFO files: {arguments.def_file}, {arguments.netlist}, {len(spares)} spare flops in "
          f"{len(regions)} regions of {arguments.plan}, reach {limit:g} um in a straight line between cell centres")
    for domain in arguments.domains:
        for gated in (False, True):
            nets = [net for net, leaf in leaves.items() if leaf[0] == domain and leaf[2] == gated]
            sinks = sum(leaves[net][3] for net in nets)
            print(f"INFO leaves {domain} {'gated' if gated else 'ungated'}: {len(nets)} nets, {sinks} register clock pins")
    for chain, order in sorted(orders.items()):
        split = ", ".join(f"{sum(1 for flop in order if chain_domain[flop] == domain)} {domain}"
                          for domain in arguments.domains)
        print(f"INFO chain {chain}: {len(order)} flops ({split})"
              + (", as recorded" if record is not None else ""))
    outside = sorted(flop for flop in scan_flops if flop not in chain_of)
    print(f"INFO scan flops outside every chain: {len(outside)}" + (f", {', '.join(outside[:4])}" if outside else ""))
    print(f"INFO scan_en: {len(enable_nets)} buffer nets reach scan enable pins")
    for domain in arguments.domains:
        print(f"INFO unmuxed {domain}: {len(trunk_sites[domain])} buffer nets ahead of the clock mux, "
              "which carry no scan_clk in shift mode")

    # DISTANCES
    results = {}
    for flop in spares:
        point = centres[flop]
        result = {"leaf": {}, "chain": {}, "domain_chain": {}}
        for domain in arguments.domains:
            for gated in (False, True):
                result["leaf"][(domain, gated)] = nearest(point, leaf_sites[(domain, gated)])
            result["domain_chain"][domain] = nearest(point, domain_chain_sites[domain])
            result.setdefault("trunk", {})[domain] = nearest(point, trunk_sites[domain])
        for chain, sites in chain_sites.items():
            result["chain"][chain] = nearest(point, sites)
        result["enable"] = nearest(point, enable_sites)
        results[flop] = result
        leaf_text = ", ".join(
            f"{domain} {'gated' if gated else 'ungated'} {shown(result['leaf'][(domain, gated)][0])}"
            + (f" ({result['leaf'][(domain, gated)][1]})" if not gated else "")
            for domain in arguments.domains for gated in (False, True))
        chain_text = " ".join(f"{chain}:{shown(distance)}" for chain, (distance, _) in sorted(result["chain"].items()))
        best_chain = min(result["chain"].items(), key=lambda item: item[1][0])
        trunk_text = ", ".join(f"{domain} {shown(result['trunk'][domain][0])}" for domain in arguments.domains)
        print(f"FLOP {flop}: leaf {leaf_text}; unmuxed {trunk_text}; nearest chain {best_chain[0]} at {shown(best_chain[1][0])} "
              f"({best_chain[1][1]}, {chain_domain.get(best_chain[1][1])}); chains {chain_text}; "
              f"scan_en {shown(result['enable'][0])} ({result['enable'][1]})")

    # TABLE
    def within(distance):
        return distance <= limit + 1e-9

    parts = []
    for region in regions:
        members = [flop for flop in spares if planned[flop].rsplit("_", 2)[0] == region]
        parts.append((region, members))

        # A region of several rows of groups is also given row by row.
        grid_rows = sorted({int(planned[flop].rsplit("_", 1)[1]) for flop in members})
        if len(grid_rows) > 1:
            for grid_row in grid_rows:
                parts.append((f"{region} row {grid_row}",
                              [flop for flop in members if planned[flop].rsplit("_", 1)[1] == str(grid_row)]))
    parts.append(("all", spares))

    counts = ["region", "spare flops"]
    for domain in arguments.domains:
        counts += [f"ungated {domain} leaf", f"{domain} leaf and chain"]
    counts += ["any chain", "scan_en", "all three"] + [f"unmuxed {domain}" for domain in arguments.domains]
    farthest = ["region"]
    for domain in arguments.domains:
        farthest += [f"ungated {domain} leaf", f"gated {domain} leaf", f"{domain} chain flop"]
    farthest += ["any chain flop", "scan_en buffer"]
    count_rows = []
    farthest_rows = []
    for region, flops in parts:
        if not flops:
            continue
        count_row = [region, len(flops)]
        farthest_row = [region]
        joined = set()
        for domain in arguments.domains:
            leaf = {flop for flop in flops if within(results[flop]["leaf"][(domain, False)][0])}
            both = {flop for flop in leaf if within(results[flop]["domain_chain"][domain][0])}
            joined |= both
            count_row += [len(leaf), len(both)]
            farthest_row += [spread([results[flop]["leaf"][(domain, gated)][0] for flop in flops])
                             for gated in (False, True)]
            farthest_row.append(spread([results[flop]["domain_chain"][domain][0] for flop in flops]))
        chained = [flop for flop in flops if within(min(distance for distance, _ in results[flop]["chain"].values()))]
        enabled = {flop for flop in flops if within(results[flop]["enable"][0])}
        count_row += [len(chained), len(enabled), len(joined & enabled)]
        count_row += [sum(1 for flop in flops if within(results[flop]["trunk"][domain][0]))
                      for domain in arguments.domains]
        farthest_row.append(spread([min(distance for distance, _ in results[flop]["chain"].values())
                                    for flop in flops]))
        farthest_row.append(spread([results[flop]["enable"][0] for flop in flops]))
        count_rows.append(count_row)
        farthest_rows.append(farthest_row)
    print()
    print(f"Spare flops within {limit:g} um of the driver of an ungated clock leaf, of a stitched chain flop and "
          "of a scan_en buffer net.")
    print("A leaf and chain count needs both of one clock domain, and all three adds scan_en. The unmuxed count "
          "is of buffer nets ahead of the clock mux.")
    print(table(counts, count_rows))
    print()
    print("Distance in um from a spare flop of the region to the nearest of each, least and largest.")
    print(table(farthest, farthest_rows))

    # PLANNED DOMAINS
    # Each spare flop is judged against the leaves and chain flops of the
    # domain that the plan gives it, and each register against the spare
    # flops planned for its own domain.
    def own(flop):
        domain = planned_domain[flop]
        result = results[flop]
        return [(f"an ungated {domain} leaf", result["leaf"][(domain, False)][0]),
                (f"a {domain} chain flop", result["domain_chain"][domain][0]),
                ("a scan_en buffer net", result["enable"][0])]

    far = []
    for flop in spares:
        missed = [f"{what} ({shown(distance)} um)" for what, distance in own(flop) if not within(distance)]
        if missed:
            far.append(f"{flop} of {planned[flop]}, planned for {planned_domain[flop]}, is farther than {limit:g} um "
                       f"from {' and '.join(missed)}")
    uncovered = []
    cover_text = []
    for domain in arguments.domains:
        sites = [(flop, *centres[flop]) for flop in spares if planned_domain[flop] == domain]
        members = [name for name in registers if not name.startswith("spare_")
                   and register_domain(netlist, macros, name, domain_cache) == domain]
        if not members:
            continue
        distances = sorted(((nearest(centres[name], sites)[0], name) for name in members), reverse=True)
        beyond = [name for distance, name in distances if not within(distance)]
        if beyond:
            uncovered.append(f"{len(beyond)} of {len(members)} {domain} registers are farther than {limit:g} um "
                             f"from every {domain} spare flop, {distances[0][1]} at {shown(distances[0][0])} um")
        cover_text.append(f"{domain} {len(members)} registers from {len(sites)} spare flops, "
                          f"farthest {distances[0][1]} at {shown(distances[0][0])} um")

    judged = ["region", "domain", "spare flops", "all three within reach", "ungated leaf", "chain flop of the domain",
              "scan_en buffer"]
    judged_rows = []
    for region, members in parts:
        for domain in arguments.domains:
            flops = [flop for flop in members if planned_domain[flop] == domain]
            if not flops:
                continue
            reaching = [flop for flop in flops if all(within(distance) for _, distance in own(flop))]
            judged_rows.append([region, domain, len(flops), len(reaching)]
                               + [spread([own(flop)[index][1] for flop in flops]) for index in range(3)])
    empty = [region for region in regions if not any(planned[flop].rsplit("_", 2)[0] == region for flop in spares)]
    print()
    print("Spare flops by planned domain: distance in um to the nearest of each of that domain, least and largest.")
    print(table(judged, judged_rows))
    if empty:
        print(f"Regions whose groups the plan gives no spare flop: {', '.join(empty)}")
    print()
    for text in far + uncovered:
        print(f"FAIL spare-reach: {text}")
    if far or uncovered:
        return 1
    farthest_own = [max((own(flop)[index][1], flop) for flop in spares) for index in range(3)]
    print(f"PASS spare-reach: {len(spares)} of {len(spares)} spare flops lie within {limit:g} um of an ungated leaf "
          "and a chain flop of their planned domain and of a scan_en buffer net, farthest "
          + ", ".join(f"{what} {shown(distance)} um ({flop})"
                      for what, (distance, flop) in zip(("leaf", "chain flop", "scan_en"), farthest_own))
          + f"; every register within {limit:g} um of a spare flop of its domain: " + "; ".join(cover_text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
