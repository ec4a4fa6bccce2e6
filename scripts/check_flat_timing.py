#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap

# TARGETS
# Slack in every mode and corner, insertion from the block clock pin to every flop and SRAM clock pin,
# and skew of the core clock over both levels, in ps.
INSERTION_LIMIT = 650.0
SKEW_LIMIT = 120.0

# Figures are printed to 0.1 ps, so a skew and its pair's arrivals may differ by a few roundings.
ROUNDING = 0.15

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
    "skew": re.compile(rf"^skew (\S+) {NUMBER} (candidate|exact) {NUMBER} (none|{NUMBER[1:-1]}) {NUMBER} "
                       rf"(\S+) {NUMBER} (\S+) {NUMBER} {NUMBER} (\S+) (path|no_path)$"),
    "path": re.compile(rf"^path (setup|hold) (\S+) {NUMBER} {NUMBER} (\d+) (\S+) (\S+) (\S+) (\S+) {NUMBER} {NUMBER}$"),
    "end": re.compile(r"^end$"),
}
SINGLE = ["level", "mode", "corner", "setup_ps", "setup_tns_ps", "hold_ps", "hold_tns_ps", "unannotated_drivers", "end"]
GROUP_NAMES = {"path_delay": "path delay", "gated_clock": "gated clock"}
SKEW_FIELDS = ("figure", "source", "candidate", "outside", "spread", "launch", "launch_late", "capture",
               "capture_early", "credit", "branch", "joined")
PATH_FIELDS = ("slack", "tns", "failing", "startpoint", "endpoint", "launch_clock", "capture_clock", "arrival",
               "required")


def read_figures(path, failures):
    session = {"path": path, "insertion": {}, "group": [], "skew": {}, "paths": {}}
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
            values = dict(zip(SKEW_FIELDS, match.groups()[1:]))
            for field in ("figure", "candidate", "spread", "launch_late", "capture_early", "credit"):
                values[field] = float(values[field])
            values["outside"] = None if values["outside"] == "none" else float(values["outside"])
            session["skew"][match[1]] = values
        elif key == "path":
            values = dict(zip(PATH_FIELDS, match.groups()[2:]))
            for field in ("slack", "tns", "arrival", "required"):
                values[field] = float(values[field])
            values["failing"] = int(values["failing"])
            session["paths"][(match[1], match[2])] = values
        elif key in session:
            failures.append(f"{path}:{number}: {key} given twice")
        else:
            session[key] = match.group(1) if match.groups() else True
    for key in SINGLE:
        if key not in session:
            failures.append(f"{path}: no {key} line")
    if "core_clk" not in session["insertion"] or "core_clk" not in session["skew"] or not session["group"]:
        failures.append(f"{path}: no insertion, sink groups or skew of core_clk")
    for check in ("setup", "hold"):
        if (check, "core_clk") not in session["paths"]:
            failures.append(f"{path}: no {check} path of the core_clk group")
    if "core_clk" in session["skew"]:
        skew_consistency(path, session["skew"]["core_clk"], failures)
    return session


# The figure must be its pair's, and may come from the candidates only where no pair outside them can
# exceed them.
def skew_consistency(path, skew, failures):
    pair = skew["launch_late"] - skew["capture_early"] - skew["credit"]
    if abs(pair - skew["figure"]) > ROUNDING:
        failures.append(f"{path}: skew {skew['figure']:.1f} is not that of its pair ({pair:.1f})")
    outside = skew["outside"]
    if skew["source"] == "candidate":
        if abs(skew["figure"] - skew["candidate"]) > ROUNDING:
            failures.append(f"{path}: skew {skew['figure']:.1f} differs from the worst candidate pair "
                            f"({skew['candidate']:.1f})")
        if outside is not None and outside > skew["candidate"]:
            failures.append(f"{path}: skew taken from the candidates, but the bound for pairs outside them "
                            f"({outside:.1f}) exceeds their worst pair ({skew['candidate']:.1f})")
    elif outside is None or outside <= skew["candidate"]:
        failures.append(f"{path}: exact skew pair given where the candidates already hold the worst pair")
    elif not skew["candidate"] - ROUNDING <= skew["figure"] <= outside + ROUNDING:
        failures.append(f"{path}: exact skew {skew['figure']:.1f} lies outside the candidates' "
                        f"{skew['candidate']:.1f} and the bound {outside:.1f}")


def judge(key, value, passed, target, failures):
    print(f"FIGURE {key} {value:.1f} ({target}) {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures.append(key)


def skew_source(skew):
    if skew["source"] == "candidate":
        return "worst candidate pair"
    return f"exact pair, as the bound {skew['outside']:.1f} exceeds the candidates' {skew['candidate']:.1f}"


def instance_name(level, instance):
    return f"spine ({instance})" if instance == level and level == "dint_top" else instance


def clock_name(clock):
    return "no clock" if clock == "none" else clock


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def insertion_table(sessions, commit):
    functional = {session["corner"]: session for session in sessions if session.get("mode") == "func"}
    if not functional:
        return "No session of the functional mode, so no insertion table.\n"
    level = next(iter(functional.values()))["level"]
    times = {}
    for corner, session in functional.items():
        for clock, instance, kind, count, least, mean, largest in session["group"]:
            if clock == "core_clk":
                times.setdefault((instance, kind), {})[corner] = (count, least, mean, largest)
    instances = sorted({instance for instance, _ in times}, key=lambda name: (name != level, name))
    rows = []
    for instance in instances:
        for kind, label in (("flops", "flops"), ("macros", "SRAM clock pins")):
            corners = times.get((instance, kind), {})
            count = max((figures[0] for figures in corners.values()), default=0)
            cells = []
            for corner in ("slow", "fast"):
                if corner in corners:
                    cells.append(" / ".join(f"{time:.1f}" for time in corners[corner][1:]))
                else:
                    cells.append("none")
            rows.append([instance_name(level, instance), label, f"{count:,}"] + cells)
    scope = "flat through both levels" if len(instances) > 1 else "alone"
    lines = [f".. Generated by scripts/check_flat_timing.py (make measure-tables) at commit {commit}. Do not edit.", "",
             "Insertion delay", "===============", ""]
    lines += paragraph(
        f"Insertion of ``core_clk`` from the block clock pin to the flops and SRAM clock pins of {level}, {scope}, "
        "with extracted parasitics, in the functional mode. Each figure is a late arrival with the late derate, "
        "given as least / mean / largest in ps. The table is written by ``scripts/check_flat_timing.py`` "
        f"(``make measure-tables``) from the final databases, at commit {commit}.")
    lines += rst_table(["Instance", "Sinks", "Count", "Slow corner", "Fast corner"], rows)
    return "\n".join(lines)


def timing_summary(sessions, commit):
    level = sessions[0]["level"]
    ordered = sorted(sessions, key=lambda session: (session["mode"] != "func", session["corner"] != "slow"))
    rows = []
    worst = []
    for session in ordered:
        for check in ("setup", "hold"):
            for (path_check, group), path in sorted(session["paths"].items()):
                if path_check != check:
                    continue
                name = GROUP_NAMES.get(group, group)
                rows.append([session["mode"], session["corner"], check, name, f"{path['slack']:+.1f}",
                             f"{path['tns']:,.1f}", f"{path['failing']:,}"])
                worst += textwrap.wrap(
                    f"- {session['mode']}, {session['corner']}, {check}, {name}: {path['slack']:+.1f} ps from "
                    f"``{path['startpoint']}`` ({clock_name(path['launch_clock'])}) to ``{path['endpoint']}`` "
                    f"({clock_name(path['capture_clock'])}), arrival {path['arrival']:.1f} ps, "
                    f"required {path['required']:.1f} ps", 100, subsequent_indent="  ", break_long_words=False,
                    break_on_hyphens=False)
    lines = [f".. Generated by scripts/check_flat_timing.py (make measure-tables) at commit {commit}. Do not edit.", "",
             "Flat timing", "===========", ""]
    lines += paragraph(
        f"Setup and hold of {level} from its final databases with extracted parasitics, one corner a session, "
        "with propagated clocks and the constraints of each mode with their 5% derates. The top is timed flat "
        "across both levels, with the partition's SPEF read for each copy. Slack and TNS are in ps, and a "
        "failing endpoint is one with negative slack in that group. Paths through the SRAM rest on its "
        "typical-only view with a 10% derate, so their figures are estimates. The table is written by "
        f"``scripts/check_flat_timing.py`` (``make measure-tables``) at commit {commit}.")
    lines += rst_table(["Mode", "Corner", "Check", "Path group", "Worst slack", "TNS", "Failing endpoints"], rows)
    lines += ["Worst path of each group", "------------------------", ""] + worst + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+", help="figures of one flat timing session each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--table", help="file for the insertion table")
    parser.add_argument("--summary", help="file for the table of path groups")
    parser.add_argument("--commit", default="unknown", help="commit named at the head of the tables")
    parser.add_argument("--tables-only", action="store_true", help="write the tables without judging the figures")
    parser.add_argument("--label", default="flat", help="middle part of each figure's key, naming the parasitics")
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

    if not options.tables_only:
        for session in sessions:
            prefix = f"{session['level']}/{options.label}/{session['mode']}_{session['corner']}"
            setup, hold = float(session["setup_ps"]), float(session["hold_ps"])
            judge(f"{prefix}/setup_ps", setup, setup >= 0, f"at least 0, TNS {float(session['setup_tns_ps']):.1f}", failures)
            judge(f"{prefix}/hold_ps", hold, hold >= 0, f"at least 0, TNS {float(session['hold_tns_ps']):.1f}", failures)
            for clock, (count, latest) in session["insertion"].items():
                judge(f"{prefix}/insertion_{clock}_ps", latest, latest <= INSERTION_LIMIT,
                      f"at most {INSERTION_LIMIT:g}, {count} sinks", failures)
            skew = session["skew"]["core_clk"]
            judge(f"{prefix}/skew_core_clk_ps", skew["figure"], skew["figure"] <= SKEW_LIMIT,
                  f"at most {SKEW_LIMIT:g}, {skew_source(skew)}", failures)
            print(f"NOTE   {prefix}: skew from {skew['launch']} at {skew['launch_late']:.1f} to {skew['capture']} at "
                  f"{skew['capture_early']:.1f}, credit {skew['credit']:.1f} at {skew['branch']}, "
                  f"{'joined' if skew['joined'] == 'path' else 'not joined'} by a path; "
                  f"{skew['spread']:.1f} ps between the mean arrivals of all sinks")
            print(f"NOTE   {prefix}: {session['unannotated_drivers']} drivers without parasitics")

    table = insertion_table(sessions, options.commit)
    summary = timing_summary(sessions, options.commit)
    print(table)
    print(summary)
    for path, text in ((options.table, table), (options.summary, summary)):
        if path:
            with open(path, "w") as output:
                output.write(text)
    if options.tables_only:
        print(f"PASS  tables written from {len(sessions)} sessions")
        return 0
    print(f"{'FAIL' if failures else 'PASS'}  flat timing: {len(failures)} figures outside their targets")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
