#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

# Hold repair names each cell that it adds hold<number>, and no other step uses that name. Cell area is
# that of the standard cells, without taps, fillers, decaps and macros.
HOLD = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if re.search(r"CLASS BLOCK", body):
                blocks.add(name)
            elif size:
                sizes[name] = float(size[1]) * float(size[2])
    return sizes, blocks


def read_def(path, sizes, blocks):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"no COMPONENTS section in {path}")
    level = {"cells": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0, "hold_masters": Counter(), "blocks": Counter()}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section[1], re.M):
        if master in blocks:
            level["blocks"][master] += 1
            continue
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for {master} of {name}")
        level["cells"] += 1
        level["area"] += sizes[master]
        if HOLD.match(name):
            level["hold_cells"] += 1
            level["hold_area"] += sizes[master]
            level["hold_masters"][master] += 1
    if not level["cells"]:
        raise ValueError(f"no standard cells in {path}")
    return level


def judge(key, hold_area, area, cells, limit):
    share = 100.0 * hold_area / area
    passed = share < limit
    print(f"FIGURE {key} {share:.2f} (under {limit:g}, {cells} hold cells, {hold_area:.1f} of {area:.1f} um2) "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="routed DEF of a hardened block that the level places")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--limit", type=float, default=7.0, help="percent of cell area")
    options = parser.parse_args()

    sizes, blocks = read_lef(options.lef)
    try:
        level = read_def(options.def_file, sizes, blocks)
        inner = {master: read_def(path, sizes, blocks)
                 for master, path in (entry.split("=", 1) for entry in options.block)}
    except (OSError, ValueError) as error:
        print(f"FAIL  {options.level}/hold_buffer_pct: {error}")
        return 1
    masters = ", ".join(f"{master} {count}" for master, count in level["hold_masters"].most_common())
    print(f"NOTE   {options.level}: {level['cells']} standard cells, hold cells {masters or 'none'}")

    passed = judge(f"{options.level}/hold_buffer_pct", level["hold_area"], level["area"], level["hold_cells"], options.limit)
    if inner:
        hold_area, area, cells = level["hold_area"], level["area"], level["hold_cells"]
        for master, block in inner.items():
            copies = level["blocks"][master]
            if not copies:
                print(f"FAIL  {options.level}/block_hold_buffer_pct: no instance of {master} in {options.def_file}")
                return 1
            print(f"NOTE   {options.level}: {copies} copies of {master}")
            hold_area += copies * block["hold_area"]
            area += copies * block["area"]
            cells += copies * block["hold_cells"]
        passed &= judge(f"{options.level}/block_hold_buffer_pct", hold_area, area, cells, options.limit)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
