"""Write the top's bump feed points into its sign-off configuration.

The power grid step writes one line per feed point (net, layer, x, y in um)
to bump_sources.txt. This rewrites the [power] table of the configuration
with those points, so that the IR analysis is fed where the bumps are.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py BUMP_SOURCES CONFIGURATION")
    sources_path, config_path = sys.argv[1:]

    points = {}
    with open(sources_path) as sources:
        for number, line in enumerate(sources, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit(f"power_sources: line {number} of {sources_path} is not a net, a layer and two coordinates")
            net, layer, x, y = fields
            points.setdefault(net, []).append((layer, float(x), float(y)))
    for net in ("VDD", "VSS"):
        if not points.get(net):
            sys.exit(f"power_sources: no feed point for {net} in {sources_path}")

    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        entries = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net]]
        for start in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    block = "\n".join(lines) + "\n"

    with open(config_path) as config:
        text = config.read()
    pattern = re.compile(r"^\[power\]\n.*?^sources\.VSS = \[\n.*?^\]\n", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"power_sources: {config_path} holds no single [power] table with sources.VDD and sources.VSS")
    text = pattern.sub(lambda match: block, text)
    with open(config_path, "w") as config:
        config.write(text)
    print(f"power_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points written to {config_path}")


if __name__ == "__main__":
    main()
