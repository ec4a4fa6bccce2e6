#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# TARGETS
# Figures from the specification's floorplan section and the plan's derivation of the outline.
CHANNEL = {
    "aspect": (1.4, 1.6),
    "start_utilization": (0.60, 0.64),
    "placed_utilization": (0.55, 0.78),
    "macros": 8,
    "pin_channel_um": (14.0, 18.0),
    "halo_um": 1.0,
    "signal_layer": "M5",
    "supply_layer": "M5",
    "chains": 4,
    "core_chains": 4,
}
TOP = {
    "partitions": 8,
    "row_gap_um": 10.0,
    "spine_um": (60.0, 90.0),
    "signal_layer": "M7",
    "supply_layer": "M9",
    "chains": 5,
    "core_chains": 4,
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Design:
    def __init__(self, path):
        self.text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)[1])
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        self.die = [int(value) / self.units for value in box.groups()]
        self.components = self._components()
        self.pins = self._pins()

    def section(self, name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", self.text, re.M | re.S)
        return found[1] if found else ""

    def _components(self):
        result = {}
        for entry in self.section("COMPONENTS").split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            location = None
            if placed:
                location = (int(placed[2]) / self.units, int(placed[3]) / self.units, placed[4])
            result[words[1]] = (words[2], location)
        return result

    def _pins(self):
        result = {}
        for entry in self.section("PINS").split(";"):
            name = re.search(r"^\s*- (\S+)", entry)
            if not name or "+ SPECIAL" in entry:
                continue
            layer = re.search(r"\+ LAYER (\w+)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if placed:
                result[name[1]] = (int(placed[1]) / self.units, int(placed[2]) / self.units, layer[1] if layer else None)
            else:
                result[name[1]] = None
        return result

    def nets(self):
        """{net: [(instance or PIN, pin)]}."""
        result = {}
        for entry in self.section("NETS").split(";"):
            name = re.search(r"^\s*- (\S+)", entry)
            if name:
                result[name[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])
        return result


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def box_of(design, sizes, name):
    master, location = design.components[name]
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def edge_of(design, point):
    x, y = point[0], point[1]
    left, bottom, right, top = design.die
    distances = {"west": abs(x - left), "east": abs(x - right), "south": abs(y - bottom), "north": abs(y - top)}
    return min(distances, key=distances.get)


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.failures = 0
        self.pending = pending

    def item(self, name, passed, text):
        listed = f"{self.level}/floorplan/{name}" in self.pending
        if passed and listed:
            print(f"FAIL  {self.level} {name}: {text}, listed as pending but nothing fails under it")
            self.failures += 1
        elif not passed and listed:
            print(f"OPEN  {self.level} {name}: {text} (listed in the pending file)")
        else:
            print(f"{'PASS' if passed else 'FAIL'}  {self.level} {name}: {text}")
            self.failures += not passed


def pending_keys(path):
    try:
        return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        return set()


def inside(value, bounds):
    return bounds[0] <= value <= bounds[1]


# FLOW SETTINGS
def check_layers(report, flow_dir, design, rules):
    scripts = "".join(open(path).read() for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))))
    setting = re.findall(r"set_routing_layers\s+.*?-signal\s+\S+-(\w+)", scripts)
    report.item("routing_layers", setting and all(layer == rules["signal_layer"] for layer in setting),
                f"signal routing tops out at {', '.join(setting) or 'no set_routing_layers'}, target {rules['signal_layer']}")
    limit = LAYER_ORDER.index(rules["signal_layer"])
    high = [name for name, pin in design.pins.items() if pin and pin[2] in LAYER_ORDER and LAYER_ORDER.index(pin[2]) > limit]
    report.item("pin_layers", not high, f"{len(high)} signal pins above {rules['signal_layer']}" + (f" ({high[0]})" if high else ""))
    supply = set(re.findall(r"(?:ROUTED|NEW) (\w+)", design.section("SPECIALNETS")))
    top = max((LAYER_ORDER.index(layer) for layer in supply if layer in LAYER_ORDER), default=-1)
    report.item("supply_layers", top >= 0 and LAYER_ORDER[top] == rules["supply_layer"],
                f"supply straps reach {LAYER_ORDER[top] if top >= 0 else 'nothing'}, target {rules['supply_layer']}")


# SCAN CHAINS
# A chain is followed from scan_in through buffers and inverters, flop by flop from QN to the next SI,
# until it reaches scan_out.
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")


def check_chains(report, design, chains, core_chains):
    nets = design.nets()
    masters = {name: master for name, (master, _) in design.components.items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    output_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if (instance in scan_flops and pin == "QN") or (REPEATER.match(masters.get(instance, "")) and pin == "Y"):
                output_of[instance] = net

    def reach(net):
        """The nets that a net drives through repeaters, itself included."""
        found, fresh = {net}, [net]
        while fresh:
            for instance, pin in nets.get(fresh.pop(), []):
                if REPEATER.match(masters.get(instance, "")) and pin == "A" and output_of.get(instance) not in found:
                    found.add(output_of.get(instance))
                    fresh.append(output_of.get(instance))
        return found

    port_net = {pin: net for net, pins in nets.items() for instance, pin in pins if instance == "PIN"}
    seen = set()
    lengths = []
    for index in chains:
        net = port_net.get(f"scan_in[{index}]")
        out_net = port_net.get(f"scan_out[{index}]")
        if net is None or out_net is None:
            report.item(f"chain{index}", False, f"scan_in[{index}] or scan_out[{index}] has no net")
            continue
        length, closed = 0, False
        while True:
            reached = reach(net)
            if out_net in reached:
                closed = True
            following = [instance for each in reached for instance, pin in nets.get(each, [])
                         if instance in scan_flops and pin == "SI" and instance not in seen]
            if not following:
                break
            if len(following) > 1:
                report.item(f"chain{index}", False, f"a net feeds the scan input of {len(following)} flops")
            seen.add(following[0])
            length += 1
            net = output_of.get(following[0])
            if net is None:
                break
        lengths.append(length)
        report.item(f"chain{index}", closed and length > 0, f"{length} flops from scan_in[{index}]" + ("" if closed else f", not closed at scan_out[{index}]"))
    loose = len(scan_flops - seen)
    report.item("chains_complete", loose == 0, f"{len(scan_flops)} scan flops, {loose} on no chain")
    # Only the core chains are balanced. The spine's hclk chain holds the hclk flops alone, so its length is
    # set by their count.
    core = lengths[:core_chains]
    if core and min(core) > 0:
        report.item("chains_balanced", max(core) - min(core) <= 0.1 * max(core) + 1, f"core chain lengths {min(core)} to {max(core)}")


# PARTITION
def check_channel(report, placed, start, sizes, flow_dir):
    rules = CHANNEL
    left, bottom, right, top = placed.die
    width, height = right - left, top - bottom
    report.item("aspect", inside(width / height, rules["aspect"]), f"outline {width:.2f} x {height:.2f} um, {width / height:.2f}:1")

    def utilization(design, counted):
        area = 0.0
        for name, (master, _) in design.components.items():
            if master.startswith(("TAPCELL", "FILLER", "DECAP")) and not counted:
                continue
            area += sizes[master][0] * sizes[master][1]
        return area / (width * height)

    report.item("start_utilization", inside(utilization(start, False), rules["start_utilization"]),
                f"{100 * utilization(start, False):.1f}% of the core at the floorplan, target 62%")
    report.item("placed_utilization", inside(utilization(placed, True), rules["placed_utilization"]),
                f"{100 * utilization(placed, True):.1f}% placed, taps included")

    macros = sorted((name for name, (master, _) in placed.components.items() if master.startswith("fakeram")),
                    key=lambda name: placed.components[name][1][0])
    report.item("macro_count", len(macros) == rules["macros"], f"{len(macros)} SRAM macros")
    boxes = [box_of(placed, sizes, name) for name in macros]
    north = all(abs(box[3] - top) < 0.01 for box in boxes)
    report.item("macro_row", north, "every macro abuts the north edge" if north else "a macro stands off the north edge")
    orientations = [placed.components[name][1][2] for name in macros]
    pairs = orientations == ["FN", "N"] * (len(macros) // 2)
    report.item("macro_orientation", pairs, f"orientations west to east {' '.join(orientations)}, target MY R0 pairs")
    channels = [boxes[index + 1][0] - boxes[index][2] for index in range(0, len(boxes) - 1, 2)]
    backs = [boxes[index + 1][0] - boxes[index][2] for index in range(1, len(boxes) - 1, 2)]
    report.item("pin_channels", channels and all(inside(gap, rules["pin_channel_um"]) for gap in channels),
                f"pin channels {', '.join(f'{gap:.2f}' for gap in channels)} um")
    report.item("backs_abutted", all(abs(gap) < 0.01 for gap in backs), f"gaps between pairs {', '.join(f'{gap:.2f}' for gap in backs)} um")

    halo = rules["halo_um"]
    intruders = 0
    for name, (master, location) in placed.components.items():
        if location is None or master.startswith("fakeram"):
            continue
        x0, y0, x1, y1 = box_of(placed, sizes, name)
        for box in boxes:
            if x0 < box[2] + halo and x1 > box[0] - halo and y0 < box[3] + halo and y1 > box[1] - halo:
                intruders += 1
                break
    report.item("keep_out", intruders == 0, f"{intruders} cells within {halo} um of a macro")

    wrong = []
    for name, pin in placed.pins.items():
        if pin is None:
            wrong.append(name)
            continue
        outer = re.match(r"(dm_|scan_in|scan_out)", name)
        if edge_of(placed, pin) != ("west" if outer else "east"):
            wrong.append(name)
    report.item("pin_sides", not wrong, f"{len(placed.pins)} pins, {len(wrong)} off their edge" + (f" ({wrong[0]})" if wrong else ""))
    check_layers(report, flow_dir, placed, rules)
    check_chains(report, placed, range(rules["chains"]), rules["core_chains"])


# TOP
def check_top(report, placed, sizes, flow_dir, channels):
    rules = TOP
    partitions = sorted((name for name, (master, _) in placed.components.items() if master == "dint_channel"),
                        key=lambda name: int(re.search(r"\[(\d+)\\?\]", name)[1]))
    report.item("partition_count", len(partitions) == channels, f"{len(partitions)} partitions")
    boxes = {}
    for name in partitions:
        channel = int(re.search(r"\[(\d+)\\?\]", name)[1])
        boxes[channel] = box_of(placed, sizes, name)
        orientation = placed.components[name][1][2]
        target = "N" if channel % 2 == 0 else "FN"
        report.item(f"partition{channel}_orientation", orientation == target, f"{name} is {orientation}, target {target}")
    west = [boxes[c] for c in sorted(boxes) if c % 2 == 0]
    east = [boxes[c] for c in sorted(boxes) if c % 2 == 1]
    gaps = [upper[1] - lower[3] for column in (west, east) for lower, upper in zip(column, column[1:])]
    report.item("row_channels", all(0 <= gap <= rules["row_gap_um"] + 0.01 for gap in gaps), f"channels between rows {', '.join(f'{gap:.2f}' for gap in gaps)} um")
    spine = min(box[0] for box in east) - max(box[2] for box in west) if west and east else 0
    report.item("spine", inside(spine, rules["spine_um"]), f"spine {spine:.1f} um wide")
    ascending = all(west[index][1] < west[index + 1][1] for index in range(len(west) - 1))
    report.item("row_order", ascending, "row 0 is the southmost" if ascending else "rows out of order")

    wrong = []
    for name, pin in placed.pins.items():
        if pin is None:
            wrong.append(name)
            continue
        base = name.split("[")[0]
        index = int(re.search(r"\[(\d+)\\?\]", name)[1]) if "[" in name else None
        side = edge_of(placed, pin)
        if base in ("dm_valid", "dm_header", "dm_ready", "dm_count", "dm_data", "scan_in", "scan_out"):
            width = {"dm_count": 4, "dm_data": 84, "scan_in": 4, "scan_out": 4}.get(base, 1)
            channel = index // width
            if base.startswith("scan") and channel >= channels:
                target = "south"
            else:
                target = "west" if channel % 2 == 0 else "east"
                box = boxes.get(channel)
                if box and not box[1] <= pin[1] <= box[3]:
                    wrong.append(name)
                    continue
        elif base.startswith("dec_"):
            target = "north"
        else:
            target = "south"
        if side != target:
            wrong.append(name)
    report.item("pin_sides", not wrong, f"{len(placed.pins)} pins, {len(wrong)} off their edge" + (f" ({wrong[0]})" if wrong else ""))
    check_layers(report, flow_dir, placed, rules)
    # The spine's chains take the scan bits after the partitions' four each.
    check_chains(report, placed, range(4 * channels, 4 * channels + rules["chains"]), rules["core_chains"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["dint_channel", "dint_top"])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--start", help="the floorplan DEF, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flow", required=True)
    parser.add_argument("--channels", type=int, default=8)
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    report = Report(options.level, pending_keys(options.pending))
    sizes = read_sizes(options.lef)
    placed = Design(options.placed)
    missing = sorted({master for master, _ in placed.components.values()} - sizes.keys())
    if missing:
        report.item("views", False, f"no LEF size for {missing[0]} and {len(missing) - 1} more")
        return 1
    if options.level == "dint_channel":
        check_channel(report, placed, Design(options.start or options.placed), sizes, options.flow)
    else:
        check_top(report, placed, sizes, options.flow, options.channels)
    print(f"{options.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
