#!/usr/bin/env python3
import re
import sys


def edit(text, pattern, replacement, case):
    result, found = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if found != 1:
        sys.exit("make_cases: %s: %d matches of %s, not 1" % (case, found, pattern))
    return result


def main():
    log, folder = sys.argv[1:3]
    with open(log) as handle:
        text = handle.read()

    # Lane 2's figure left out, and lane 3 one cycle later than the others.
    cases = {
        "missing_figure": edit(text, r"^FIGURE latency_lane2_cycles .*\n", "", "missing_figure"),
        "unequal_lanes": edit(text, r"^(FIGURE latency_lane3_cycles )(\d+)$",
                              lambda match: match.group(1) + str(int(match.group(2)) + 1), "unequal_lanes"),
    }
    for name, content in cases.items():
        with open("%s/%s.log" % (folder, name), "w") as handle:
            handle.write(content)


if __name__ == "__main__":
    main()
