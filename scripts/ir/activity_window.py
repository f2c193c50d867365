#!/usr/bin/env python3
"""Cut the full-load window out of the workload run's port dump."""

import argparse
import sys


def read_header(stream):
    """Header lines, and each scope's signals as name: (code, width, lowest bit)."""
    header = []
    scopes = []
    signals = {}
    for line in stream:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            lowest = 0
            if words[5] != "$end":
                lowest = min(int(bit) for bit in words[5].strip("[]").split(":"))
            signals.setdefault(".".join(scopes), {})[words[4]] = (words[3], int(words[2]), lowest)
        elif words[0] == "$enddefinitions":
            return header, signals
    sys.exit("no $enddefinitions in " + stream.name)


def time_steps(stream):
    time = 0
    changes = []
    for line in stream:
        if line.startswith("#"):
            yield time, changes
            time = int(line[1:])
            changes = []
        elif line.strip() and not line.startswith("$"):
            changes.append(line)
    yield time, changes


def split_change(line):
    if line[0] in "bBrR":
        value, code = line[1:].split()
        return code, line[0] + value
    return line[1:].strip(), line[0]


def value_line(code, value):
    if value[0] in "bBrR":
        return f"{value} {code}\n"
    return f"{value}{code}\n"


parser = argparse.ArgumentParser()
parser.add_argument("dump")
parser.add_argument("window")
parser.add_argument("--links", type=int, default=8)
parser.add_argument("--min-cycles", type=int, default=1000)
parser.add_argument("--skip-cycles", type=int, default=256)
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--block-activity")
args = parser.parse_args()

# Design scope: the one with the clock and the ingress links
with open(args.dump) as stream:
    header, signals = read_header(stream)
design = [scope for scope, names in signals.items() if "core_clk" in names and "ingress0_valid" in names]
if len(design) != 1:
    sys.exit(f"no single scope with core_clk and ingress0_valid in {args.dump}")
names = {name: signal[0] for name, signal in signals[design[0]].items()}
clock = names["core_clk"]
ingress = [names[f"ingress{link}_valid"] for link in range(args.links)]
egress = [names[f"egress{link}_valid"] for link in range(args.links)]
watched = set([clock] + ingress + egress)

# Clock edges, with the valids as they stood just before each edge. The
# first run of cycles with a beat on every link is the full-load phase.
edges = []
state = {code: "x" for code in watched}
run_start = None
with open(args.dump) as stream:
    read_header(stream)
    for time, changes in time_steps(stream):
        before = dict(state)
        for line in changes:
            code, value = split_change(line)
            if code in watched:
                state[code] = value
        if before[clock] != "0" or state[clock] != "1":
            continue
        loaded = sum(before[code] == "1" for code in ingress)
        draining = sum(before[code] == "1" for code in egress)
        edges.append((time, loaded, draining))
        if loaded == args.links:
            if run_start is None:
                run_start = len(edges) - 1
        elif run_start is not None:
            if len(edges) - 1 - run_start >= args.skip_cycles + args.min_cycles:
                break
            run_start = None

run_end = len(edges) - 1
if run_start is None or run_end - run_start < args.skip_cycles + args.min_cycles:
    sys.exit(f"no run of {args.skip_cycles + args.min_cycles} cycles with all {args.links} ingress links loaded in {args.dump}")

# The first cycles fill the pipeline and the columns before any drain
first = run_start + args.skip_cycles
start_time = edges[first][0]
end_time = edges[run_end][0]
cycles = run_end - first
ingress_load = sum(edge[1] for edge in edges[first:run_end]) / (cycles * args.links)
egress_load = sum(edge[2] for edge in edges[first:run_end]) / (cycles * args.links)

# Signals of the blocks, whose outputs the top's netlist cannot play
block_signals = {}
for block in args.blocks:
    scope = f"{design[0]}.{block}"
    if scope not in signals:
        sys.exit(f"no scope {scope} in {args.dump}")
    block_signals[block] = signals[scope]
tracked = {signal[0]: signal[1] for block in block_signals.values() for signal in block.values()}


def bits(value):
    """A value as an integer, with x and z read as 0."""
    if value[0] in "rR":
        return 0
    digits = value[1:] if value[0] in "bB" else value
    return int("".join("1" if digit == "1" else "0" for digit in digits), 2)


class Activity:
    def __init__(self, width, value, time):
        self.toggles = [0] * width
        self.high = [0] * width
        self.rise = [time] * width
        self.value = value

    def change(self, value, time):
        difference = self.value ^ value
        while difference:
            lowest = difference & -difference
            bit = lowest.bit_length() - 1
            self.toggles[bit] += 1
            if self.value & lowest:
                self.high[bit] += time - self.rise[bit]
            else:
                self.rise[bit] = time
            difference ^= lowest
        self.value = value

    def close(self, time):
        self.change(0, time)


# Window, opening with the state at its start
state = {}
activity = {}
with open(args.dump) as stream, open(args.window, "w") as out:
    read_header(stream)
    out.writelines(header)
    started = False
    for time, changes in time_steps(stream):
        if not started and time >= start_time:
            out.write("#0\n$dumpvars\n")
            out.writelines(value_line(code, value) for code, value in state.items())
            out.write("$end\n")
            for code, width in tracked.items():
                activity[code] = Activity(width, bits(state.get(code, "0")), 0)
            started = True
        if time > end_time:
            out.write(f"#{end_time - start_time}\n")
            break
        if started:
            if time > start_time:
                out.write(f"#{time - start_time}\n")
            out.writelines(changes)
            for line in changes:
                code, value = split_change(line)
                if code in activity:
                    activity[code].change(bits(value), time - start_time)
        else:
            for line in changes:
                code, value = split_change(line)
                state[code] = value

# Toggles a cycle and share of time high, each bit of each block signal
if args.block_activity:
    length = end_time - start_time
    for code in activity:
        activity[code].close(length)
    with open(args.block_activity, "w") as table:
        table.write("pin\tactivity\tduty\n")
        for block, block_names in block_signals.items():
            for name, (code, width, lowest) in sorted(block_names.items()):
                for bit in range(width):
                    pin = f"{block}/{name}" if width == 1 else f"{block}/{name}[{lowest + bit}]"
                    toggles = activity[code].toggles[bit] / cycles
                    # A rare edge on a level that is nearly always high or low
                    # must still fit its duty
                    margin = min(toggles / 2, 0.5)
                    duty = min(max(activity[code].high[bit] / length, margin), 1.0 - margin)
                    table.write(f"{pin}\t{toggles:.6f}\t{duty:.6f}\n")

print(f"scope {design[0]}")
print(f"window_first_edge {first}")
print(f"window_cycles {cycles}")
print(f"window_period_ps {(end_time - start_time) / cycles:.1f}")
print(f"ingress_load {ingress_load:.3f}")
print(f"egress_load {egress_load:.3f}")
