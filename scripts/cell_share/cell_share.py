#!/usr/bin/env python3
"""SLVT share of the cells and hold-buffer share of the cell area, per level."""

import argparse
import os
import re
import sys

# Limits of the specification
SLVT_SUFFIX = "_SL"
SLVT_MAX_SHARE = 0.25
HOLD_MAX_SHARE = 0.07

# Fill, decap, tap and antenna cells count in neither share. They never switch,
# and the fill alone adds tens of thousands of instances whose flavour is a
# fill setting, which would otherwise decide the SLVT share. SRAM macros and
# partitions are blocks, not cells, which keeps the area share strict.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}


def read_lef(path, masters):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])


def read_components(path):
    components = []
    inside = False
    statement = []
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not inside:
                inside = words[:1] == ["COMPONENTS"]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return components
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] == "-":
                    components.append((statement[1], statement[2]))
                statement = []
    sys.exit(f"{path}: no COMPONENTS section")


def is_cell(master):
    kind = master["class"]
    if kind in PHYSICAL_CLASSES or kind.startswith("ENDCAP"):
        return False
    return kind.startswith("CORE")


def measure(level, path, masters, hold_name):
    cells = slvt = left_out = left_out_slvt = hold = 0
    cell_area = hold_area = 0.0
    unknown = set()
    for instance, name in read_components(path):
        master = masters.get(name)
        if master is None or master["area"] is None:
            unknown.add(name)
            continue
        if not is_cell(master):
            left_out += 1
            left_out_slvt += name.endswith(SLVT_SUFFIX)
            continue
        cells += 1
        cell_area += master["area"]
        slvt += name.endswith(SLVT_SUFFIX)
        if hold_name.fullmatch(instance):
            hold += 1
            hold_area += master["area"]
    if unknown:
        sys.exit(f"{path}: masters in no LEF file: {', '.join(sorted(unknown)[:5])}")
    if not cells:
        sys.exit(f"{path}: no standard cells")
    return {
        "level": level,
        "cells": cells,
        "slvt": slvt,
        "slvt_share": slvt / cells,
        "left_out": left_out,
        "left_out_slvt": left_out_slvt,
        "cell_area": cell_area,
        "hold": hold,
        "hold_area": hold_area,
        "hold_share": hold_area / cell_area,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro or block LEF")
    parser.add_argument("--hold-name", default=r"hold\d+", help="instance names of the hold repair's buffers (regular expression)")
    parser.add_argument("--summary", help="file for the table")
    args = parser.parse_args()

    paths = args.lef + [item.partition("=")[2] for item in args.levels]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing input: {', '.join(missing)}")

    masters = {}
    for path in args.lef:
        read_lef(path, masters)

    lines = [
        f"{'level':<14} {'cells':>8} {'SLVT':>7} {'share':>7} {'left out':>9} "
        f"{'area um2':>10} {'hold':>6} {'area um2':>9} {'share':>7}"
    ]
    failures = []
    for item in args.levels:
        level, _, path = item.partition("=")
        row = measure(level, path, masters, re.compile(args.hold_name))
        lines.append(
            f"{level:<14} {row['cells']:>8} {row['slvt']:>7} {row['slvt_share']:>7.1%} {row['left_out']:>9} "
            f"{row['cell_area']:>10.1f} {row['hold']:>6} {row['hold_area']:>9.1f} {row['hold_share']:>7.2%}"
        )
        if row["slvt_share"] > SLVT_MAX_SHARE:
            failures.append(f"FAIL slvt {level}: {row['slvt_share']:.1%} of the cells, limit {SLVT_MAX_SHARE:.0%}")
        if row["hold_share"] >= HOLD_MAX_SHARE:
            failures.append(f"FAIL hold {level}: {row['hold_share']:.2%} of the cell area, limit under {HOLD_MAX_SHARE:.0%}")
        if row["left_out_slvt"]:
            lines.append(f"{'':<14} {row['left_out_slvt']} of the left-out fill and tap cells are SLVT")

    lines.append("")
    lines.extend(failures)
    lines.append(f"CELL SHARE {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
