#!/usr/bin/env python3
"""Counts the threshold-voltage flavours of the placed standard cells and holds SLVT to its share."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], metavar="DEF:COPIES",
                        help="a hardened block's placed DEF and how many copies the level holds")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of cells")
    options = parser.parse_args()

    counts = Counter()
    for path, copies in [(options.def_file, 1)] + [(entry.rsplit(":", 1)[0], int(entry.rsplit(":", 1)[1])) for entry in options.block]:
        text = open(path).read()
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            print(f"FAIL  no COMPONENTS section in {path}")
            return 1
        for master in re.findall(r"^\s*- \S+ (\S+)", section[1], re.M):
            if PHYSICAL.match(master):
                continue
            flavour = next((name for suffix, name in FLAVOURS.items() if master.endswith(suffix)), None)
            if flavour:
                counts[flavour] += copies
    total = sum(counts.values())
    if total == 0:
        print("FAIL  no standard cells found")
        return 1
    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{name} {counts[name]}" for name in ("RVT", "LVT", "SLVT", "SRAM") if counts[name])
    passed = share <= options.slvt_limit
    print(f"{'PASS' if passed else 'FAIL'}  SLVT {share:.1f}% of {total} cells (limit {options.slvt_limit:g}%): {mix}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
