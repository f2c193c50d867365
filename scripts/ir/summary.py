#!/usr/bin/env python3
"""Each rail's drop per level and summed over the hierarchy, against the limit."""

import argparse
import re
import sys
import tomllib


def read_report(path):
    with open(path) as stream:
        text = stream.read()
    supply = float(re.search(r"^supply\s+([0-9.]+) V", text, re.M).group(1))
    rows = {}
    columns = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["instance"]:
            columns = words
        elif columns and len(words) == len(columns) and re.match(r"u_partition\d+$", words[0]):
            rows[words[0]] = dict(zip(columns[1:], map(float, words[1:])))
    worst = {net: (float(drop), where) for net, drop, where in
             re.findall(r"^worst (\w+) ([0-9.]+) mV [0-9.]+ % (?:for|at) (.+)$", text, re.M)}
    if not rows or set(worst) != {"VDD", "VSS"}:
        sys.exit(f"{path} holds no drops")
    return supply, rows, worst


def share(limits):
    with open(limits, "rb") as stream:
        return tomllib.load(stream)["limits"]["ir_drop_pct"]


parser = argparse.ArgumentParser()
parser.add_argument("partition")
parser.add_argument("engine")
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--partition-limits")
parser.add_argument("--engine-limits")
args = parser.parse_args()

supply, partition_rows, partition_worst = read_report(args.partition)
engine_supply, engine_rows, engine_worst = read_report(args.engine)
if engine_supply != supply:
    sys.exit(f"the levels were analyzed at {supply} V and {engine_supply} V")
if set(partition_rows) != set(engine_rows):
    sys.exit("the levels name different partitions")
shares = {
    "a2a_partition": share(args.partition_limits) if args.partition_limits else None,
    "a2a_engine": share(args.engine_limits) if args.engine_limits else None,
}


def pct(millivolts):
    return 100.0 * millivolts / (1e3 * supply)


# A level over its share of the limit fails, since the specification shares
# the limit out between the levels.
def line(rail, level, millivolts, limit, note, judge_share=False):
    limit_text = f"{limit:9.2f}" if limit is not None else f"{'':9}"
    if judge_share and limit is not None and pct(millivolts) > limit:
        note += ", over its share"
        failures.append(f"{rail} {level} drops {millivolts:.3f} mV ({pct(millivolts):.3f} %), over its {limit} % share")
    print(f"{rail:4} {level:14} {millivolts:8.3f} {pct(millivolts):8.3f} {limit_text}  {note}")


limit_mv = args.limit_pct * supply * 10.0
print(f"static IR drop against {args.limit_pct} % of {supply} V ({limit_mv:.1f} mV) per rail")
print(f"{'rail':4} {'level':14} {'drop_mv':>8} {'drop_pct':>8} {'limit_pct':>9}  where")
failures = []
for rail in ("VDD", "VSS"):
    column = f"{rail}_mv"
    drop, where = partition_worst[rail]
    instance, place = where.split(" at ", 1)
    line(rail, "a2a_partition", drop, shares["a2a_partition"], f"{place}, with {instance}'s activity", judge_share=True)
    partition = max(engine_rows, key=lambda name: engine_rows[name][column])
    line(rail, "a2a_engine", engine_rows[partition][column], shares["a2a_engine"], f"at {partition}'s pins", judge_share=True)

    # Through each partition: its own drop on top of the top's drop at its pins
    sums = {name: partition_rows[name][column] + engine_rows[name][column] for name in engine_rows}
    worst = max(sums, key=sums.get)
    line(rail, "sum", sums[worst], args.limit_pct,
         f"{worst}: {partition_rows[worst][column]:.3f} inside, {engine_rows[worst][column]:.3f} at its pins")
    if sums[worst] > limit_mv:
        failures.append(f"{rail} through {worst} drops {sums[worst]:.3f} mV ({pct(sums[worst]):.3f} %), "
                        f"over {args.limit_pct} %")

    # The top's own cells, where its worst drop lies outside the partitions
    top, top_where = engine_worst[rail]
    if top_where.split()[0] not in engine_rows:
        line(rail, "a2a_engine", top, args.limit_pct, f"top's own cells, at {top_where}")
        if top > limit_mv:
            failures.append(f"{rail} at the top's {top_where} drops {top:.3f} mV ({pct(top):.3f} %), "
                            f"over {args.limit_pct} %")

if failures:
    for failure in failures:
        print(f"IR FAIL: {failure}")
    sys.exit(1)
print("IR PASS")
