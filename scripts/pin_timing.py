#!/usr/bin/env python3
"""Worst slack at the pins per mode and over the corners, from sign-off's timing tables."""

import re
import sys
from pathlib import Path

GROUPS = [
    ("``smp_i``, ``smp_q``", r"smp_[iq]\[\d\]"),
    ("``spi_mosi``", r"spi_mosi"),
    ("``spi_cs_n``", r"spi_cs_n"),
    ("``spi_miso``", r"spi_miso"),
    ("``irq``, ``frame_pulse``", r"irq|frame_pulse"),
    ("``scan_in[3:0]``", r"scan_in\[\d\]"),
    ("``rst_n``", r"rst_n"),
    ("``scan_out``, ``mbist_done``, ``mbist_fail``", r"scan_out\[\d\]|mbist_done|mbist_fail"),
]
PORTS = re.compile(r"^(" + "|".join(pattern for _, pattern in GROUPS) + r")$")


def pin_slacks(table):
    """Worst slack of each port, as (port, 'setup' or 'hold') -> ns."""
    worst = {}
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"unparsed slack line in {table}: {line.strip()}")
            _, bound, _, _, value, endpoint, startpoint = fields
            side = "setup" if bound == "max" else "hold"
            for pin in (endpoint, startpoint):
                if PORTS.match(pin):
                    key = (pin, side)
                    worst[key] = min(worst.get(key, float("inf")), float(value))
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_timing.py SIGNOFF_OUTPUT_DIR")
    timing = Path(sys.argv[1]) / "timing"
    if not timing.is_dir():
        sys.exit(f"no timing folder under {sys.argv[1]}")
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir())
    if not modes:
        sys.exit(f"no timing modes under {timing}")
    for mode in ("func", "shift", "mbist"):
        if mode not in modes:
            sys.exit(f"no {mode} timing under {timing}")
        tables = sorted((timing / mode).glob("*/sta.tsv"))
        if len(tables) != 3:
            sys.exit(f"{mode}: {len(tables)} corners under {timing / mode}, expected 3")
        worst = {}
        for table in tables:
            for key, value in pin_slacks(table).items():
                worst[key] = min(worst.get(key, float("inf")), value)
        print(f"{mode} ({', '.join(table.parent.name for table in tables)})")
        print()
        print("=" * 46 + "  " + "=" * 9 + "  " + "=" * 9)
        print(f"{'pins':46}  {'setup':9}  hold")
        print("=" * 46 + "  " + "=" * 9 + "  " + "=" * 9)
        for label, pattern in GROUPS:
            matcher = re.compile(r"^(" + pattern + r")$")
            cells = []
            for side in ("setup", "hold"):
                values = [value for (pin, kind), value in worst.items() if kind == side and matcher.match(pin)]
                cells.append(f"{min(values):+.3f}" if values else "none")
            if cells == ["none", "none"]:
                continue
            print(f"{label:46}  {cells[0]:9}  {cells[1]:9}")
        print("=" * 46 + "  " + "=" * 9 + "  " + "=" * 9)
        print()


if __name__ == "__main__":
    main()
