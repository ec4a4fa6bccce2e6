#!/usr/bin/env python3
"""Fails on negative slack or router violations at a flow stage unless signoff/pending lists them."""

import argparse
import re
import sys

# FIGURES BY STAGE
# Each stage's log prints its own summary lines; a missing line fails the check.
PATTERNS = {
    "place": [("setup", r"^Placement: worst slack (-?[\d.]+) ps, total negative slack", 0.0)],
    "route": [
        ("setup", r"^Route: extracted, slow corner, setup (-?[\d.]+) ps", 0.0),
        ("hold", r"^Route: extracted, (?:slow|fast) corner, setup -?[\d.]+ ps \(TNS -?[\d.]+\), hold (-?[\d.]+) ps", 0.0),
        ("drc", r"^Route: (\d+) router violations after fill", None),
    ],
    "eco": [
        ("setup", r"^ECO: final, slow corner, setup (-?[\d.]+) ps", 0.0),
        ("hold", r"^ECO: final, (?:slow|fast) corner, setup -?[\d.]+ ps \(TNS -?[\d.]+\), hold (-?[\d.]+) ps", 0.0),
        ("drc", r"^ECO: (\d+) router violations after fill", None),
    ],
    # The top's hold stage judges the sign-off extraction of the ECO stage's layout, once padded and sized.
    "hold": [
        ("setup", r"^Hold: padded and resized, slow corner, setup (-?[\d.]+) ps", 0.0),
        ("hold", r"^Hold: padded and resized, (?:slow|fast) corner, setup -?[\d.]+ ps \(TNS -?[\d.]+\), hold (-?[\d.]+) ps", 0.0),
        ("drc", r"^Hold: (\d+) router violations after fill", None),
    ],
    # The top's vt stage judges the sign-off extraction of the hold stage's layout, once swapped.
    "vt": [
        ("setup", r"^Vt: final, slow corner, setup (-?[\d.]+) ps", 0.0),
        ("hold", r"^Vt: final, (?:slow|fast) corner, setup -?[\d.]+ ps \(TNS -?[\d.]+\), hold (-?[\d.]+) ps", 0.0),
        ("drc", r"^Vt: (\d+) router violations after fill", None),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage", choices=sorted(PATTERNS))
    parser.add_argument("log")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    text = open(options.log).read()
    try:
        rows = [line.split()[0] for line in open(options.pending) if line.strip() and not line.startswith("#")]
    except FileNotFoundError:
        rows = []
    failures = 0
    for item, pattern, floor in PATTERNS[options.stage]:
        found = re.findall(pattern, text, re.M)
        key = f"{options.level}/flow/{options.stage}_{item}"
        if not found:
            print(f"FAIL  {key}: no summary line in {options.log}")
            failures += 1
            continue
        values = [float(value) for value in found]
        worst = min(values) if floor is not None else values[-1]
        bad = worst < floor if floor is not None else worst > 0
        listed = key in rows
        if bad and not listed:
            print(f"FAIL  {key}: {worst:g}")
            failures += 1
        elif not bad and listed:
            print(f"FAIL  {key}: {worst:g}, listed as pending but nothing fails under it")
            failures += 1
        else:
            print(f"PASS  {key}: {worst:g}" + (" (listed in the pending file)" if bad else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
