#!/usr/bin/env python3
"""Copy a netlist with the scan input (SCD) of one scan flop left unconnected."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(", re.M)
SCAN_INPUT = re.compile(r"\.SCD\((\\\S+ |[^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=1000, help="scan flop to cut, counted in file order")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    flops = list(SCAN_FLOP.finditer(text))
    if arguments.index >= len(flops):
        print(f"only {len(flops)} scan flops in {arguments.netlist}", file=sys.stderr)
        return 1
    flop = flops[arguments.index]
    end = text.index(");", flop.end())
    statement = text[flop.start():end]
    cut, count = SCAN_INPUT.subn(".SCD()", statement)
    if count != 1:
        print(f"{flop.group(2)} has {count} SCD connections", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as stream:
        stream.write(text[:flop.start()] + cut + text[end:])
    print(f"cut the SCD of {flop.group(2).strip()} (scan flop {arguments.index})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
