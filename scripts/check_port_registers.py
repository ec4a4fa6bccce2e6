#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

# A port register may have one select in front of it, and no other port may reach the same register
# in that cycle. Synthesis builds some selects in two cells, with the consensus term of the two data
# inputs, so two cells are allowed by default. Buffers and inverters are not counted.


class InputError(Exception):
    pass


# LIBERTY
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
    if not starts:
        raise InputError(f"{path}: no cell")
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        pins = {}
        for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*\"?(\w+)", body, re.S):
            pins[pin[1]] = pin[3]
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            kind = "clock gate"
        elif re.search(r"^\s*ff\s*\(", body, re.M):
            kind = "flop"
        elif re.search(r"^\s*latch\s*\(", body, re.M):
            kind = "latch"
        elif re.search(r"^\s*memory\s*\(", body, re.M):
            kind = "macro"
        else:
            kind = "logic"
        clocks = set(re.findall(r"clocked_on\s*:\s*\"?\(?\s*(\w+)", body))
        cells[match[1]] = {"pins": pins, "kind": kind, "clocks": clocks}


# NETLIST
def expand_ports(text):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in [name.strip() for name in names.split(",")]:
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split()[0] + (expression.split()[1] if len(expression.split()) > 1 else "")
    return expression.replace(" ", "")


def net_names(expression):
    # Constants drive nothing that a port could reach, so they are left out.
    expression = expression.strip()
    parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    return [net_name(part) for part in parts if part.strip() and not re.fullmatch(r"\s*\d+'[bhd][0-9a-fA-FxXzZ_]+\s*", part)]


def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, the check reads one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = expand_ports(body)
    loads = defaultdict(list)
    aliases = defaultdict(list)
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assignment = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        if assignment:
            if assignment[2].strip().startswith("{") or re.search(r"[~&|^?]", assignment[2]):
                raise InputError(f"{path}: assignment with logic: {statement[:80]}")
            aliases[net_name(assignment[2])].append(net_name(assignment[1]))
            continue
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        cell, name = instance[1], instance[2].lstrip("\\")
        if cell not in cells:
            raise InputError(f"{path}: cell {cell} of {name} is in no Liberty file given")
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance[3]):
            connections[pin] = net_names(expression)
        for pin, nets in connections.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                raise InputError(f"{path}: {cell} has no pin {pin} ({name})")
            if direction == "input":
                for net in nets:
                    loads[net].append((name, pin))
        instances[name] = (cell, connections)
    return ports, loads, aliases, instances


# FAN-OUT
def trace(port, cells, loads, aliases, instances):
    # Returns each endpoint pin with the most counted cells on a path to it.
    endpoints = {}
    deepest = {}
    pending = [(port, 0)]
    while pending:
        net, levels = pending.pop()
        if deepest.get(net, -1) >= levels:
            continue
        deepest[net] = levels
        for alias in aliases.get(net, []):
            pending.append((alias, levels))
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            kind = cells[cell]["kind"]
            if kind != "logic":
                endpoints[(name, pin)] = max(endpoints.get((name, pin), 0), levels)
                continue
            inputs = [p for p, d in cells[cell]["pins"].items() if d == "input"]
            outputs = [p for p, d in cells[cell]["pins"].items() if d == "output"]
            counted = 0 if len(inputs) == 1 and len(outputs) == 1 else 1
            for output in outputs:
                for net in connections.get(output, []):
                    pending.append((net, levels + counted))
    return endpoints, deepest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="a Liberty file, .gz allowed")
    parser.add_argument("--ports", action="append", required=True, help="input ports to check, * allowed")
    parser.add_argument("--cells", type=int, default=2, help="cells allowed ahead of a register")
    options = parser.parse_args()

    try:
        cells = {}
        for path in options.liberty:
            read_liberty(path, cells)
        ports, loads, aliases, instances = read_netlist(options.netlist, cells)
    except InputError as error:
        print(f"FAIL  {error}")
        return 1

    checked = [port for port, direction in ports.items() if direction == "input"
               and any(fnmatch.fnmatchcase(port, pattern) for pattern in options.ports)]
    if not checked:
        print(f"FAIL  no input port matches {' '.join(options.ports)}")
        return 1

    faults = []
    registers = set()
    sources = defaultdict(set)
    most = 0
    for port in sorted(checked):
        endpoints, deepest = trace(port, cells, loads, aliases, instances)
        output_ports = [net for net in deepest if ports.get(net) == "output"]
        if not endpoints and not output_ports:
            faults.append(f"{port} reaches no register")
        for net in output_ports:
            faults.append(f"{port} reaches the output port {net}")
        for (name, pin), levels in sorted(endpoints.items()):
            cell = instances[name][0]
            kind = cells[cell]["kind"]
            sources[(name, pin)].add(port)
            most = max(most, levels)
            if kind != "flop" or pin in cells[cell]["clocks"]:
                faults.append(f"{port} reaches {kind} pin {name}/{pin} ({cell}) through {levels} cells")
            elif levels > options.cells:
                faults.append(f"{port} reaches flop {name}/{pin} through {levels} cells")
            else:
                registers.add(name)
    for (name, pin), ports_in in sorted(sources.items()):
        if len(ports_in) > 1:
            faults.append(f"{name}/{pin} depends on {len(ports_in)} ports: {' '.join(sorted(ports_in)[:4])}")

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    passed = not faults
    print(f"{'PASS' if passed else 'FAIL'}  {len(checked)} input ports reach {len(registers)} flops through at most "
          f"{most} cells (limit {options.cells}), one port each, {len(faults)} faults")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
