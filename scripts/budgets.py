#!/usr/bin/env python3
"""Writes the port and clock-latency tables of doc/budgets.rst and doc/integration.rst from scripts/budgets.tcl's figures."""

import argparse
import fnmatch
import hashlib
import re
import subprocess
import sys

LEVELS = ("dint_channel", "dint_top")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Group, ports as scripts/budgets.tcl names them, and the edge of the partition.
GROUPS = [
    ("dm_decoded", "``dm_valid``, ``dm_header``, ``dm_data[3:0]``", ["dm_valid", "dm_header", "dm_data[0]", "dm_data[1]", "dm_data[2]",
                                                                       "dm_data[3]"], "outer"),
    ("dm_registered", "``dm_count``, ``dm_data[83:4]``", ["dm_count*", "dm_data*"], "outer"),
    ("dm_ready", "``dm_ready``", ["dm_ready"], "outer"),
    ("cw_outputs", "``cw_valid``, ``cw_first``, ``cw_last``, ``cw_profile``, ``cw_data``, ``cw_req``",
     ["cw_valid", "cw_first", "cw_last", "cw_profile*", "cw_data*", "cw_req"], "inner"),
    ("cw_ready", "``cw_ready``", ["cw_ready"], "inner"),
    ("cfg_inputs", "``cfg_enable``, ``cfg_profiles``", ["cfg_enable", "cfg_profiles*"], "inner"),
    ("stat", "``stat_dropped``, ``stat_errored``", ["stat_dropped", "stat_errored"], "inner"),
    ("scan_in", "``scan_in``", ["scan_in*"], "outer"),
    ("scan_out", "``scan_out``", ["scan_out*"], "outer"),
    ("scan_en", "``scan_en``", ["scan_en"], "inner"),
    ("core_rst_n", "``core_rst_n``", ["core_rst_n"], "inner"),
]
SPECIFICATION_PS = 280.0
PLANNED_PIN_PS = 380.0
PLANNED_INSIDE_PS = 220.0
TARGET_PS = 650.0


# FIGURES
def read_figures(path, level, mode, corner):
    figures = {"groups": {}, "pins": {}, "sinks": {}, "port": None, "clock_ports": {}, "reference": None, "outer": {}}
    lines = open(path).read().splitlines()
    if not lines or lines[0] != f"session {level} {mode} {corner}":
        raise ValueError(f"{path}: not the session of {level} {mode} {corner}")
    if lines[-1] != "end":
        raise ValueError(f"{path}: no end line, so the session was cut short")
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "group" and len(words) == 5 and words[4] == "none":
            figures["groups"][(words[1], words[3])] = None
        elif words[0] == "group" and len(words) == 7:
            figures["groups"][(words[1], words[3])] = (float(words[4]), words[5], words[6])
        elif words[0] == "pin" and len(words) == 6:
            figures["pins"][words[1]] = (float(words[3]), float(words[5]))
        elif words[0] == "sinks" and len(words) == 11:
            figures["sinks"][words[1]] = (int(words[2]), [float(word) for word in words[4:7]], [float(word) for word in words[8:11]])
        elif words[0] == "port" and len(words) == 6:
            figures["port"] = (float(words[3]), float(words[5]))
        elif words[0] == "port" and len(words) == 5 and words[2] == "slew":
            figures["clock_ports"][words[1]] = (float(words[3]), float(words[4]))
        elif words[0] == "outer" and len(words) == 5:
            figures["outer"].setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
        elif words[0] == "reference" and len(words) == 8:
            figures["reference"] = (words[1], float(words[3]), float(words[5]), float(words[7]))
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    for group, _, _, _ in GROUPS:
        for check in ("setup", "hold"):
            if (group, check) not in figures["groups"]:
                raise ValueError(f"{path}: no {check} figure of {group}")
    for group, _, _, edge in GROUPS:
        if edge == "outer" and not figures["outer"].get(group):
            raise ValueError(f"{path}: no pin figures of {group}")
    return figures


# CONSTRAINTS
def port_delays(sdc):
    """Each port delay of the constraints as (kind, side, value, port patterns)."""
    delays = []
    for line in open(sdc):
        match = re.match(r"^\s*set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(-?[\d.]+)\s+\[get_ports\s+(?:\{([^}]+)\}|([^\s{}]+))\]", line)
        if match:
            delays.append((match[1], match[2], float(match[3]), (match[4] or match[5]).split()))
    return delays


def budget(delays, patterns):
    """The delays of the ports that the patterns name; a later line replaces an earlier one for its ports."""
    found = {}
    for pattern in patterns:
        for kind, side, value, ports in delays:
            if any(port == pattern or fnmatch.fnmatchcase(pattern, port) for port in ports):
                found.setdefault(pattern, {})[side] = (kind, value)
    if not found:
        return "none"
    sides = {}
    for values in found.values():
        for side, entry in values.items():
            sides.setdefault(side, set()).add(entry)
    if any(len(entries) > 1 for entries in sides.values()) or set(sides) != {"max", "min"}:
        raise ValueError(f"ports {patterns} take more than one delay of a kind")
    (kind, maximum), = sides["max"]
    (_, minimum), = sides["min"]
    return f"{kind} {maximum:g} / {minimum:g}"


# TABLES
def slack(entry):
    return "no path" if entry is None else f"{entry[0]:+.1f}"


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def port_tables(figures, channel_sdc):
    delays = {mode: port_delays(path) for mode, path in channel_sdc.items()}
    budgets = [[label, edge, budget(delays["func"], patterns), budget(delays["shift"], patterns)]
               for group, label, patterns, edge in GROUPS]
    measured = []
    for group, label, patterns, edge in GROUPS:
        for level, side in (("dint_channel", "partition"), ("dint_top", "top")):
            row = [label if side == "partition" else "", side]
            for check, corner in (("setup", "slow"), ("setup", "fast"), ("hold", "slow"), ("hold", "fast")):
                row.append(slack(figures[(level, "func", corner)]["groups"][(group, check)]))
            for corner in CORNERS:
                row.append(slack(figures[(level, "shift", corner)]["groups"][(group, "hold")]))
            measured.append(row)
    lines = table(["Ports", "Edge", "Functional mode, ps (max / min)", "Shift mode, ps (max / min)"], budgets, [40, 10, 25, 25])
    lines += ["", "Worst slack in ps, functional mode, and hold in the shift mode:", ""]
    lines += table(["Ports", "Paths", "Setup, slow", "Setup, fast", "Hold, slow", "Hold, fast", "Shift hold, slow", "Shift hold, fast"],
                   measured, [30, 14, 9, 9, 9, 9, 10, 10])
    worst = []
    for level, side in (("dint_channel", "inside the partition"), ("dint_top", "at the top")):
        for group, label, patterns, edge in GROUPS:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    entry = figures[(level, "func", corner)]["groups"][(group, check)]
                    if entry is not None and entry[0] < 0:
                        worst.append(f"- {label} {side}, {check} at the {corner} corner: {entry[0]:+.1f} ps, "
                                     f"``{entry[1]}`` to ``{entry[2]}``.")
    if worst:
        lines += ["", "Paths that miss:", ""] + worst
    return lines


def top_share(figures, channel_sdc):
    """The top's share of each outer group, pin by pin, against the part of the partition's budget above 280 ps.

    At every instance's pin the top's setup slack must be at least the partition's own slack at that port, in both
    modes and at both corners. The least difference is the margin, and the budget above 280 ps less the margin is
    the most that the top spends between its port and a partition pin. Hold is shown alone, since the top pads
    these inputs for the hold that its own clock leaves."""
    delays = {mode: port_delays(path) for mode, path in channel_sdc.items()}
    rows = []
    short = []
    for group, label, patterns, edge in GROUPS:
        if edge != "outer":
            continue
        kind, maximum = budget(delays["func"], patterns).split()[:2]
        above = float(maximum) - SPECIFICATION_PS
        row = [label, f"{kind}, {above:g} ps"]
        for mode in MODES:
            for corner in CORNERS:
                partition = figures[("dint_channel", mode, corner)]["outer"][group]
                top = figures[("dint_top", mode, corner)]["outer"][group]
                margins = {"setup": [], "hold": []}
                for pin, (setup, hold) in top.items():
                    port = pin.rsplit("/", 1)[-1]
                    if port not in partition:
                        raise ValueError(f"{pin} has no port {port} in the partition's figures")
                    margins["setup"].append((setup - partition[port][0], pin))
                    margins["hold"].append((hold - partition[port][1], pin))
                if len({pin.rsplit("/", 1)[-1] for pin in top}) != len(partition):
                    raise ValueError(f"the top's {group} pins do not cover the partition's ports")
                setup = min(margins["setup"])
                hold = min(margins["hold"])
                if mode == "func":
                    row += [f"{above - setup[0]:.1f}", f"{setup[0]:+.1f}", f"{hold[0]:+.1f}"]
                if setup[0] < 0:
                    short.append(f"{label} in mode {mode} at the {corner} corner: the top's setup slack at ``{setup[1]}`` "
                                 f"is {-setup[0]:.1f} ps below the partition's")
        rows.append(row)
    lines = table(["Ports", "Budget above 280 ps", "Top's share, slow", "Setup margin, slow", "Hold margin, slow",
                   "Top's share, fast", "Setup margin, fast", "Hold margin, fast"], rows, [28, 12, 10, 10, 10, 10, 10, 10])
    if short:
        lines += ["", "Where the top spends more than the budget leaves it:", ""] + [f"- {line}." for line in short]
    return lines, short


def clock_tables(figures):
    channel = {corner: figures[("dint_channel", "func", corner)] for corner in CORNERS}
    top = {corner: figures[("dint_top", "func", corner)] for corner in CORNERS}
    inside = {corner: max(channel[corner]["sinks"]["registers"][1][2], channel[corner]["sinks"]["macros"][1][2]) for corner in CORNERS}

    def pins(corner):
        late = [pin[0] for pin in top[corner]["pins"].values()]
        return f"{min(late):.1f} to {max(late):.1f}"

    def sinks(corner, kind):
        count, late, early = channel[corner]["sinks"][kind]
        return f"{late[0]:.1f} to {late[2]:.1f} (mean {late[1]:.1f}, {count} pins)"

    def total(corner):
        return f"{max(pin[0] for pin in top[corner]['pins'].values()) + inside[corner]:.1f}"

    summary = [
        ["Top, clock port to partition clock pin", f"{PLANNED_PIN_PS:g}", pins("slow"), pins("fast")],
        ["Partition, clock pin to registers", f"{PLANNED_INSIDE_PS:g}", sinks("slow", "registers"), sinks("fast", "registers")],
        ["Partition, clock pin to SRAM clock pins", f"{PLANNED_INSIDE_PS:g}", sinks("slow", "macros"), sinks("fast", "macros")],
        ["Through both levels, latest pin and latest sink", f"{TARGET_PS:g}", total("slow"), total("fast")],
    ]
    lines = table(["Clock latency, late arrival in ps", "Budget, slow", "Slow", "Fast"], summary, [34, 12, 27, 27])
    rows = []
    for instance in sorted(top["slow"]["pins"]):
        row = [f"``{instance}``"]
        for corner in CORNERS:
            late, early = top[corner]["pins"][instance]
            row += [f"{late:.1f}", f"{early:.1f}", f"{late + inside[corner]:.1f}"]
        rows.append(row)
    lines += ["", "At each instance, in ps:", ""]
    lines += table(["Instance", "Pin, slow, late", "Pin, slow, early", "Latest sink, slow", "Pin, fast, late", "Pin, fast, early",
                    "Latest sink, fast"], rows, [28, 12, 12, 12, 12, 12, 12])
    lines += [""]
    for corner in CORNERS:
        name, late, early, mean = channel[corner]["reference"]
        top_name, top_late, top_early, top_mean = top[corner]["reference"]
        lines.append(f"- {corner.capitalize()} corner: the partition's port budgets count from ``{name}`` at {mean:.1f} ps "
                     f"after its pin, midway between early and late, and the top's core budgets from ``{top_name}`` at "
                     f"{top_mean:.1f} ps.")
    return lines


def clock_port_table(figures, top_sdc):
    drivers = dict((port, cell) for cell, port in re.findall(
        r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+\S+\s+\[get_ports\s+(\w+)\]", open(top_sdc).read(), re.M))
    channel = {corner: figures[("dint_channel", "func", corner)] for corner in CORNERS}
    top = {corner: figures[("dint_top", "func", corner)] for corner in CORNERS}
    rows = []
    for clock in ("core_clk", "hclk"):
        row = [f"``{clock}``", f"``{drivers.get(clock, 'none')}``"]
        for corner in CORNERS:
            late, early = top[corner]["clock_ports"][clock]
            count, spine, _ = top[corner]["sinks"][f"spine_{clock}"]
            sinks = f"spine {spine[0]:.1f} to {spine[2]:.1f} (mean {spine[1]:.1f}, {count} registers)"
            if clock == "core_clk":
                inside = channel[corner]["sinks"]
                pins = [pin[0] for pin in top[corner]["pins"].values()]
                earliest = min(pins) + min(inside["registers"][1][0], inside["macros"][1][0])
                latest = max(pins) + max(inside["registers"][1][2], inside["macros"][1][2])
                sinks += f", partitions {earliest:.1f} to {latest:.1f}"
            row += [f"{late:.1f}", sinks]
        rows.append(row)
    return table(["Clock port", "Driver", "Slew at the port, slow, ps", "Late arrival at the sinks, slow, ps", "Slew at the port, fast, ps",
                  "Late arrival at the sinks, fast, ps"], rows, [10, 16, 10, 27, 10, 27])


def head(commit, databases):
    sums = []
    for path in databases:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                digest.update(block)
        sums.append(f"``{path.rsplit('/', 1)[-1]}`` {digest.hexdigest()[:12]}")
    return [f"Generated by ``make budgets`` (``scripts/budgets.tcl``, ``scripts/budgets.py``) at commit {commit}, "
            f"from the final databases {' and '.join(sums)} (first digits of their SHA-256).", ""]


def replace_block(text, name, lines):
    pattern = re.compile(rf"(^\.\. generated {name}\n)(.*?)(^\.\. end of generated {name}\n)", re.M | re.S)
    if not pattern.search(text):
        raise ValueError(f"no block '{name}' to fill in the document")
    return pattern.sub(lambda match: match[1] + "\n" + "\n".join(lines) + "\n\n" + match[3], text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the figures of scripts/budgets.tcl, LEVEL_MODE_CORNER.txt")
    parser.add_argument("--channel-sdc", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--database", action="append", required=True, help="a final database that the figures come from")
    parser.add_argument("--top-sdc", required=True, help="the top's functional constraints, for the clock drivers")
    parser.add_argument("--document", action="append", required=True)
    options = parser.parse_args()

    figures = {}
    try:
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    figures[(level, mode, corner)] = read_figures(f"{options.folder}/{level}_{mode}_{corner}.txt", level, mode, corner)
        channel_sdc = dict(entry.split("=", 1) for entry in options.channel_sdc)
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        origin = head(commit, options.database)
        share_lines, short = top_share(figures, channel_sdc)
        blocks = {"ports": origin + port_tables(figures, channel_sdc), "top_share": origin + share_lines,
                  "clock": origin + clock_tables(figures),
                  "clock_ports": origin + clock_port_table(figures, options.top_sdc)}
        texts = {path: open(path).read() for path in options.document}
        for name, lines in blocks.items():
            holders = [path for path, text in texts.items() if f".. generated {name}\n" in text]
            if len(holders) != 1:
                raise ValueError(f"the block '{name}' stands in {len(holders)} of the documents")
            texts[holders[0]] = replace_block(texts[holders[0]], name, lines)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAIL  budgets: {error}")
        return 1
    for path, text in texts.items():
        open(path, "w").write(text)
    if short:
        print(f"FAIL  budgets: the partition's budget leaves the top less than it spends: {'; '.join(short)}; "
              f"{', '.join(options.document)} written from {options.folder}")
        return 1
    print(f"PASS  budgets: {', '.join(options.document)} written from {options.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
