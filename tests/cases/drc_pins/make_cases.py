#!/usr/bin/env python3
import json
import os
import sys

TABLE_RULE = "M4.W.3"


def write_case(folder, name, report, lines):
    drc = os.path.join(folder, name, "drc")
    os.makedirs(drc)
    with open(os.path.join(folder, name, "report.json"), "w") as handle:
        json.dump(report, handle)
    if lines is not None:
        with open(os.path.join(drc, "violations.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_cases.py DRC_FOLDER CASE_FOLDER")
    source, folder = sys.argv[1:]
    with open(os.path.join(source, "..", "report.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(source, "violations.txt")) as handle:
        lines = handle.read().splitlines()
    first = next((index for index, line in enumerate(lines) if line.split()[0] == TABLE_RULE), None)
    if first is None:
        sys.exit(f"make_cases: {source} holds no {TABLE_RULE} marker to move")
    rule, x1, y1, x2, y2 = lines[first].split()

    # UNBROKEN
    write_case(folder, "base", report, lines)

    # MARKER BETWEEN TWO SUPPLY STRIPES
    # The stripes are 0.096 um tall on a 0.384 um pitch, so 0.192 um up
    # puts the marker in the gap, clear of every pin.
    moved = list(lines)
    moved[first] = f"{rule} {x1} {float(y1) + 0.192:.4f} {x2} {float(y2) + 0.192:.4f}"
    write_case(folder, "moved_marker", report, moved)

    # MARKER OF ANOTHER RULE
    # One table marker becomes a spacing marker, and the report fails that
    # rule too, as the sign-off would.
    other = list(lines)
    other[first] = f"M4.S.2 {x1} {y1} {x2} {y2}"
    other_report = json.loads(json.dumps(report))
    other_report["checks"]["drc"]["items"].append(
        {"name": "rule/M4.S.2", "status": "fail", "text": "1 of 'M4 spacing' in lowari_edc"})
    write_case(folder, "other_rule", other_report, other)

    # MARKER THAT THE REPORT DOES NOT COUNT
    write_case(folder, "uncounted_marker", report, lines + ["M2.W.1 10.000 200.000 10.000 200.096"])

    # UNREADABLE LINE
    garbled = list(lines)
    garbled[first] = f"{rule} {x1} {y1}"
    write_case(folder, "garbled_line", report, garbled)

    # MISSING MARKER FILE
    write_case(folder, "missing_markers", report, None)

    # ANOTHER TOP LAYOUT
    other_layout = json.loads(json.dumps(report))
    for name in other_layout["inputs"]:
        if name.endswith(".def"):
            other_layout["inputs"][name] = "0" * 64
    write_case(folder, "other_layout", other_layout, lines)


if __name__ == "__main__":
    main()
