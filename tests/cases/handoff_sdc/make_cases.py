#!/usr/bin/env python3
import os
import re
import sys

# Each case changes one thing in a copy of the lane's functional SS hand-off
# constraints, and cases.txt names the rule that it must fail. The
# constraints are built, so the cases are written into the build folder at
# every run. The make rule adds the sign-off constraints themselves and the
# FF constraints. An edit that finds nothing to change stops the generator.

DELAY = r"^(set_(input|output)_delay -clock \S+ -m(?:ax|in) )(-?[\d.]+)"


def edit(text, pattern, replacement, case):
    result, found = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if not found:
        sys.exit("make_cases: %s: nothing matches %s" % (case, pattern))
    return result


def main():
    source, folder = sys.argv[1:3]
    with open(source) as handle:
        constraints = handle.read()
    mean = re.search(r"mean \S+ arrival at \S+ is ([\d.]+) ps", constraints)
    if not mean:
        sys.exit("make_cases: %s gives no mean arrival" % source)
    mean = float(mean.group(1))
    cases = {}

    # THE BUDGETS WITHOUT THE ARRIVAL
    # Every port delay at its budget as written in the sign-off constraints,
    # counted from the clock's edge at the pin.
    def unshifted(match):
        value = float(match.group(3))
        return "%s%.1f" % (match.group(1), value - mean if match.group(2) == "input" else value + mean)
    cases["no_arrival.sdc"] = edit(constraints, DELAY, unshifted, "no_arrival")

    # LOST OUTPUT DELAYS
    cases["lost_outputs.sdc"] = edit(constraints, r"^set_output_delay -clock core_clk .*\n", "", "lost_outputs")

    for name, text in cases.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
