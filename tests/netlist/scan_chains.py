#!/usr/bin/env python3
"""Trace the scan chains of a linden_rbb netlist and print them as plusargs for scan_tb."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}

# Cells that pass a scan or clock signal on unchanged or inverted
BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
LATCHES = re.compile(r"sg13g2_dl\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c"}


def net_name(tokens):
    """A connection that is one net or one bit, else None."""
    if len(tokens) == 1 and not tokens[0][0].isdigit():
        return tokens[0].rstrip()
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0].rstrip()}[{tokens[2]}]"
    return None


def read_netlist(path):
    with open(path) as stream:
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S))

    instances = {}
    aliases = []
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            statement = statement[statement.index(")") + 1:] if ")" in statement else []
        if statement and statement[0] == "endmodule":
            statement = statement[1:]
        if len(statement) > 3 and statement[0] not in KEYWORDS and statement[0] != "assign" and statement[2] == "(":
            cell, name = statement[0], statement[1].rstrip()
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == "." and index + 2 < len(statement):
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(statement):
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = net_name(statement[start:end])
                    index = end + 1
                else:
                    index += 1
            instances[name] = (cell, pins)
        elif statement and statement[0] == "assign" and "=" in statement:
            split = statement.index("=")
            target, source = net_name(statement[1:split]), net_name(statement[split + 1:])
            if target and source:
                aliases.append((source, target))
        statement = []
    return instances, aliases


class Netlist:
    def __init__(self, path):
        self.instances, aliases = read_netlist(path)
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for source, target in aliases:
            self.loads.setdefault(source, []).append((f"assign {target}", "A"))
            self.instances[f"assign {target}"] = ("assign", {"A": source, "X": target})
            self.driver[target] = (f"assign {target}", "X")

    def pad_pin(self, port, pin):
        for name, (cell, pins) in self.instances.items():
            if cell.startswith("sg13g2_IOPad") and pins.get("pad") == port:
                return pins.get(pin)
        return None

    def clock_inverted(self, name):
        """Whether a flop's clock is inverted, followed back through buffers, gates and muxes."""
        inverted = False
        net = self.instances[name][1].get("CLK")
        for _ in range(1000):
            if net is None or net not in self.driver:
                return inverted
            source, _pin = self.driver[net]
            cell, pins = self.instances[source]
            if BUFFERS.match(cell) or cell == "assign":
                net = pins.get("A")
            elif INVERTERS.match(cell):
                inverted = not inverted
                net = pins.get("A")
            elif CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            elif CLOCK_MUX.match(cell):
                # test_mode selects clk_core on A1 at every clock mux
                net = pins.get("A1")
            else:
                return inverted
        return inverted

    def next_stage(self, net):
        """Scan inputs and scan output pads reached from a net through buffers and inverters."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif cell.startswith("sg13g2_IOPadOut") and pin == "c2p" and str(pins.get("pad")).startswith("scan_out"):
                    found.append(("pad", pins.get("pad"), inverted))
                elif BUFFERS.match(cell) or cell == "assign":
                    output = pins.get("X")
                    if output:
                        pending.append((output, inverted))
                elif INVERTERS.match(cell):
                    output = pins.get("Y")
                    if output:
                        pending.append((output, not inverted))
                elif LATCHES.match(cell) and pin == "D":
                    # A lockup latch passes the bit on within the same shift cycle
                    output = pins.get("Q")
                    if output:
                        pending.append((output, inverted))
        return found


def trace(netlist, chain):
    """Flops of one chain from scan_in to scan_out, with the data's inversion."""
    net = netlist.pad_pin(f"scan_in[{chain}]", "p2c")
    if net is None:
        raise ValueError(f"chain {chain}: scan_in[{chain}] reaches no input pad")
    flops = []
    inverted = False
    visited = set()
    while True:
        stages = netlist.next_stage(net)
        if len(stages) != 1:
            where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
            what = "no scan input or scan output" if not stages else f"{len(stages)} scan inputs"
            raise ValueError(f"chain {chain}: {what} {where} ({len(flops)} flops traced)")
        kind, name, stage_inverted = stages[0]
        inverted ^= stage_inverted
        if kind == "pad":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: ends at {name} after {len(flops)} flops")
            return flops, inverted
        if name in visited:
            raise ValueError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        flops.append(name)
        net = netlist.instances[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no Q net")


def shift_depth(netlist, flops):
    """Shift cycles from scan_in to scan_out, with scan_in driven in the first half of the cycle.

    A falling-edge flop takes its bit half a cycle after the flop or input
    before it, so every run of falling-edge flops saves one cycle."""
    depth = len(flops)
    previous = False
    for name in flops:
        falling = netlist.clock_inverted(name)
        if falling and not previous:
            depth -= 1
        previous = falling
    return depth


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    plusargs = []
    lengths = []
    scan_flops = sum(1 for cell, _pins in netlist.instances.values() if SCAN_FLOP.match(cell))
    try:
        for chain in range(arguments.chains):
            flops, inverted = trace(netlist, chain)
            depth = shift_depth(netlist, flops)
            lengths.append(len(flops))
            plusargs += [f"+length{chain}={len(flops)}", f"+depth{chain}={depth}", f"+invert{chain}={int(inverted)}"]
            print(f"chain {chain}: {len(flops)} flops, shift depth {depth}, {'inverting' if inverted else 'not inverting'}, "
                  f"{flops[0]} to {flops[-1]}", file=sys.stderr)
    except ValueError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    print(f"{scan_flops - sum(lengths)} scan flops outside the chains", file=sys.stderr)
    print("\n".join(plusargs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
