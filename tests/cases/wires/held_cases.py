"""Broken copies of a metal-only change's DEF for the held-wire check.

via_moved.def moves one via of the first untouched routed net by one
database unit. wire_lost.def drops a release 2.0 wire that a touched net
still needs: the longest segment of a touched net that the start layout
also has. The other cases are described where they are written.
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


def replace_block(source_text, net, new_block):
    found = re.search(rf"^    - {re.escape(net)} .*?;\s*$", source_text, re.M | re.S)
    return source_text[: found.start()] + new_block + source_text[found.end():]


def block_of(source_text, net):
    found = re.search(rf"^    - {re.escape(net)} .*?;\s*$", source_text, re.M | re.S)
    if found is None:
        sys.exit(f"held_cases: net {net} is not in the DEF")
    return found.group(0)


def routes(block):
    return [" ".join(line.split()) for line in re.findall(r"(?:\+ ROUTED|NEW) ([^\n;]+)", block)]

# stub_kept.def puts back every release 2.0 wire that a touched net lost, so
# that its stubs touch pins now on other nets.
lost_net = None
for name in sorted(touched):
    old = re.search(rf"^    - {re.escape(name)} .*?;\s*$", start_text, re.M | re.S)
    if old is None or name not in text:
        continue
    missing = [route for route in routes(old.group(0)) if route not in routes(block_of(text, name))]
    if missing and (lost_net is None or len(missing) > len(lost_net[1])):
        lost_net = (name, missing)
if lost_net is None:
    sys.exit("held_cases: no touched net lost a wire")
name, missing = lost_net
block = block_of(text, name).rstrip().rstrip(";").rstrip()
kept = block + "".join(f"\n      NEW {route}" for route in missing) + " ;"
with open(f"{out}/stub_kept.def", "w") as target:
    target.write(replace_block(text, name, kept))
print(f"held_cases: {name}: {len(missing)} lost release 2.0 wires put back")

# dangling.def adds a 3 um dead end to the first vertical M3 wire of the
# first new net, and unrouted.def takes every wire off that net.
new_nets = sorted(name for name in touched if not re.search(rf"^    - {re.escape(name)} ", start_text, re.M))
if not new_nets:
    sys.exit("held_cases: the change has no new net")
name = new_nets[0]
block = block_of(text, name)
wire = re.search(r"NEW M3 \( (\d+) (\d+) \) \( \* (\d+) \)", block)
if wire is None:
    sys.exit(f"held_cases: {name} has no vertical M3 wire")
x, y1, y2 = int(wire.group(1)), int(wire.group(2)), int(wire.group(3))
low = min(y1, y2)
dangling = block.rstrip().rstrip(";").rstrip() + f"\n      NEW M3 ( {x} {low} ) ( * {low - 3000} ) ;"
with open(f"{out}/dangling.def", "w") as target:
    target.write(replace_block(text, name, dangling))
print(f"held_cases: {name}: M3 ( {x} {low} ) to ( {x} {low - 3000} ) added")
head = block.split("+ ROUTED")[0].rstrip()
with open(f"{out}/unrouted.def", "w") as target:
    target.write(replace_block(text, name, head + " ;"))
print(f"held_cases: {name}: every wire taken off")

# strap_moved.def moves one supply wire of SPECIALNETS by one track.
start = text.index("\nSPECIALNETS")
point = re.compile(r"\( (\d+) (\d+) \)").search(text, start)
moved = f"( {int(point.group(1)) + 144} {point.group(2)} )"
with open(f"{out}/strap_moved.def", "w") as target:
    target.write(text[: point.start()] + moved + text[point.end():])
print(f"held_cases: SPECIALNETS {point.group(0)} moved to {moved}")
