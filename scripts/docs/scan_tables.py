#!/usr/bin/env python3
"""Chain tables of the scan document, from the stitch lists and the layouts of both levels."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PARTITION = "a2a_partition"
ENGINE = "a2a_engine"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
TOP_CHAINS = 8
PARTITION_CHAINS = 6


def fail(message):
    sys.exit(f"scan_tables: {message}")


def plain(name):
    return name.replace("\\", "")


def literal(name):
    return f"``{plain(name)}``"


def number(value):
    return f"{value:,}"


# Stitch list
# The partition writes bare names, the top a Tcl list, so a name may be braced.
def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"chain (\d+): (.*)$", line)
        if not match:
            fail(f"{path}: unexpected line: {line[:80]}")
        tokens = re.findall(r"\{([^}]*)\}|(\S+)", match.group(2))
        chains[int(match.group(1))] = [braced or bare for braced, bare in tokens]
    if not chains:
        fail(f"{path}: no chains")
    return chains


class Layout:
    """Instances and connections of one DEF, enough to follow scan and clock nets."""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.members = {}
        self.net_of = {}
        section = None
        net = None
        in_connections = False
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if text.startswith("COMPONENTS "):
                    section = "components"
                    continue
                if text.startswith("NETS "):
                    section = "nets"
                    continue
                if text.startswith("END "):
                    if section == "nets":
                        break
                    section = None
                    continue
                if section == "components" and text.startswith("- "):
                    fields = text.split()
                    self.masters[fields[1]] = fields[2]
                elif section == "nets":
                    if text.startswith("- "):
                        net = text.split()[1]
                        self.members[net] = []
                        text = text[2 + len(net):]
                        in_connections = True
                    if in_connections:
                        # Connections come before the first option, routing after it
                        cut = re.search(r"(^|\s)\+(\s|$)|;", text)
                        if cut:
                            text = text[:cut.start()]
                            in_connections = False
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                            self.members[net].append((inst, pin))
                            self.net_of[(inst, pin)] = net
        if not self.masters or not self.members:
            fail(f"{path}: no components or nets read")

    def master(self, inst):
        return self.masters.get(inst, "")

    def scan_targets(self, net):
        """Scan inputs, partition scan pins and scan out ports reached from a net
        through buffers, inverters and lockup latches."""
        found = []
        pending = [(net, 0, 0, ())]
        seen = set()
        while pending:
            net, inversions, buffers, latches = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.members.get(net, ()):
                master = self.master(inst)
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((("port", pin), inversions, buffers, latches))
                elif master.startswith("SDF") and pin == "SI":
                    found.append((("flop", inst), inversions, buffers, latches))
                elif master == PARTITION and pin.startswith("scan_in["):
                    found.append((("partition", inst, pin), inversions, buffers, latches))
                elif master.startswith("DLL") and pin == "D":
                    pending.append((self.net_of.get((inst, "Q")), inversions, buffers, latches + (inst,)))
                elif re.match(r"(BUF|HB)", master) and pin == "A":
                    pending.append((self.net_of.get((inst, "Y")), inversions, buffers + 1, latches))
                elif re.match(r"(CK)?INV", master) and pin == "A":
                    pending.append((self.net_of.get((inst, "Y")), inversions + 1, buffers, latches))
        return found

    def driver(self, net):
        for inst, pin in self.members.get(net, ()):
            if inst == "PIN" or pin in OUTPUT_PINS:
                return inst, pin
        return None

    def clock_branch(self, flop):
        """Clock root of a flop, the clock gate nearest to it, and its active edge."""
        falling = self.master(flop).startswith("SDFL")
        gate = None
        net = self.net_of.get((flop, "CLK"))
        for _ in range(256):
            driver = self.driver(net)
            if driver is None:
                return "undriven", gate, falling
            inst, pin = driver
            master = self.master(inst)
            if inst == "PIN":
                return pin, gate, falling
            if master.startswith("ICG"):
                gate = gate or inst
                net = self.net_of.get((inst, "CLK"))
            elif re.match(r"(BUF|HB)", master):
                net = self.net_of.get((inst, "A"))
            elif re.match(r"(CK)?INV", master):
                falling = not falling
                net = self.net_of.get((inst, "A"))
            else:
                # Roots inside a wrapper are named by the wrapper
                return plain(inst).rsplit(".", 1)[0], gate, falling
        return "undriven", gate, falling


def expect_one(found, kind, what):
    matches = [entry for entry in found if entry[0][0] == kind]
    if len(matches) != 1:
        fail(f"{what}: {len(matches)} scan paths of kind {kind}")
    return matches[0]


def branch_label(branch):
    root, gate, falling = branch
    label = root
    if gate:
        label += " behind " + literal(plain(gate).rsplit(".", 1)[0])
    if falling:
        label += ", falling edge"
    return label


# Unit of a flop: its first instance name, and the sub-instance inside the top's
# test access, which holds both the tck and the core_clk side
def unit_of(flop):
    parts = plain(flop).split(".")
    if len(parts) == 1:
        return "(no instance)"
    if parts[0] == "u_test_access" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def runs_of(units):
    runs = []
    for unit in units:
        if runs and runs[-1][0] == unit:
            runs[-1][1] += 1
        else:
            runs.append([unit, 1])
    return runs


class Chain:
    def __init__(self, index, flops):
        self.index = index
        self.flops = flops
        self.latches = []
        self.inversions = len(flops)
        self.gate_changes = 0
        self.edge_changes = 0
        self.bare_root_changes = 0
        self.roots = Counter()
        self.falling = 0


def trace_chain(layout, index, flops):
    chain = Chain(index, flops)
    for flop in flops:
        if not layout.master(flop).startswith("SDF"):
            fail(f"{layout.path}: chain {index}: {plain(flop)} is not a scan flop in the layout")

    entry = expect_one(layout.scan_targets(layout.net_of.get(("PIN", f"scan_in[{index}]"))), "flop",
                       f"scan_in[{index}]")
    if entry[0][1] != flops[0] or entry[3]:
        fail(f"chain {index}: scan_in[{index}] reaches {plain(entry[0][1])}, not the first flop of the list")
    chain.inversions += entry[1]

    branches = [layout.clock_branch(flop) for flop in flops]
    for position, flop in enumerate(flops):
        chain.roots[branches[position][0]] += 1
        chain.falling += branches[position][2]
        found = layout.scan_targets(layout.net_of.get((flop, "QN")))
        if position + 1 < len(flops):
            target, inversions, _, latches = expect_one(found, "flop", plain(flop))
            if target[1] != flops[position + 1]:
                fail(f"chain {index}: {plain(flop)} drives {plain(target[1])}, not the next flop of the list")
            before, after = branches[position], branches[position + 1]
            if before != after and not latches:
                if before[2] or after[2]:
                    chain.edge_changes += 1
                elif before[0] == after[0]:
                    chain.gate_changes += 1
                else:
                    chain.bare_root_changes += 1
            for latch in latches:
                chain.latches.append((latch, position + 1, branches[position], branches[position + 1]))
        else:
            target, inversions, _, latches = expect_one(found, "port", plain(flop))
            if target[1] != f"scan_out[{index}]":
                fail(f"chain {index}: the last flop drives {target[1]}")
            for latch in latches:
                chain.latches.append((latch, position + 1, branches[position], None))
        chain.inversions += inversions
    return chain


def partition_hookup(layout, partition_chains):
    rows = []
    instances = sorted(inst for inst, master in layout.masters.items() if master == PARTITION)
    if not instances:
        fail(f"{layout.path}: no instance of {PARTITION}")
    for bit in range(TOP_CHAINS, TOP_CHAINS + PARTITION_CHAINS * len(instances)):
        target, inversions_in, buffers_in, latches_in = expect_one(
            layout.scan_targets(layout.net_of.get(("PIN", f"scan_in[{bit}]"))), "partition", f"scan_in[{bit}]")
        inst, pin = target[1], target[2]
        chain = int(re.search(r"\[(\d+)\]", pin).group(1))
        exit_path = expect_one(layout.scan_targets(layout.net_of.get((inst, f"scan_out[{chain}]"))), "port",
                               f"{inst}/scan_out[{chain}]")
        exit_port, inversions_out, buffers_out, latches_out = exit_path
        if exit_port[1] != f"scan_out[{bit}]":
            fail(f"{inst}/scan_out[{chain}] reaches {exit_port[1]}, not scan_out[{bit}]")
        if latches_in or latches_out:
            fail(f"scan_in[{bit}] or scan_out[{bit}] passes a latch at the top")
        partition = int(re.search(r"(\d+)$", inst).group(1))
        if bit != TOP_CHAINS + PARTITION_CHAINS * partition + chain:
            fail(f"scan_in[{bit}] reaches {inst} chain {chain}, against the numbering 8 + 6p + k")
        inversions = partition_chains[chain].inversions + inversions_in + inversions_out
        rows.append((bit, inst, chain, partition_chains[chain], buffers_in, buffers_out, inversions))
    return rows


# reStructuredText
def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(title, mark):
    return [title, mark * len(title), ""]


def polarity(inversions):
    return "inverted" if inversions % 2 else "true"


def level_section(title, level, chains):
    lengths = [len(chain.flops) for chain in chains]
    total = sum(lengths)
    latches = sum(len(chain.latches) for chain in chains)
    spread = (max(lengths) - min(lengths)) / max(lengths) * 100
    lines = heading(title, "-")
    falling = sum(chain.falling for chain in chains)
    lines.append(f"{level} has {number(total)} scan flops in {len(chains)} chains of {number(min(lengths))} "
                 f"to {number(max(lengths))} flops, which differ by {spread:.2f}%, and {latches} lockup latches.")
    if falling == 1:
        lines.append("One flop shifts on the falling edge of its clock.")
    elif falling:
        lines.append(f"{number(falling)} flops shift on the falling edge of their clock.")

    # Flops by clock root, a column for each root where there is more than one
    roots = sorted(set().union(*(chain.roots for chain in chains)))
    if len(roots) < 2:
        roots = []
    if roots:
        lines.append("The last columns count each chain's flops by clock root.")
    lines.append("")
    header = ["Chain", "Ports", "Flops", "Latches", "Inversions", "Flush output"] + roots
    rows = []
    for chain in chains:
        row = [str(chain.index), f"scan_in[{chain.index}], scan_out[{chain.index}]", number(len(chain.flops)),
               str(len(chain.latches)), number(chain.inversions), polarity(chain.inversions)]
        rows.append(row + [number(chain.roots[root]) for root in roots])
    lines += table(header, rows)
    lines.append("")

    if latches:
        lines += heading(f"Lockup latches of {level}", "~")
        rows = []
        for chain in chains:
            for latch, position, before, after in chain.latches:
                rows.append([literal(latch), str(chain.index), number(position), branch_label(before),
                             branch_label(after) if after else "scan_out"])
        lines += table(["Latch", "Chain", "After flop", "Clock before", "Clock after"], rows)
        lines.append("")

    # Branch changes that have no latch
    gate_changes = sum(chain.gate_changes for chain in chains)
    edge_changes = sum(chain.edge_changes for chain in chains)
    bare_root_changes = sum(chain.bare_root_changes for chain in chains)
    if not gate_changes + edge_changes + bare_root_changes:
        lines.append(f"Every change of clock branch between consecutive flops of {level} has a latch.")
    else:
        places = []
        if gate_changes:
            places.append(f"the clock gate changes under one root at {number(gate_changes)} places")
        if edge_changes:
            places.append(f"the clock branch changes next to a falling-edge flop at {number(edge_changes)} places")
        if bare_root_changes:
            places.append(f"the root changes between rising-edge flops at {number(bare_root_changes)} places")
        lines.append(f"Between consecutive flops of {level} without a latch, " + ", and ".join(places) + ".")
    lines.append("")

    lines += heading(f"Order of {level}'s chains by unit", "~")
    for chain in chains:
        units = [unit_of(flop) for flop in chain.flops]
        totals = Counter(units)
        lines.append(f"Chain {chain.index} runs from {literal(chain.flops[0])} to {literal(chain.flops[-1])}.")
        lines.append("By unit: " + ", ".join(f"{unit} {count}" for unit, count in totals.most_common()) + ".")
        lines.append("In order from scan_in: " + ", ".join(f"{unit} {count}" for unit, count in runs_of(units)) + ".")
        lines.append("")
    return lines


def hookup_section(rows):
    lines = heading("Engine pins of the partition chains", "-")
    lines.append("Buffers are the top's repeaters between the engine pin and the partition pin on each side.")
    lines.append("")
    body = []
    for bit, inst, chain, partition_chain, buffers_in, buffers_out, inversions in rows:
        body.append([str(bit), inst, str(chain), number(len(partition_chain.flops)), str(buffers_in),
                     str(buffers_out), number(inversions), polarity(inversions)])
    lines += table(["Engine bit", "Instance", "Chain", "Flops", "Buffers in", "Buffers out", "Inversions",
                    "Flush output"], body)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder holding a2a_partition/ and a2a_engine/")
    parser.add_argument("--output", default="doc/scan_chains.rst")
    arguments = parser.parse_args()

    sources = []
    levels = {}
    for level in (PARTITION, ENGINE):
        folder = Path(arguments.build) / level
        chain_file = folder / "scan_chains.txt"
        layout_file = folder / "final.def"
        if not layout_file.exists():
            layout_file = folder / "placed.def"
        for path in (chain_file, layout_file):
            if not path.exists():
                fail(f"{path} is missing")
        sources += [str(chain_file), str(layout_file)]
        layout = Layout(layout_file)
        listed = read_chains(chain_file)
        levels[level] = (layout, [trace_chain(layout, index, flops) for index, flops in sorted(listed.items())])

    partition_chains = levels[PARTITION][1]
    if len(partition_chains) != PARTITION_CHAINS or len(levels[ENGINE][1]) != TOP_CHAINS:
        fail("expected 6 partition chains and 8 top chains")
    hookup = partition_hookup(levels[ENGINE][0], partition_chains)

    lines = [f".. Generated by scripts/docs/scan_tables.py (make docs-scan) from {', '.join(sources)}. "
             "Do not edit.", ""]
    lines += level_section(f"Chains of {PARTITION}", PARTITION, partition_chains)
    lines += level_section(f"Chains of {ENGINE}", ENGINE, levels[ENGINE][1])
    lines += hookup_section(hookup)
    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")

    latches = sum(len(chain.latches) for _, chains in levels.values() for chain in chains)
    print(f"{arguments.output}: {len(partition_chains)} partition and {len(levels[ENGINE][1])} top chains, "
          f"{len(hookup)} partition chains at the engine pins, {latches} lockup latches")


if __name__ == "__main__":
    main()
