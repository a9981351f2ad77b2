"""A copy of a changed top whose used spare flop has its clock pin back on its group's tie net."""

import re
import sys

source_def, used_list, out = sys.argv[1:4]

with open(used_list) as source:
    flops = [line.strip() for line in source if "_flop_" in line]
if not flops:
    sys.exit("used_case: the list names no spare flop")
flop = flops[0]
group = re.match(r"(spare_.+_\d+_\d+)_flop_\d+$", flop).group(1)

with open(source_def) as source:
    text = source.read()
pin = f"( {flop} CLK )"
if text.count(pin) != 1:
    sys.exit(f"used_case: {pin} is not in {source_def} once")
text = text.replace(pin, "")
tie = re.compile(rf"^(\s*- {re.escape(group)}_low\b)", re.M)
if not tie.search(text):
    sys.exit(f"used_case: no net {group}_low")
text = tie.sub(lambda match: f"{match.group(1)} {pin}", text, count=1)
with open(out, "w") as target:
    target.write(text)
print(f"used_case: {flop}/CLK moved onto {group}_low")
