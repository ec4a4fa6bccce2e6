#!/usr/bin/env python3
"""Fails on negative slack at a flow stage unless signoff/pending lists it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("log")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    text = open(options.log).read()
    found = re.findall(r"^Placement: worst slack (-?[\d.]+) ps, total negative slack (-?[\d.]+) ps", text, re.M)
    if not found:
        print(f"FAIL  {options.level} {options.stage}: no final slack line in {options.log}")
        return 1
    worst, total = (float(value) for value in found[-1])
    key = f"{options.level}:flow:{options.stage}"
    try:
        rows = [line.split()[0] for line in open(options.pending) if line.strip() and not line.startswith("#")]
    except FileNotFoundError:
        rows = []
    listed = key in rows
    passed = worst >= 0 or listed
    note = " (listed in the pending file)" if worst < 0 and listed else ""
    print(f"{'PASS' if passed else 'FAIL'}  {options.level} {options.stage}: worst slack {worst:.1f} ps, total {total:.1f} ps{note}")
    if worst >= 0 and listed:
        print(f"FAIL  {key} is listed as pending but nothing fails under it")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
