#!/usr/bin/env python3

import argparse
import json
import re
import sys

# Standard-cell power counts every group but the macros and pads. The activity must cover 95% of the
# pins, and the activity file must span its state's window to within a clock period.
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COVERAGE = 0.95
WINDOW_SLACK_NS = 0.7


class InputError(Exception):
    pass


def read_state(state, power_path, activity_path, window_path):
    try:
        report = json.load(open(power_path))
        annotation = open(power_path.rsplit(".", 1)[0] + ".annotation").read()
        with open(activity_path) as activity:
            header = activity.read(4096)
        window = dict(line.split() for line in open(window_path) if line.strip())
    except (OSError, ValueError) as error:
        raise InputError(f"{state}: {error}")

    if any(group not in report or "total" not in report[group] for group in GROUPS):
        raise InputError(f"{state}: {power_path} lacks one of the groups {', '.join(GROUPS)}")
    counts = {source: int(count) for source, count in re.findall(r"^(\S+)\s+(\d+)$", annotation, re.M)}
    if "unannotated" not in counts or sum(counts.values()) == 0:
        raise InputError(f"{state}: no pin counts in the annotation report of {power_path}")
    coverage = 1 - counts["unannotated"] / sum(counts.values())

    duration = re.search(r"\(DURATION (\d+)\)", header)
    timescale = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns)\)", header)
    if not duration or not timescale or "start_ns" not in window or "end_ns" not in window:
        raise InputError(f"{state}: {activity_path} or {window_path} gives no time span")
    span_ns = int(duration[1]) * int(timescale[1]) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale[2]]
    window_ns = float(window["end_ns"]) - float(window["start_ns"])

    standard = report["Total"]["total"] - report["Macro"]["total"] - report["Pad"]["total"]
    return {"standard_mw": 1e3 * standard, "macro_mw": 1e3 * report["Macro"]["total"], "coverage": coverage,
            "span_ns": span_ns, "window_ns": window_ns}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--idle", nargs=3, required=True, metavar=("POWER", "ACTIVITY", "WINDOW"))
    parser.add_argument("--full", nargs=3, required=True, metavar=("POWER", "ACTIVITY", "WINDOW"))
    parser.add_argument("--limit", type=float, default=15.0, help="percent of full-load standard-cell power")
    options = parser.parse_args()

    try:
        idle = read_state("idle", *options.idle)
        full = read_state("full load", *options.full)
    except InputError as error:
        print(f"FAIL  {options.level}/idle_power_pct: {error}")
        return 1

    failures = 0
    for name, state in (("idle", idle), ("full load", full)):
        print(f"NOTE   {options.level} {name}: standard cells {state['standard_mw']:.3f} mW, macros "
              f"{state['macro_mw']:.3f} mW, activity on {100 * state['coverage']:.1f}% of the pins over "
              f"{state['span_ns']:.1f} ns of a {state['window_ns']:.1f} ns window")
        if state["coverage"] < COVERAGE:
            print(f"FAIL  {options.level} {name}: activity on less than {100 * COVERAGE:g}% of the pins")
            failures += 1
        if abs(state["span_ns"] - state["window_ns"]) > WINDOW_SLACK_NS:
            print(f"FAIL  {options.level} {name}: the activity does not span the state's window")
            failures += 1
    if full["standard_mw"] <= 0:
        print(f"FAIL  {options.level}: no standard-cell power at full load")
        return 1

    share = 100 * idle["standard_mw"] / full["standard_mw"]
    passed = share <= options.limit
    print(f"FIGURE {options.level}/idle_power_pct {share:.2f} (at most {options.limit:g}, idle "
          f"{idle['standard_mw']:.3f} mW, full load {full['standard_mw']:.3f} mW) {'PASS' if passed else 'FAIL'}")
    return 0 if passed and not failures else 1


if __name__ == "__main__":
    sys.exit(main())
