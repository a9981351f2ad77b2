#!/usr/bin/env python3
"""Writes broken copies of a final DEF for the spare-cell check.

    python3 tests/cases/spares/make_cases.py FINAL.def FOLDER

The DEF holds the netlist, so the cases are written into the build folder at
every run and never committed. Each case changes one thing in a copy, and
cases.txt beside this script names the rules that it must fail. An edit that
finds nothing to change stops the generator, so that no case can silently
equal the unbroken DEF. The case missing_def is never written: the check must
fail on the absent file.
"""
import os
import re
import sys


def stop(text):
    sys.exit(f"make_cases: {text}")


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        units = next((line for line in self.lines if line.startswith("UNITS DISTANCE MICRONS")), None)
        if units is None:
            stop(f"{path} gives no units")
        self.units = int(units.split()[3])
        self.sections = {}
        for section in ("COMPONENTS", "NETS"):
            start = next((index for index, line in enumerate(self.lines) if line.startswith(section + " ")), None)
            end = next((index for index, line in enumerate(self.lines) if line == "END " + section), None)
            if start is None or end is None:
                stop(f"{path} has no {section} section")
            self.sections[section] = (start, end)

    def copy(self):
        other = Layout.__new__(Layout)
        other.lines = list(self.lines)
        other.units = self.units
        other.sections = dict(self.sections)
        return other

    def write(self, folder, name):
        with open(os.path.join(folder, name + ".def"), "w") as handle:
            handle.write("\n".join(self.lines))

    # COMPONENTS
    def components(self):
        start, end = self.sections["COMPONENTS"]
        for index in range(start + 1, end):
            fields = self.lines[index].split()
            if len(fields) >= 3 and fields[0] == "-":
                yield index, fields[1], fields[2]

    def component(self, name):
        for index, instance, master in self.components():
            if instance == name:
                return index, master
        stop(f"no instance {name}")

    def recount(self, section, change):
        start = self.sections[section][0]
        count = int(self.lines[start].split()[1]) + change
        self.lines[start] = f"{section} {count} ;"

    def insert(self, section, line):
        end = self.sections[section][1]
        self.lines.insert(end, line)
        self.sections[section] = (self.sections[section][0], end + 1)
        if section == "COMPONENTS":
            start, end = self.sections["NETS"]
            self.sections["NETS"] = (start + 1, end + 1)
        self.recount(section, 1)

    def delete_component(self, name):
        index, _ = self.component(name)
        del self.lines[index]
        start, end = self.sections["COMPONENTS"]
        self.sections["COMPONENTS"] = (start, end - 1)
        start, end = self.sections["NETS"]
        self.sections["NETS"] = (start - 1, end - 1)
        self.recount("COMPONENTS", -1)
        pattern = re.compile(r" \( %s \S+ \)" % re.escape(name))
        start, end = self.sections["NETS"]
        for line in range(start + 1, end):
            if name in self.lines[line]:
                self.lines[line] = pattern.sub("", self.lines[line])

    def edit_component(self, name, pattern, replacement):
        index, _ = self.component(name)
        line, found = re.subn(pattern, replacement, self.lines[index], count=1)
        if not found:
            stop(f"nothing in the line of {name} matches {pattern}")
        self.lines[index] = line

    # NETS
    def net_span(self, name):
        start, end = self.sections["NETS"]
        head = f"- {name} "
        for index in range(start + 1, end):
            if self.lines[index].lstrip().startswith(head) or self.lines[index].strip() == head.strip():
                last = index
                while not self.lines[last].rstrip().endswith(";"):
                    last += 1
                return index, last
        stop(f"no net {name}")

    def connections(self, name):
        first, last = self.net_span(name)
        text = " ".join(self.lines[first:last + 1])
        header = text.split(" + ")[0]
        return re.findall(r"\( (\S+) (\S+) \)", header)

    def drop_connection(self, net, instance, pin):
        first, last = self.net_span(net)
        target = f" ( {instance} {pin} )"
        for index in range(first, last + 1):
            if target in self.lines[index]:
                self.lines[index] = self.lines[index].replace(target, "", 1)
                return
        stop(f"{instance}/{pin} is not on {net}")

    def add_connection(self, net, instance, pin):
        first, _ = self.net_span(net)
        self.lines[first] = re.sub(r"^(\s*- \S+)", r"\1 ( %s %s )" % (instance, pin), self.lines[first], count=1)

    def logic_net(self):
        start, end = self.sections["NETS"]
        for index in range(start + 1, end):
            fields = self.lines[index].split()
            if len(fields) > 2 and fields[0] == "-" and not fields[1].startswith("spare_"):
                connections = self.connections(fields[1])
                if len(connections) >= 2 and not any(instance == "PIN" or instance.startswith("spare_")
                                                     for instance, _ in connections):
                    return fields[1]
        stop("no net between logic cells")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_cases.py FINAL.def FOLDER")
    source, folder = sys.argv[1:]
    base = Layout(source)
    os.makedirs(folder, exist_ok=True)

    # PICKED INSTANCES
    ties = [instance for _, instance, _ in base.components() if re.fullmatch(r"spare_.+_tie", instance)]
    if len(ties) < 2:
        stop(f"{source} holds fewer than two spare groups")
    group, other_group = ties[0][:-len("_tie")], ties[1][:-len("_tie")]
    tie, low, other_low = ties[0], group + "_low", other_group + "_low"
    tie_pins = [pin for instance, pin in base.connections(low) if instance == tie]
    if len(tie_pins) != 1:
        stop(f"{tie} does not drive {low}")
    inverting = [(instance, master) for _, instance, master in base.components()
                 if instance.startswith(group + "_") and re.match(r"(INV|BUF)x", master)]
    if not inverting:
        stop(f"group {group} holds no inverter or buffer")
    spare, spare_master = inverting[0]
    spare_inputs = [pin for instance, pin in base.connections(low) if instance == spare]
    if not spare_inputs:
        stop(f"{spare} has no input on {low}")
    logic_net = base.logic_net()
    logic_cell = base.connections(logic_net)[0][0]
    register = next((instance for _, instance, master in base.components()
                     if not instance.startswith("spare_") and re.match(r"S?DF", master)), None)
    if register is None:
        stop(f"{source} holds no register")

    # SPARE INPUT ON THE NEXT GROUP'S TIE NET
    case = base.copy()
    case.drop_connection(low, spare, spare_inputs[0])
    case.add_connection(other_low, spare, spare_inputs[0])
    case.write(folder, "input_moved")

    # SPARE INPUT ON A LOGIC NET
    case = base.copy()
    case.drop_connection(low, spare, spare_inputs[0])
    case.add_connection(logic_net, spare, spare_inputs[0])
    case.write(folder, "input_on_logic_net")

    # SPARE OUTPUT JOINED TO A LOGIC NET
    case = base.copy()
    case.add_connection(logic_net, spare, "Y")
    case.write(folder, "output_joined")

    # SPARE MOVED 30 UM
    # It moves towards the middle of the die, so that it stays inside.
    index, _ = base.component(spare)
    x = int(re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) ", base.lines[index]).group(1))
    die = next(line for line in base.lines if line.startswith("DIEAREA"))
    die_xs = [int(value) for value in re.findall(r"\( (-?\d+) -?\d+ \)", die)]
    shift = 30 * base.units * (1 if x < (min(die_xs) + max(die_xs)) / 2 else -1)
    case = base.copy()
    case.edit_component(spare, r"(\+ (?:PLACED|FIXED) \( )(-?\d+)", r"\g<1>%d" % (x + shift))
    case.write(folder, "spare_moved")

    # LOGIC CELL FAR FROM EVERY GROUP
    # The groups cover the whole core, so the cell goes 60 um beyond the
    # die's east edge to be farther than the limit from every spare.
    case = base.copy()
    case.edit_component(logic_cell, r"(\+ (?:PLACED|FIXED) \( )(-?\d+)", r"\g<1>%d" % (max(die_xs) + 60 * base.units))
    case.write(folder, "logic_far")

    # REGISTER FAR FROM EVERY GROUP
    case = base.copy()
    case.edit_component(register, r"(\+ (?:PLACED|FIXED) \( )(-?\d+)", r"\g<1>%d" % (max(die_xs) + 60 * base.units))
    case.write(folder, "register_far")

    # SPARE DELETED
    case = base.copy()
    case.delete_component(spare)
    case.write(folder, "spare_deleted")

    # TIE CELL DELETED
    case = base.copy()
    case.delete_component(tie)
    case.write(folder, "tie_deleted")

    # TIE OUTPUT ON A NET OF ITS OWN
    case = base.copy()
    case.drop_connection(low, tie, tie_pins[0])
    case.insert("NETS", f"    - {group}_cut ( {tie} {tie_pins[0]} ) + USE SIGNAL ;")
    case.write(folder, "tie_cut")

    # ANOTHER DRIVE STRENGTH
    case = base.copy()
    stronger = re.sub(r"x(\d+)_", lambda match: f"x{int(match.group(1)) + 1}_", spare_master, count=1)
    case.edit_component(spare, r"^(\s*- \S+ )\S+", r"\g<1>" + stronger)
    case.write(folder, "wrong_master")

    # SPARE OUTSIDE THE PLAN
    case = base.copy()
    index, _ = base.component(spare)
    case.insert("COMPONENTS", base.lines[index].replace(f"- {spare} ", f"- {group}_inverter_99 ", 1))
    case.write(folder, "extra_spare")

    # SPARE UNPLACED
    case = base.copy()
    case.edit_component(spare, r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", "+ UNPLACED")
    case.write(folder, "unplaced_spare")

    # UNREADABLE NET LINE
    case = base.copy()
    first, _ = case.net_span(low)
    case.lines[first] = case.lines[first].replace(f"( {tie} {tie_pins[0]} )", f"( {tie} {tie_pins[0]}", 1)
    case.write(folder, "garbled_net_line")

    # UNREADABLE COMPONENT LINE
    case = base.copy()
    case.edit_component(logic_cell, r"\+ (PLACED|FIXED) ", r"+ \g<1>_AT ")
    case.write(folder, "garbled_component_line")

    # MASTER WITHOUT A LEF MACRO
    case = base.copy()
    case.edit_component(logic_cell, r"^(\s*- \S+ )\S+", r"\g<1>NOSUCHCELL_ASAP7_75t_R")
    case.write(folder, "unknown_master")


if __name__ == "__main__":
    main()
