"""Broken copies for the rewiring check: a touched list without one net, and a DEF with a supply strap moved."""

import re
import sys

final_def, touched, out = sys.argv[1:4]

with open(touched) as source:
    names = [line.strip() for line in source if line.strip()]
with open(f"{out}/touched_short.txt", "w") as target:
    target.write("\n".join(names[1:]) + "\n")

with open(final_def) as source:
    text = source.read()
start = text.index("\nSPECIALNETS")
match = re.compile(r"\( (\d+) (\d+) \)").search(text, start)
if not match:
    sys.exit("make_cases: no wire in SPECIALNETS")
moved = f"( {int(match.group(1)) + 144} {match.group(2)} )"
with open(f"{out}/strap_moved.def", "w") as target:
    target.write(text[: match.start()] + moved + text[match.end():])
print(f"make_cases: {names[0]} left out of the list; {match.group(0)} moved to {moved} in SPECIALNETS")
