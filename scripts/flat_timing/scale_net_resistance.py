#!/usr/bin/env python3
"""Copy a SPEF file with the resistances of one port's net multiplied by a factor."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--port", required=True, help="port whose net is changed, as the SPEF writes it")
    parser.add_argument("--factor", type=float, default=1e4)
    args = parser.parse_args()

    port_line = f"*P {args.port} "
    changed = 0
    with open(args.spef) as source, open(args.output, "w") as target:
        net = []
        for line in source:
            if line.startswith("*D_NET"):
                net = [line]
                continue
            if not net:
                target.write(line)
                continue
            net.append(line)
            if not line.startswith("*END"):
                continue
            if any(text.startswith(port_line) for text in net):
                net = scale_resistors(net, args.factor)
                changed += 1
            target.writelines(net)
            net = []
        target.writelines(net)

    if changed != 1:
        sys.exit(f"{args.spef}: {changed} nets reach port {args.port}, expected one")
    print(f"{args.output}: resistance of the net at port {args.port} times {args.factor:g}")


def scale_resistors(net, factor):
    scaled = []
    in_resistors = False
    for line in net:
        if line.startswith("*RES"):
            in_resistors = True
        elif line.startswith("*"):
            in_resistors = False
        elif in_resistors and line.strip():
            fields = line.split()
            fields[3] = f"{float(fields[3]) * factor:g}"
            line = " ".join(fields) + "\n"
        scaled.append(line)
    return scaled


if __name__ == "__main__":
    main()
