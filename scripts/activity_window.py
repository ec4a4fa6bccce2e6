#!/usr/bin/env python3

import argparse
import re
import sys

# The bench counts time in femtoseconds, which is the simulator's tick for the whole design.
TICK_NS = 1e-6

# The full-load window is the bench's measuring window of the workload run, which starts 300 cycles after
# the first accepted beat and lasts 2400 cycles. Every channel must take a beat on nearly every edge of it.
SKIP_CYCLES = 300
WINDOW_CYCLES = 2400
FULL_LOAD = 0.95


def write_window(path, state, start_ns, end_ns):
    with open(path, "w") as output:
        output.write(f"state {state}\nstart_ns {start_ns:.3f}\nend_ns {end_ns:.3f}\n"
                     f"start_ticks {round(start_ns / TICK_NS)}\nend_ticks {round(end_ns / TICK_NS)}\n")
    print(f"Window: {state} from {start_ns:.3f} to {end_ns:.3f} ns")


def figures(path):
    text = open(path).read()
    return text, re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)


def idle(options):
    text, found = figures(options.log)
    values = dict(found)
    if "BENCH PASS" not in text or "idle_start_ns" not in values or "idle_end_ns" not in values:
        print(f"FAIL  {options.log} gives no passing idle run with idle_start_ns and idle_end_ns")
        return 1
    write_window(options.out, "idle", float(values["idle_start_ns"]), float(values["idle_end_ns"]))
    return 0


def workload(options):
    wanted = {"cycle", "core_clk", "dm_valid", "dm_ready"}
    codes = {}
    scope = []
    values = {}
    scale_ns = None
    with open(options.vcd) as dump:
        for line in dump:
            if line.startswith("$timescale"):
                if "$end" not in line:
                    line += next(dump)
                amount, unit = re.search(r"(\d+)\s*(fs|ps|ns)", line).groups()
                scale_ns = int(amount) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[unit]
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var") and len(scope) == 1:
                fields = line.split()
                if fields[4] in wanted:
                    codes[fields[3]] = fields[4]
            elif line.startswith("$enddefinitions"):
                break
        if scale_ns is None or set(codes.values()) != wanted:
            print(f"FAIL  {options.vcd} lacks the timescale or one of {sorted(wanted)} at the bench's top")
            return 1

        time = 0
        before = {}
        first_cycle = start_time = end_time = None
        accepted = None
        edges = 0

        def close_step():
            nonlocal first_cycle, start_time, end_time, accepted, edges
            if before.get("core_clk") != 0 or values.get("core_clk") != 1:
                return
            taken = before.get("dm_valid", 0) & before.get("dm_ready", 0)
            cycle = before.get("cycle")
            if first_cycle is None and taken:
                first_cycle = cycle
                accepted = [0] * options.channels
            if first_cycle is None or cycle is None:
                return
            if cycle == first_cycle + options.skip:
                start_time = time
            elif cycle == first_cycle + options.skip + options.cycles:
                end_time = time
            if start_time is not None and end_time is None:
                edges += 1
                for channel in range(options.channels):
                    accepted[channel] += (taken >> channel) & 1

        for line in dump:
            if line[0] == "#":
                close_step()
                if end_time is not None:
                    break
                time = int(line[1:])
                before = dict(values)
                continue
            if line[0] == "b":
                bits, code = line[1:].split()
                if code in codes:
                    values[codes[code]] = int(bits, 2) if set(bits) <= {"0", "1"} else 0
            elif line[0] in "01xz" and line[1:].strip() in codes:
                values[codes[line[1:].strip()]] = 1 if line[0] == "1" else 0
        else:
            close_step()

    if start_time is None or end_time is None:
        print(f"FAIL  {options.vcd} does not reach the end of the measuring window")
        return 1
    shares = [count / edges for count in accepted]
    print("Window: beats taken on " + ", ".join(f"{100 * share:.1f}%" for share in shares) + " of the edges by channel")
    if min(shares) < FULL_LOAD:
        print(f"FAIL  the window is not at full load: a channel takes beats on less than {100 * FULL_LOAD:g}% of the edges")
        return 1
    write_window(options.out, "workload", start_time * scale_ns, end_time * scale_ns)
    return 0


def agree(options):
    reference_text, reference = figures(options.reference)
    text, found = figures(options.log)
    if "BENCH PASS" not in reference_text or "BENCH PASS" not in text:
        print(f"FAIL  {options.reference} or {options.log} is not a passing bench run")
        return 1
    if reference != found:
        print(f"FAIL  the netlist run gives {found}, the RTL run {reference}")
        return 1
    print(f"Window: the netlist run agrees with the RTL run on {len(found)} figures")
    return 0


def ended(options):
    status = open(options.status).read()
    window = dict(line.split() for line in open(options.window) if line.strip())
    match = re.search(r"^timeout (\d+)", status, re.M)
    if not match or int(match[1]) > int(window["end_ticks"]):
        print(f"FAIL  the activity run did not end at the close of its window ({status.strip()!r})")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("idle", help="window of the idle state from the bench's figures")
    command.add_argument("log")
    command.add_argument("--out", required=True)
    command = commands.add_parser("workload", help="full-load window from a dump of the workload run")
    command.add_argument("vcd")
    command.add_argument("--out", required=True)
    command.add_argument("--channels", type=int, default=8)
    command.add_argument("--skip", type=int, default=SKIP_CYCLES)
    command.add_argument("--cycles", type=int, default=WINDOW_CYCLES)
    command = commands.add_parser("agree", help="a netlist run passes with the RTL run's figures")
    command.add_argument("reference")
    command.add_argument("log")
    command = commands.add_parser("ended", help="an activity run ended at its window's close")
    command.add_argument("status")
    command.add_argument("window")
    options = parser.parse_args()
    return {"idle": idle, "workload": workload, "agree": agree, "ended": ended}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
