"""Fan-in cones of changed registers, from a flat gate-level netlist."""

import argparse
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            macro = pin = None
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"cone: no module in {path}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", module.group(3), re.M):
        direction = match.group(1).upper()
        for name in match.group(3).split(","):
            name = name.strip()
            if match.group(2):
                high, low = map(int, re.findall(r"\d+", match.group(2)))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"cone: statement not read: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.strip()
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="file of changed register names, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    ports, cells = read_netlist(arguments.netlist)

    def norm(net):
        return net.lstrip("\\").strip()

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"cone: no LEF for {master}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"cone: {master} has no pin {pin}")
            if direction == "OUTPUT" and net:
                drivers[norm(net)] = (name, pin)

    with open(arguments.registers) as source:
        registers = [line.strip() for line in source if line.strip()]
    if not registers:
        sys.exit("cone: no changed register given")

    cone = []
    boundary = {}
    seen = set()
    stack = []
    for register in registers:
        if register not in cells:
            sys.exit(f"cone: register {register} not in the netlist")
        master, pins = cells[register]
        if not SEQUENTIAL.match(master) or "D" not in pins:
            sys.exit(f"cone: {register} is not a flip-flop with a D pin")
        stack.append(norm(pins["D"]))
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            sys.exit(f"cone: constant {net} in a cone; the netlist is expected to use tie cells")
        if net in drivers:
            name, pin = drivers[net]
            master, pins = cells[name]
            if SEQUENTIAL.match(master) or master.startswith("fakeram") or master == "edc_lane":
                boundary[net] = ("pin", name, pin)
                continue
            cone.append(name)
            for input_pin, input_net in pins.items():
                if directions[master][input_pin] == "INPUT":
                    stack.append(norm(input_net))
        elif ports.get(net) == "INPUT":
            boundary[net] = ("port", net, "")
        else:
            sys.exit(f"cone: net {net} has no driver")

    # One line a cell or boundary net; names in braces for Tcl.
    with open(arguments.out, "w") as out:
        for register in registers:
            out.write(f"register {{{register}}} D {{{norm(cells[register][1]['D'])}}}\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            out.write(f"boundary {{{net}}} {kind} {{{name}}} {{{pin}}}\n")
        for name in sorted(set(cone)):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {{{norm(net)}}}" for pin, net in sorted(pins.items()) if net)
            out.write(f"cell {{{arguments.prefix}{name.strip('_')}}} {master} {connections}\n")
    print(f"cone: {len(registers)} registers, {len(set(cone))} cells, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
