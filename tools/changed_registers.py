"""Registers whose next state differs, from the equivalence report of two netlists."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.status != 1:
        sys.exit(f"changed_registers: the proof ended with exit {arguments.status}, not 1 (not equivalent)")
    with open(arguments.report) as source:
        report = json.load(source)
    comparison = report.get("comparison", {})
    if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("differences_truncated") is not False:
        sys.exit("changed_registers: the report holds no complete list of differences")
    differences = comparison.get("differences", [])
    if not differences or len(differences) != comparison.get("differences_found"):
        sys.exit("changed_registers: the number of differences does not match the list")
    registers = []
    for difference in differences:
        golden = difference.get("golden", "")
        candidate = difference.get("candidate", "")
        if golden != candidate or not candidate.endswith(":data"):
            sys.exit(f"changed_registers: {golden} / {candidate} is not the data input of one register")
        registers.append(candidate[: -len(":data")])
    with open(arguments.out, "w") as out:
        for register in sorted(set(registers)):
            out.write(register + "\n")
    print(f"changed_registers: {len(set(registers))} registers differ")


if __name__ == "__main__":
    main()
