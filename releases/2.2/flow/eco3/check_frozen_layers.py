"""Check that a metal-only change's sign-off holds every layer outside its budget.

The budget is the layers line of the change file; the configuration's
[frozen] layers must name every metal, via and pad layer outside it.
"""
import argparse
import sys
import tomllib

MASKS = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 10)] + ["Pad"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()
    budgets = []
    with open(arguments.change) as source:
        for line in source:
            words = line.split("#")[0].split()
            if words and words[0] == "layers":
                budgets.append(words[1:])
    if len(budgets) != 1 or not budgets[0]:
        sys.exit(f"FAIL budget: {arguments.change} must have one layers line, it has {len(budgets)}")
    budget = set(budgets[0])
    unknown = budget - set(MASKS)
    if unknown:
        sys.exit(f"FAIL budget: {' '.join(sorted(unknown))} not a metal, via or pad layer")
    with open(arguments.config, "rb") as source:
        config = tomllib.load(source)
    frozen = config.get("frozen", {}).get("layers")
    if not frozen:
        sys.exit(f"FAIL frozen: {arguments.config} has no [frozen] layers")
    missing = [layer for layer in MASKS if layer not in budget and layer not in frozen]
    if missing:
        sys.exit(f"FAIL frozen: {' '.join(missing)} outside the budget but not held by {arguments.config}")
    print(f"PASS frozen: every layer outside the budget ({' '.join(layer for layer in MASKS if layer not in budget)}) is held;"
          f" also held inside it: {' '.join(layer for layer in frozen if layer in budget) or 'none'}")


if __name__ == "__main__":
    main()
