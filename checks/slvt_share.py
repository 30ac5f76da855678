#!/usr/bin/env python3
"""SLVT share of the standard cells in each level and in the whole block."""

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    """Cell names of the instances in a DEF or a Verilog netlist."""
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M)


def count(path):
    cells = 0
    slvt = 0
    for master in masters(path):
        match = CELL.search(master)
        if not match or PHYSICAL.match(master):
            continue
        cells += 1
        if match.group(1) == "SL":
            slvt += 1
    if cells == 0:
        raise ValueError(f"{path} holds no standard cells")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="scale_engine netlist or DEF")
    parser.add_argument("--top", required=True, help="tld netlist or DEF, engines as blocks")
    parser.add_argument("--engines", type=int, default=4)
    parser.add_argument("--limit", type=float, default=32.0, help="percent of the cells")
    options = parser.parse_args()

    try:
        engine = count(options.engine)
        top = count(options.top)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Whole block
    whole = (options.engines * engine[0] + top[0], options.engines * engine[1] + top[1])
    rows = [("scale_engine", options.engine, *engine), ("tld", options.top, *top),
            (f"block ({options.engines} engines + top)", "", *whole)]
    print(f"{'level':28} {'cells':>8} {'SLVT':>7} {'share':>7}  source")
    for name, source, cells, slvt in rows:
        print(f"{name:28} {cells:8d} {slvt:7d} {100.0 * slvt / cells:6.1f}%  {source}")

    share = 100.0 * whole[1] / whole[0]
    if share > options.limit:
        print(f"FAIL SLVT share {share:.1f}% of the block is above {options.limit:g}%")
        return 1
    print(f"SLVT share {share:.1f}% of the block is within {options.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
