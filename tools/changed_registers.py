"""Registers whose next state differs, from the equivalence report of two netlists."""

import argparse
import json
import re
import sys


def new_registers(report):
    """Registers of the new netlist with no partner in the old one, or None."""
    if report.get("verdict") != "INCONCLUSIVE":
        return None
    codes = {reason.get("code") for reason in report.get("reasons", [])}
    unmatched = report.get("diagnosis", {}).get("unmatched", [])
    if codes != {"unmatched-registers"} or not unmatched:
        return None
    if any(entry.get("design") != "candidate" or entry.get("cause") != "no partner" for entry in unmatched):
        return None
    return sorted(entry["register"] for entry in unmatched)


def differences(report, status):
    if status != 1:
        sys.exit(f"changed_registers: the proof ended with exit {status}, not 1 (not equivalent)")
    comparison = report.get("comparison", {})
    if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("differences_truncated") is not False:
        sys.exit("changed_registers: the report holds no complete list of differences")
    found = comparison.get("differences", [])
    if not found or len(found) != comparison.get("differences_found"):
        sys.exit("changed_registers: the number of differences does not match the list")
    registers = set()
    for difference in found:
        golden = difference.get("golden", "")
        candidate = difference.get("candidate", "")
        if golden != candidate or not candidate.endswith(":data"):
            sys.exit(f"changed_registers: {golden} / {candidate} is not the data input of one register")
        registers.add(candidate[: -len(":data")])
    return registers


def hold(netlist, registers, value, out):
    """A copy of the netlist with each new register's output held at value."""
    with open(netlist) as source:
        text = source.read()
    for register in registers:
        escaped = "\\" + register if not re.fullmatch(r"\w+", register) else register
        pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(escaped) + r"\s*\((.*?)\);\n", re.S | re.M)
        match = pattern.search(text)
        if not match:
            sys.exit(f"changed_registers: {register} is not in {netlist}")
        outputs = dict(re.findall(r"\.(Q|QN)\(([^()]*)\)", match.group(2)))
        if not outputs:
            sys.exit(f"changed_registers: {register} drives no Q or QN")
        lines = "".join(f"  assign {net.strip()} = 1'b{value if pin == 'Q' else 1 - value};\n"
                        for pin, net in outputs.items())
        text = text[: match.start()] + lines + text[match.end():]
    with open(out, "w") as target:
        target.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="the new netlist, copied with new registers held")
    parser.add_argument("--held", nargs=2, action="append", default=[], metavar=("REPORT", "STATUS"),
                        help="proofs of the copies with new registers held at 0 and at 1")
    arguments = parser.parse_args()

    with open(arguments.report) as source:
        report = json.load(source)
    added = new_registers(report) if arguments.status == 2 else None

    # A register that the old netlist lacks leaves the proof without an
    # answer. The new netlist is then proved twice more, with that register
    # held at 0 and at 1: a next state that equals the old one in both
    # copies does not depend on the register.
    if added is None:
        registers = differences(report, arguments.status)
    elif not arguments.held:
        if len(added) != 1:
            sys.exit(f"changed_registers: {len(added)} new registers; holding each at 0 and 1 proves only one")
        if not arguments.netlist:
            sys.exit("changed_registers: new registers, and no --netlist to hold them in")
        for value in (0, 1):
            hold(arguments.netlist, added, value, f"{arguments.netlist[:-2]}_held{value}.v")
        print(f"changed_registers: new register {added[0]}, proved again with it held at 0 and at 1")
        sys.exit(3)
    else:
        if len(arguments.held) != 2:
            sys.exit("changed_registers: the held proofs are not two")
        registers = set(added)
        for held_report, held_status in arguments.held:
            with open(held_report) as source:
                held = json.load(source)
            if int(held_status) == 0 and held.get("verdict") == "EQUIVALENT":
                continue
            registers |= differences(held, int(held_status))

    with open(arguments.out, "w") as out:
        for register in sorted(registers):
            out.write(register + "\n")
    print(f"changed_registers: {len(registers)} registers differ or are new")


if __name__ == "__main__":
    main()
