#!/usr/bin/env python3

import argparse
import re
import sys

# TARGETS
# Slack in every mode and corner, insertion from the block clock pin to every flop and SRAM clock pin,
# and skew of the core clock over both levels, in ps.
INSERTION_LIMIT = 650.0
SKEW_LIMIT = 120.0

NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?)"
LINES = {
    "level": re.compile(r"^level (\S+)$"),
    "mode": re.compile(r"^mode (\S+)$"),
    "corner": re.compile(r"^corner (\S+)$"),
    "setup_ps": re.compile(rf"^setup_ps {NUMBER}$"),
    "setup_tns_ps": re.compile(rf"^setup_tns_ps {NUMBER}$"),
    "hold_ps": re.compile(rf"^hold_ps {NUMBER}$"),
    "hold_tns_ps": re.compile(rf"^hold_tns_ps {NUMBER}$"),
    "unannotated_drivers": re.compile(r"^unannotated_drivers (\d+)$"),
    "insertion": re.compile(rf"^insertion (\S+) (\d+) {NUMBER}$"),
    "group": re.compile(rf"^group (\S+) (\S+) (flops|macros) (\d+) {NUMBER} {NUMBER} {NUMBER}$"),
    "skew": re.compile(rf"^skew (\S+) {NUMBER} {NUMBER} (\S+) (\S+)$"),
    "end": re.compile(r"^end$"),
}
SINGLE = ["level", "mode", "corner", "setup_ps", "setup_tns_ps", "hold_ps", "hold_tns_ps", "unannotated_drivers", "end"]


def read_figures(path, failures):
    session = {"insertion": {}, "group": [], "skew": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"{path}: {error}")
        return None
    for number, line in enumerate(lines, 1):
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            failures.append(f"{path}:{number}: line not understood: {line!r}")
            continue
        if key == "insertion":
            session["insertion"][match[1]] = (int(match[2]), float(match[3]))
        elif key == "group":
            session["group"].append((match[1], match[2], match[3], int(match[4]), *map(float, match.groups()[4:])))
        elif key == "skew":
            session["skew"][match[1]] = (float(match[2]), float(match[3]), match[4], match[5])
        elif key in session:
            failures.append(f"{path}:{number}: {key} given twice")
        else:
            session[key] = match.group(1) if match.groups() else True
    for key in SINGLE:
        if key not in session:
            failures.append(f"{path}: no {key} line")
    if "core_clk" not in session["insertion"] or "core_clk" not in session["skew"] or not session["group"]:
        failures.append(f"{path}: no insertion, sink groups or skew of core_clk")
    return session


def judge(key, value, passed, target, failures):
    print(f"FIGURE {key} {value:.1f} ({target}) {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures.append(key)


def insertion_table(sessions):
    rows = ["Insertion delay of core_clk at the late derate, ps, function mode", ""]
    for session in sessions:
        if session.get("mode") != "func":
            continue
        rows += [f"{session['level']}, {session['corner']} corner", ""]
        header = ("Instance", "Sinks", "Count", "Min", "Mean", "Max")
        body = [(group[1], group[2], str(group[3]), *(f"{time:.1f}" for time in group[4:]))
                for group in session["group"] if group[0] == "core_clk"]
        widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        rows += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
        rows += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in body]
        rows += [rule, ""]
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+", help="figures of one flat timing session each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--table", help="file for the insertion table")
    options = parser.parse_args()

    failures = []
    sessions = [session for session in (read_figures(path, failures) for path in options.figures) if session]
    seen = {(session.get("mode"), session.get("corner")) for session in sessions}
    for mode in options.modes:
        for corner in options.corners:
            if (mode, corner) not in seen:
                failures.append(f"no session of {mode} mode at the {corner} corner")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    for session in sessions:
        prefix = f"{session['level']}/flat/{session['mode']}_{session['corner']}"
        setup, hold = float(session["setup_ps"]), float(session["hold_ps"])
        judge(f"{prefix}/setup_ps", setup, setup >= 0, f"at least 0, TNS {float(session['setup_tns_ps']):.1f}", failures)
        judge(f"{prefix}/hold_ps", hold, hold >= 0, f"at least 0, TNS {float(session['hold_tns_ps']):.1f}", failures)
        for clock, (count, latest) in session["insertion"].items():
            judge(f"{prefix}/insertion_{clock}_ps", latest, latest <= INSERTION_LIMIT,
                  f"at most {INSERTION_LIMIT:g}, {count} sinks", failures)
        skew, spread, late_pin, early_pin = session["skew"]["core_clk"]
        judge(f"{prefix}/skew_core_clk_ps", skew, skew <= SKEW_LIMIT,
              f"at most {SKEW_LIMIT:g}, {spread:.1f} without derates, from {early_pin} to {late_pin}", failures)
        print(f"NOTE   {prefix}: {session['unannotated_drivers']} drivers without parasitics")

    table = insertion_table(sessions)
    print(table)
    if options.table:
        with open(options.table, "w") as output:
            output.write(table)
    print(f"{'FAIL' if failures else 'PASS'}  flat timing: {len(failures)} figures outside their targets")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
