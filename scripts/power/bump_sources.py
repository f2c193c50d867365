#!/usr/bin/env python3
"""Write the engine's bump points into its sign-off configuration.

The top's grid step lays one M9 strap of each rail under every bump column
and lists the bumps it assumes in build/a2a_engine/VDD.vsrc and VSS.vsrc.
This rewrites the sources.VDD and sources.VSS lists of [power] in
signoff/a2a_engine.toml from those files, so the two cannot drift apart.
"""

import re
import sys

BUILD = "build/a2a_engine"
CONFIG = "signoff/a2a_engine.toml"


def points(net):
    rows = []
    with open(f"{BUILD}/{net}.vsrc") as sources:
        for line in sources:
            x, y = (float(field) for field in line.split(",")[:2])
            rows.append((x, y))
    if not rows:
        sys.exit(f"no bumps in {BUILD}/{net}.vsrc")
    return rows


def toml_list(net):
    columns = {}
    for x, y in points(net):
        columns.setdefault(x, []).append(f'["M9", {x:.3f}, {y:.1f}]')
    lines = ["  " + ", ".join(column) + "," for column in columns.values()]
    return f"sources.{net} = [\n" + "\n".join(lines) + "\n]"


text = open(CONFIG).read()
for net in ("VDD", "VSS"):
    text, count = re.subn(rf"sources\.{net} = \[\n.*?\n\]", toml_list(net), text, flags=re.S)
    if count != 1:
        sys.exit(f"{CONFIG}: found {count} lists sources.{net}")
open(CONFIG, "w").write(text)
print(f"{CONFIG}: bump points from {BUILD}/VDD.vsrc and VSS.vsrc")
