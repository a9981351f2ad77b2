#!/usr/bin/env python3
import os
import re
import sys

# Each case changes one thing in a copy of the top's hand-off abstract, or
# is the abstract as the layout tool writes it, and cases.txt names the rule
# that it must fail. The abstract is built, so the
# cases are written into the build folder at every run. An edit that finds
# nothing to change stops the generator, so that no case can silently equal
# the unbroken abstract.


def edit(text, pattern, replacement, case):
    result, found = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE | re.DOTALL)
    if not found:
        sys.exit("make_cases: %s: nothing matches %s" % (case, pattern))
    return result


def pin_rect(name):
    return r"(PIN %s\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;)" % re.escape(name)


def move(match, dx, dy):
    x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
    return "%s%.3f %.3f %.3f %.3f%s" % (match.group(1), x0 + dx, y0 + dy, x1 + dx, y1 + dy, match.group(6))


def main():
    source, blocked, folder = sys.argv[1:4]
    with open(source) as handle:
        abstract = handle.read()
    cases = {}

    # THE LAYOUT TOOL'S OWN ABSTRACT
    # It blocks every layer over the whole bounding box, the notch too.
    with open(blocked) as handle:
        cases["blocked.lef"] = handle.read()

    # A PIN IN THE NOTCH
    # The clock pin moved 20 um up from the notch edge, into the notch.
    cases["pin_in_notch.lef"] = edit(abstract, pin_rect("core_clk"), lambda m: move(m, 0, 20), "pin_in_notch")

    # AN OBSTRUCTION IN THE NOTCH
    cases["obstruction_in_notch.lef"] = edit(
        abstract, r"^(    LAYER M3 ;\n)", r"\g<1>     RECT  100 100 200 200 ;\n", "obstruction_in_notch")

    # A GAP IN AN OBSTRUCTION
    # M2 loses the rectangle of the west leg.
    cases["obstruction_gap.lef"] = edit(
        abstract, r"^(    LAYER M2 ;\n(?:     RECT .*?\n)*?)     RECT  0 85\.86 63\.072 254\.88 ;\n", r"\g<1>", "obstruction_gap")

    # A CLOSED PIN OPENING
    # M5 closed over the opening to the clock pin beside the notch.
    cases["closed_opening.lef"] = edit(
        abstract, r"^(    LAYER M5 ;\n)", r"\g<1>     RECT  0 0 634.608 85.86 ;\n", "closed_opening")

    # A PIN OFF ITS EDGE
    # A configuration input moved 5 um east of the west edge.
    cases["pin_off_edge.lef"] = edit(abstract, pin_rect("cfg_in_valid"), lambda m: move(m, 5, 0), "pin_off_edge")

    # A WRONG SIZE
    cases["wrong_size.lef"] = edit(abstract, r"SIZE 634\.608 BY 254\.88 ;", "SIZE 634.608 BY 250 ;", "wrong_size")

    # A LOST SUPPLY PIN
    cases["no_ground.lef"] = edit(abstract, r"USE GROUND ;", "USE SIGNAL ;", "no_ground")

    for name, text in cases.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
