#!/usr/bin/env python3
"""Checks that a level's 8 GBd design description is its 9 GBd one at 1.0 ns.

The two descriptions must name the same RTL, bench, resets, macros and
everything else. Only two things may differ: every clock of the 8 GBd
description has period_ns and target_ns of 1.0 where the 9 GBd one has
0.888, and its flow constraints are the level's 8 GBd functional
constraints. Prints PASS or FAIL with the first difference, and exits 1 on
a failure or an input that can't be read.

    check_grade_design.py --level edc_lane designs/edc_lane.json designs/edc_lane_8gbd.json
"""
import argparse
import copy
import json
import sys


def read(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        print("FAIL inputs: %s can't be read: %s" % (path, error))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("nine")
    parser.add_argument("eight")
    args = parser.parse_args()
    nine, eight = read(args.nine), read(args.eight)

    expected = copy.deepcopy(nine)
    for clock in expected.get("clocks") or []:
        if clock.get("period_ns") != 0.888 or clock.get("target_ns") != 0.888:
            print("FAIL nine: clock %s of %s is not at 0.888 ns" % (clock.get("port"), args.nine))
            sys.exit(1)
        clock["period_ns"] = 1.0
        clock["target_ns"] = 1.0
    if (expected.get("flow") or {}).get("sdc") != ["constraints/%s.func.sdc" % args.level]:
        print("FAIL nine: %s does not name constraints/%s.func.sdc alone" % (args.nine, args.level))
        sys.exit(1)
    expected["flow"]["sdc"] = ["constraints/%s_8gbd.func.sdc" % args.level]

    for key in sorted(set(expected) | set(eight)):
        if expected.get(key) != eight.get(key):
            print("FAIL grade: %s differs from %s in '%s' beyond the period and the constraints"
                  % (args.eight, args.nine, key))
            sys.exit(1)
    print("PASS grade: %s is %s with its clocks at 1.0 ns and the 8 GBd constraints" % (args.eight, args.nine))


if __name__ == "__main__":
    main()
