#!/usr/bin/env python3
import re
import sys


def edit(text, pattern, replacement, case):
    result, found = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if found == 0:
        sys.exit("make_cases: %s: no match of %s" % (case, pattern))
    return result


def main():
    log, folder = sys.argv[1:3]
    with open(log) as handle:
        text = handle.read()

    # Lane 2's figure left out, lane 3 one cycle later than the others, every
    # lane at 15 cycles, two misses in lane 1 and five words compared in lane 0.
    cases = {
        "missing_figure": edit(text, r"^FIGURE fifo_to_ser_lane2_cycles .*\n", "", "missing_figure"),
        "unequal_lanes": edit(text, r"^(FIGURE fifo_to_ser_lane3_cycles )(\d+)$",
                              lambda match: match.group(1) + str(int(match.group(2)) + 1), "unequal_lanes"),
        "over_limit": edit(text, r"^(FIGURE fifo_to_ser_lane\d_cycles )\d+$", r"\g<1>15", "over_limit"),
        "misses": edit(text, r"^(FIGURE fifo_to_ser_lane1_misses )\d+$", r"\g<1>2", "misses"),
        "few_words": edit(text, r"^(FIGURE fifo_to_ser_lane0_data_words )\d+$", r"\g<1>5", "few_words"),
    }
    for name, content in cases.items():
        with open("%s/%s.log" % (folder, name), "w") as handle:
            handle.write(content)


if __name__ == "__main__":
    main()
