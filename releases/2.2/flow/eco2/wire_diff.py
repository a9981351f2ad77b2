"""Nets, layers and vias whose wiring differs between two routed DEFs of one design."""

import argparse
import re
import sys


def sections(path, name):
    with open(path) as source:
        text = source.read()
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        sys.exit(f"wire_diff: {path} has no {name} section")
    nets = {}
    for entry in text[start.end():end.start()].split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = entry.split(None, 2)
        nets[head[1]] = entry
    return nets


def wiring(entry):
    """The net's wire and via shapes as a set, each with its layer or via."""
    shapes = set()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", part)
        if not tokens:
            continue
        layer = tokens[0]
        rest = [token for token in tokens[1:] if not token.startswith("+")]
        shapes.add((layer, " ".join(rest).split("+")[0].strip()))
    return shapes


def layers_of(shapes):
    used = set()
    for layer, rest in shapes:
        used.add(layer)
        for token in rest.split():
            if not token.startswith("(") and not re.fullmatch(r"-?\d+|\*|\)|RECT|MASK|\d", token):
                used.add(token)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--touched", help="the nets whose pins the change moved, one a line; any other rewired net fails")
    arguments = parser.parse_args()

    start = sections(arguments.start, "NETS")
    final = sections(arguments.final, "NETS")
    start_special = sections(arguments.start, "SPECIALNETS")
    final_special = sections(arguments.final, "SPECIALNETS")

    changed = []
    layers = {}
    for name in sorted(set(start) | set(final)):
        before = wiring(start.get(name, ""))
        after = wiring(final.get(name, ""))
        if before != after:
            changed.append(name)
            for layer in layers_of(before ^ after):
                layers.setdefault(layer, []).append(name)
    special = [name for name in sorted(set(start_special) | set(final_special))
               if wiring(start_special.get(name, "")) != wiring(final_special.get(name, ""))]

    with open(arguments.out, "w") as out:
        out.write(f"nets_rewired {len(changed)}\n")
        for name in changed:
            out.write(f"net {name}\n")
        for layer in sorted(layers):
            out.write(f"layer {layer} {len(layers[layer])}\n")
        out.write(f"special_nets_changed {len(special)}\n")
        for name in special:
            out.write(f"special {name}\n")
    print(f"wire_diff: {len(changed)} nets rewired on {' '.join(sorted(layers))}; {len(special)} special nets changed")

    # Only the nets whose pins the change moved may differ, and no special
    # net, the supply grid among them.
    failed = False
    if special:
        print(f"FAIL special: {len(special)} special nets changed: {' '.join(special[:5])}")
        failed = True
    if arguments.touched:
        with open(arguments.touched) as source:
            touched = {line.strip() for line in source if line.strip()}
        others = [name for name in changed if name not in touched]
        if others:
            print(f"FAIL others: {len(others)} nets rewired that the change did not touch: {' '.join(others[:5])}")
            failed = True
        else:
            print(f"PASS others: every rewired net is one of the {len(touched)} that the change touched")
    if not failed:
        print("PASS special: no special net changed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
