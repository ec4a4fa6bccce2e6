#!/usr/bin/env python3
"""List the router's M1 jumpers across the short arms of cell pins in a routed DEF.

A jumper is a straight run of M1 wire with a V1 via at each end, by which the router passes between two
M2 wires through a cell's pin. Where the run crosses a pin's short arm at right angles, it widens the
arm's metal beyond the arm's own width; over a contact under the arm the kit's rules then read the M1
as wider than the contact. Each line of the output names the net, then the run's rectangle in database
units: net x1 y1 x2 y2.

Usage: m1_jumpers.py ROUTED.def CELLS.lef [CELLS.lef ...]
"""

import collections
import re
import sys

WIRE_HALF_WIDTH = 9  # M1 wire width 18 nm, extended by half of it at each end, in DEF units of 1 nm


def read_pins(paths):
    """{master: {"size": (w, h), "pins": {pin: [M1 rectangles]}}} in nm."""
    masters = {}
    for path in paths:
        master = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"size": (0, 0), "pins": collections.defaultdict(list)}
                elif master and words[0] == "SIZE":
                    masters[master]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and words[0] == "OBS":
                    pin = None
                elif master and words[0] == "LAYER":
                    layer = words[1]
                elif master and pin and layer == "M1" and words[0] == "RECT":
                    masters[master]["pins"][pin].append(tuple(round(float(v) * 1000) for v in words[1:5]))
                elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def placed(rect, origin, orient, size):
    x, y = origin
    w, h = size
    x1, y1, x2, y2 = rect
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + h - y2, x + x2, y + h - y1)
    if orient == "S":
        return (x + w - x2, y + h - y2, x + w - x1, y + h - y1)
    if orient == "FN":
        return (x + w - x2, y + y1, x + w - x1, y + y2)
    raise ValueError(f"orientation {orient} of a cell is not handled")


def runs(block):
    """Straight M1 runs of one net with a V1 via at each end, as rectangles."""
    vias = {(int(x), int(y)) for x, y in re.findall(r"(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) VIA12\b", block)}
    lines = collections.defaultdict(list)
    for match in re.finditer(r"(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
        x1, y1 = int(match.group(1)), int(match.group(2))
        x2 = x1 if match.group(3) == "*" else int(match.group(3))
        y2 = y1 if match.group(4) == "*" else int(match.group(4))
        if x1 == x2:
            lines[("x", x1)].append((min(y1, y2), max(y1, y2)))
        else:
            lines[("y", y1)].append((min(x1, x2), max(x1, x2)))
    found = []
    for (axis, place), spans in lines.items():
        merged = []
        for low, high in sorted(spans):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            ends = [(place, low), (place, high)] if axis == "x" else [(low, place), (high, place)]
            if all(end in vias for end in ends):
                found.append((ends[0][0] - WIRE_HALF_WIDTH, ends[0][1] - WIRE_HALF_WIDTH,
                              ends[1][0] + WIRE_HALF_WIDTH, ends[1][1] + WIRE_HALF_WIDTH))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    masters = read_pins(sys.argv[2:])
    with open(sys.argv[1]) as source:
        text = source.read()
    for section in ("\nCOMPONENTS", "END COMPONENTS", "\nNETS", "END NETS"):
        if section not in text:
            sys.exit(f"m1_jumpers: {sys.argv[1]} has no {section.strip()} section")
    components = {}
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block):
        components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    reported = set()
    for net in re.split(r"\n\s*- ", nets)[1:]:
        name = net.split()[0]
        found = runs(net)
        if not found:
            continue
        head = net.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN" or instance not in components:
                continue
            master, origin, orient = components[instance]
            if master not in masters:
                continue
            for shape in masters[master]["pins"].get(pin, []):
                arm = placed(shape, origin, orient, masters[master]["size"])
                across = arm[2] - arm[0] > arm[3] - arm[1]
                for run in found:
                    if min(arm[2], run[2]) <= max(arm[0], run[0]) or min(arm[3], run[3]) <= max(arm[1], run[1]):
                        continue
                    wider = (run[1] < arm[1] or run[3] > arm[3]) if across else (run[0] < arm[0] or run[2] > arm[2])
                    if wider and (name, run) not in reported:
                        reported.add((name, run))
                        print(name, *run)


if __name__ == "__main__":
    main()
