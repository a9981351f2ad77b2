#!/usr/bin/env python3
"""Write the flat timing check's case constraints from the functional SDC."""

import argparse
import pathlib
import re
import sys

# core_clk at either grade's period: 888 ps (9 GBd) or 1000 ps (8 GBd)
CORE_CLOCK = re.compile(r"^(create_clock -name core_clk -period )(?:888|1000)( .*)$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    text = args.sdc.read_text()
    short, count = CORE_CLOCK.subn(r"\g<1>600\g<2>", text)
    if count != 1:
        sys.exit(f"{args.sdc} defines core_clk at a grade's period {count} times, not once")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "short_period.func.sdc").write_text(short)


if __name__ == "__main__":
    main()
