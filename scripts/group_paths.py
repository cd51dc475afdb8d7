"""Table of the worst path of each group from scripts/group_paths.tcl's JSON files.

python3 scripts/group_paths.py FOLDER
"""

import json
import os
import sys

GROUPS = ["capture_read", "tracking_wipe", "capture_select", "tracking_sums", "register_read"]


def split_delays(pins):
    """Cell and wire delay along a data path, and its slowest cell."""
    cells = wires = 0.0
    slowest = (0.0, "", 0.0)
    for before, after in zip(pins, pins[1:]):
        delay = after["arrival"] - before["arrival"]
        if before["instance"] == after["instance"]:
            cells += delay
            if delay > slowest[0]:
                slowest = (delay, after["cell"], after.get("capacitance", 0.0))
        else:
            wires += delay
    return cells, wires, slowest


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    folder = sys.argv[1]
    print(f"{'group':16s} {'slack':>7s} {'launch':>7s} {'capture':>7s} {'cells':>6s} {'nets':>6s} {'setup':>6s}  slowest cell")
    for name in GROUPS:
        with open(os.path.join(folder, f"{name}.json")) as stream:
            checks = json.load(stream)["checks"]
        if not checks:
            raise SystemExit(f"no path in group {name}")
        check = checks[0]
        launch = check["source_clock_path"][-1]["arrival"]
        capture = check["target_clock_path"][-1]["arrival"]
        data = check["source_path"]
        names = [pin["pin"] for pin in data]
        start = names.index(check["startpoint"])
        # Clock to output of the launching register or SRAM, then the path
        cells, wires, slowest = split_delays(data[start:])
        launch_delay = data[start]["arrival"] - launch
        cells += launch_delay
        if launch_delay > slowest[0]:
            slowest = (launch_delay, data[start]["cell"], data[start].get("capacitance", 0.0))
        print(f"{name:16s} {check['slack'] * 1e9:7.3f} {launch * 1e9:7.3f} {capture * 1e9:7.3f} "
              f"{cells * 1e9:6.3f} {wires * 1e9:6.3f} {check['margin'] * 1e9:6.3f}  "
              f"{slowest[1]} {slowest[0] * 1e9:.3f} ns into {slowest[2] * 1e15:.0f} fF")


main()
