"""A routed scratch design with one wire outside the layer budget.

Adds an M5 wire and the VIA45 under it at the first M4 point of the first
net that the plan routes on from its kept wires (grow), so that the
splice must refuse it and name that net.
"""

import json
import re
import sys

routed_def, plan_file, out_def = sys.argv[1:4]

with open(plan_file) as source:
    plan = json.load(source)
grow = sorted(name for name, entry in plan["nets"].items() if entry["mode"] == "grow")
with open(routed_def) as source:
    text = source.read()
for name in grow:
    found = re.search(rf"^    - {re.escape(name)} .*?;\s*$", text, re.M | re.S)
    point = found and re.search(r"NEW M4 \( (\d+) (\d+) \)", found.group(0))
    if point:
        break
else:
    sys.exit("splice_cases: no grown net with an M4 wire")
x, y = int(point.group(1)), int(point.group(2))
block = found.group(0).rstrip().rstrip(";").rstrip()
block += f"\n      NEW M4 ( {x} {y} ) VIA45\n      NEW M5 ( {x} {y} ) ( * {y + 2000} ) ;"
with open(out_def, "w") as target:
    target.write(text[: found.start()] + block + text[found.end():])
print(f"splice_cases: {name}: VIA45 and M5 ( {x} {y} ) to ( {x} {y + 2000} ) added")
