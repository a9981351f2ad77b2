"""Broken copies of a metal-only change's DEF for the held-wire check.

via_moved.def moves one via of the first untouched routed net by one
database unit. wire_lost.def drops a release 2.0 wire that a touched net
still needs: the longest segment of a touched net that the start layout
also has.
"""

import re
import sys

start_def, final_def, touched_list, out = sys.argv[1:5]

with open(touched_list) as source:
    touched = {line.strip() for line in source if line.strip()}
with open(final_def) as source:
    text = source.read()
with open(start_def) as source:
    start_text = source.read()

nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS")
blocks = list(re.finditer(r"^    - (\S+) .*?;\s*$", text[nets_start:nets_end], re.M | re.S))


def span(match):
    return nets_start + match.start(), nets_start + match.end()


held = next((m for m in blocks if m.group(1) not in touched and re.search(r"\) VIA\d+", m.group(0))), None)
if held is None:
    sys.exit("held_cases: no untouched net with a via")
start, end = span(held)
block = text[start:end]
via = re.search(r"\( (\d+) (\d+) \) (VIA\d+)", block)
moved = block[: via.start()] + f"( {int(via.group(1)) + 1} {via.group(2)} ) {via.group(3)}" + block[via.end():]
with open(f"{out}/via_moved.def", "w") as target:
    target.write(text[:start] + moved + text[end:])
print(f"held_cases: {held.group(1)}: {via.group(0)} moved by one unit")

segment = re.compile(r"\n      NEW (M\d) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)")
best = None
for match in blocks:
    if match.group(1) not in touched:
        continue
    old = re.search(rf"^    - {re.escape(match.group(1))} .*?;\s*$", start_text, re.M | re.S)
    if old is None:
        continue
    for wire in segment.finditer(match.group(0)):
        if wire.group(0) not in old.group(0):
            continue
        x1, y1 = int(wire.group(2)), int(wire.group(3))
        x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
        y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
        length = abs(x2 - x1) + abs(y2 - y1)
        if best is None or length > best[0]:
            best = (length, match, wire)
if best is None:
    sys.exit("held_cases: no segment in a touched net")
length, match, wire = best
start, end = span(match)
block = text[start:end]
cut = block[: wire.start()] + block[wire.end():]
with open(f"{out}/wire_lost.def", "w") as target:
    target.write(text[:start] + cut + text[end:])
print(f"held_cases: {match.group(1)}: {wire.group(0).strip()} removed")
