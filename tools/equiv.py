#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def read_design(path):
    with open(path) as file:
        return json.load(file)


def quote(name):
    return "'" + name + "'"


def listed(names):
    return "[" + ", ".join(quote(name) for name in names) + "]"


# RTL FILES AND BOXES
def sources(arguments):
    print(" ".join(read_design(arguments.design)["files"]))


# A macro that is itself a level of the project is proven at its own level,
# so the reference keeps it as a box. Kit macros come in as library cells.
def boxes(arguments):
    design = read_design(arguments.design)
    folder = os.path.dirname(arguments.design)
    levels = [name for name in design.get("macros", []) if os.path.isfile(os.path.join(folder, name + ".json"))]
    print(" ".join(levels))


def used_cells(path, cells):
    with open(path) as file:
        text = file.read()
    return [cell for cell in cells if re.search(r"^\s*" + re.escape(cell) + r"\s", text, re.M)]


# JOB FILE
# Paths other than the libraries are relative to the run folder, which holds the reference
# and the netlist one folder down. Libraries are given by their real path, since the checker
# refuses a path through a link.
def job(arguments):
    design = read_design(arguments.design)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    libraries = [os.path.realpath(path) for path in arguments.libraries]

    golden = [arguments.reference]
    candidate = [arguments.netlist]
    if arguments.boxes:
        golden.append(arguments.boxes)
        candidate.append(arguments.boxes)

    lines = [
        "input_paths:",
        "  - " + listed(golden),
        "  - " + listed(candidate),
        "verilog_design1_top: " + quote(top),
        "verilog_design2_top: " + quote(top),
        "liberty_files: " + listed(libraries),
    ]

    # LAYOUT AGAINST SYNTHESIS
    # Layout keeps every register and its name, so the registers are paired one to one. The clock
    # tree copies clock gates for groups of registers, which each pair may take. The chains feed
    # reset and enable registers through their scan inputs, which the pulse guard counts as moving
    # although scan_en is held, so the guard is off. Plain controls take its place: clocks pass only
    # buffers and clock gates, and clears come from one input or a synchronizer, in both netlists.
    if arguments.paired:
        lines += [
            "registers: paired",
            "cloned_gates: allow",
            "controls: plain",
            "control_rule: off",
            "clock: " + listed(clocks),
        ]
    else:
        lines += [
            "mode: replace",
            "golden_x: free",
            "coarse_cells: true",
            "clock: " + listed(clocks),
        ]

    # The guard against pulses on clocks and resets takes one clock. With more it is off, and
    # glitches and crossings are left to timing and simulation.
    if len(clocks) > 1 and not arguments.paired:
        lines.append("control_rule: off")

    # Scan enable low puts each scan flop on its functional data input.
    if arguments.scan:
        lines.append("constants: {scan_en: 0}")

    # Taps, fill and decaps of a placed netlist have no function and no view in the libraries.
    physical = used_cells(os.path.join(arguments.folder, arguments.netlist), arguments.physical)
    if physical:
        lines.append("ignored_cells: " + listed(physical))

    if arguments.hints and os.path.isdir(os.path.join(arguments.folder, arguments.hints)):
        lines.append("hints: " + listed([arguments.hints]))

    lines += [
        "threads: %d" % arguments.threads,
        "budget_wall_s: %d" % arguments.wall,
        "budget_rss_gb: %d" % arguments.memory,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    with open(os.path.join(arguments.folder, "job.yaml"), "w") as file:
        file.write("\n".join(lines) + "\n")


# PORT REMOVAL
# An output that the reference lacks is taken out of the top module's port list and kept
# as an inner wire, so that whatever drives it stays connected.
def remove_ports(arguments):
    with open(arguments.input) as file:
        text = file.read()

    header = re.search(r"module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module %s in %s" % (arguments.top, arguments.input))

    ports = [port.strip() for port in header.group(1).split(",")]
    for name in arguments.ports:
        if name not in ports:
            sys.exit("no port %s on %s" % (name, arguments.top))
    kept = [port for port in ports if port not in arguments.ports]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    for name in arguments.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit("no output declaration of %s" % name)

    with open(arguments.output, "w") as file:
        file.write(text)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("sources")
command.add_argument("design")
command.set_defaults(run=sources)

command = commands.add_parser("boxes")
command.add_argument("design")
command.set_defaults(run=boxes)

command = commands.add_parser("job")
command.add_argument("design")
command.add_argument("--folder", required=True)
command.add_argument("--reference", required=True)
command.add_argument("--boxes")
command.add_argument("--netlist", required=True)
command.add_argument("--hints")
command.add_argument("--libraries", nargs="+", required=True)
command.add_argument("--physical", nargs="*", default=[])
command.add_argument("--scan", action="store_true")
command.add_argument("--paired", action="store_true")
command.add_argument("--threads", type=int, required=True)
command.add_argument("--wall", type=int, required=True)
command.add_argument("--memory", type=int, required=True)
command.set_defaults(run=job)

command = commands.add_parser("remove-ports")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--top", required=True)
command.add_argument("--ports", nargs="+", required=True)
command.set_defaults(run=remove_ports)

arguments = parser.parse_args()
arguments.run(arguments)
