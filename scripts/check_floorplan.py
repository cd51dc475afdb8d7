"""Holds a placed Linden-RBB database and the flow settings to the floorplan and scan plan.

Run with OpenROAD's Python: openroad -python -no_init scripts/check_floorplan.py CONFIG ODB
or, for the scan chains alone on a patched database:
openroad -python -no_init scripts/check_floorplan.py --chains USED_SPARES ODB
"""

import math
import os
import re
import sys

import odb

# Plan
PLANNED_UTILIZATION = 52.0
# Below the planned figure the logic came in smaller than the outline assumed;
# above it, scan and the placer's repair have already been added.
UTILIZATION_BAND = (49.0, 60.0)
HALO = 40.0
CHANNEL_HALO = 10.0
CHANNEL = 140.0
CORRIDOR = (760.0, 340.0)
# Share of the cell area that global placement may leave over halos
HALO_CELL_SHARE = 2.0
SCAN_CHAINS = 4
# Spare flops stay off the chains, with tied inputs, until an ECO uses them.
# A patched database names the ones it used in a file, one per line, and
# those must be on a chain like any other flop.
SPARE_FLOP = re.compile(r"^spare_\d+_\d+_flop\d+$")
SIGNAL_LAYERS = ("Metal1", "Metal5")

PAD_ORDER = {
    "south": ["clk_core", "rst_n", "IOVSS", "VDD", "test_mode", "scan_en", "scan_in[0]", "scan_in[1]",
              "VSS", "scan_in[2]", "scan_in[3]", "IOVDD"],
    "east": ["scan_out[0]", "scan_out[1]", "VDD", "scan_out[2]", "scan_out[3]", "IOVSS", "mbist_en", "VSS",
             "mbist_done", "mbist_fail", "IOVDD", "IOVSS"],
    "north": ["IOVDD", "VSS", "spi_sck", "spi_cs_n", "VDD", "spi_mosi", "spi_miso", "IOVSS", "irq",
              "frame_pulse", "VDD", "VSS", "IOVDD"],
    "west": ["smp_i[0]", "smp_i[1]", "smp_i[2]", "smp_i[3]", "smp_clk", "smp_q[0]", "smp_q[1]", "smp_q[2]",
             "smp_q[3]", "VSS", "VDD", "IOVSS"],
}
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# Each SRAM by name: its master, the face its pins must point to, its
# orientation, and the edge of the core it is flush with.
SRAMS = {
    "u_core.u_capture.u_bank0.u_macro": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "up", "MX", "west"),
    "u_core.u_capture.u_bank1.u_macro": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "down", "R0", "west"),
    "u_core.u_capture.u_bank2.u_macro": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "up", "MX", "west"),
    "u_core.u_capture.u_bank3.u_macro": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "down", "R0", "west"),
    "u_core.u_search.u_accumulate.u_bins_even.u_macro": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "up", "MX", "south"),
    "u_core.u_search.u_accumulate.u_bins_odd.u_macro": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "up", "MX", "south"),
    "u_core.u_frame.u_bank0.u_macro": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "down", "R0", "north"),
    "u_core.u_frame.u_bank1.u_macro": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "down", "R0", "north"),
}
CAPTURE_PAIRS = [("u_core.u_capture.u_bank0.u_macro", "u_core.u_capture.u_bank1.u_macro"),
                 ("u_core.u_capture.u_bank2.u_macro", "u_core.u_capture.u_bank3.u_macro")]

failures = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures.append(item)


def read_settings(path):
    """Flow settings of a config file, with a file that it includes from its own folder
    read in place (the grade's settings include the 120 MHz part's)."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$")
    included = re.compile(r"^include\s.*?([\w.-]+\.mk)\s*$")
    with open(path) as stream:
        for line in stream:
            text = line.split("#")[0]
            match = included.match(text)
            if match:
                settings.update(read_settings(os.path.join(os.path.dirname(path), match.group(1))))
                continue
            match = pattern.match(text)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def covered_area(strip, boxes):
    """Area of strip covered by the union of boxes (all as x0, y0, x1, y1)."""
    clipped = []
    for box in boxes:
        x0, y0 = max(strip[0], box[0]), max(strip[1], box[1])
        x1, y1 = min(strip[2], box[2]), min(strip[3], box[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({edge for box in clipped for edge in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for bottom, upper in spans:
            if upper > top:
                covered += upper - max(bottom, top)
                top = upper
        area += covered * (right - left)
    return area


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    """Clock source and polarity behind a clock pin, through inverters, buffers and clock gates."""
    inverted = 0
    while True:
        net = iterm.getNet()
        if net is None:
            return "unclocked", inverted
        driver = net_driver(net)
        if driver is None:
            return net.getName(), inverted
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_inv_"):
            inverted += 1
            iterm = inst.findITerm("A")
        elif master.startswith("sg13g2_buf_"):
            iterm = inst.findITerm("A")
        elif re.match(r"sg13g2_s?lgcp_", master):
            iterm = inst.findITerm("CLK")
        else:
            return inst.getName(), inverted % 2


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def first_stage(inst):
    """True for a flop whose D comes straight from another clock tree, a pad or a tie cell."""
    root = clock_root(inst.findITerm("CLK"))[0]
    net = inst.findITerm("D").getNet()
    while net is not None:
        driver = net_driver(net)
        if driver is None:
            return True
        source = driver.getInst()
        master = source.getMaster()
        if master.getName().startswith("sg13g2_buf_"):
            net = source.findITerm("A").getNet()
            continue
        if master.getName().startswith("sg13g2_tie") or master.getType().startswith("PAD"):
            return True
        if is_scan_flop(source) or source.findITerm("RESET_B") is not None:
            clock = source.findITerm("CLK")
            return clock is not None and clock_root(clock)[0] != root
        return False
    return True


def pad_of_port(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getType().startswith("PAD"):
            return iterm.getInst()
    return None


def check_settings(settings, tech):
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
              if layer.getRoutingLevel() > 0}
    low, high = (levels[name] for name in SIGNAL_LAYERS)
    bottom = settings.get("MIN_ROUTING_LAYER")
    top = settings.get("MAX_ROUTING_LAYER")
    passed = bottom in levels and top in levels and low <= levels[bottom] <= levels[top] <= high
    report("layers:settings", passed, f"signal routing {bottom} to {top}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    expected = {
        "PLANNED_UTILIZATION": PLANNED_UTILIZATION,
        "SCAN_CHAINS": SCAN_CHAINS,
        "CAPTURE_CHANNEL_HALO": CHANNEL_HALO,
        "MACRO_PLACE_HALO": HALO,
    }
    for name, value in expected.items():
        found = settings.get(name, "").split()
        passed = len(found) > 0 and all(float(word) == value for word in found)
        report(f"settings:{name}", passed, f"{' '.join(found) or 'missing'}, planned {value:g}")


def check_layers(block, tech):
    top = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(net.getName())
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(net.getName())
    report("layers:wires", not above, f"{len(above)} signal nets above {SIGNAL_LAYERS[1]}"
           + (f", such as {sorted(above)[0]}" if above else ""))

    high_ports = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high_ports.add(bterm.getName())
    report("layers:ports", not high_ports, f"{len(high_ports)} signal ports with pins above {SIGNAL_LAYERS[1]}"
           + (f", such as {sorted(high_ports)[0]}" if high_ports else ""))


def check_outline(block, settings):
    die = box_microns(block, block.getDieArea())
    core = box_microns(block, block.getCoreArea())
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    square = abs(die_width - die_height) < 0.01 and abs(core_width - core_height) < 0.01
    report("utilization:outline", square,
           f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")

    core_area = core_width * core_height
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getType() == "BLOCK":
            macro_area += area
        elif master.getType().startswith("CORE") and not master.isFiller():
            cell_area += area

    logic = float(settings.get("LOGIC_AREA_UM2", "nan"))
    derived = 100.0 * (macro_area + logic) / core_area
    report("utilization:derived", PLANNED_UTILIZATION - 2.0 <= derived <= PLANNED_UTILIZATION,
           f"{derived:.1f}% from {macro_area:.0f} um2 of SRAMs and {logic:.0f} um2 of planned logic")

    placed = 100.0 * (macro_area + cell_area) / core_area
    low, high = UTILIZATION_BAND
    report("utilization:placed", low <= placed <= high,
           f"{placed:.1f}% with {cell_area:.0f} um2 of cells, band {low:g} to {high:g}%")
    return core


def check_pads(block):
    die = box_microns(block, block.getDieArea())
    sides = {side: [] for side in PAD_ORDER}
    labels = {}
    for name, order in PAD_ORDER.items():
        for label in order:
            if label not in SUPPLY_PADS.values():
                inst = pad_of_port(block, label)
                if inst is None:
                    report("pads:ports", False, f"port {label} has no pad")
                    return
                labels[inst.getName()] = label

    corners = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "sg13g2_Corner":
            corners += 1
        if not master.getName().startswith("sg13g2_IOPad"):
            continue
        x0, y0, x1, y1 = box_microns(block, inst.getBBox())
        depth = {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}
        side = min(depth, key=depth.get)
        along = (x0 + x1) / 2 if side in ("south", "north") else (y0 + y1) / 2
        label = labels.get(inst.getName(), SUPPLY_PADS.get(master.getName(), master.getName()))
        sides[side].append((along, label, inst.getName(), (x0, y0, x1, y1)))

    for side, order in PAD_ORDER.items():
        found = [label for _, label, _, _ in sorted(sides[side])]
        report(f"pads:{side}", found == order, " ".join(found) if found != order else f"{len(found)} pads in order")
    report("pads:corners", corners == 4, f"{corners} corner cells")

    # Each signal port's pin lies on its own pad
    astray = []
    for inst_name, label in labels.items():
        pad = block.findInst(inst_name).getBBox()
        boxes = [box for bpin in block.findBTerm(label).getBPins() for box in bpin.getBoxes()]
        if not boxes:
            astray.append(label)
        for box in boxes:
            if not (pad.xMin() <= box.xMin() and box.xMax() <= pad.xMax()
                    and pad.yMin() <= box.yMin() and box.yMax() <= pad.yMax()):
                astray.append(label)
    report("pads:pins", not astray, f"{len(astray)} port pins off their pads"
           + (f": {', '.join(sorted(set(astray)))}" if astray else ""))

    # Supply pads keep a filler on both sides
    abutting = []
    for side in sides:
        placed = sorted(sides[side])
        for (_, first, first_name, first_box), (_, second, second_name, second_box) in zip(placed, placed[1:]):
            gap = (second_box[0] - first_box[2]) if side in ("south", "north") else (second_box[1] - first_box[3])
            if gap <= 0 and (first in SUPPLY_PADS.values() or second in SUPPLY_PADS.values()):
                abutting.append(f"{first_name}/{second_name}")
    report("pads:fillers", not abutting, f"{len(abutting)} supply pads abut a neighbour"
           + (f": {', '.join(abutting)}" if abutting else ""))


def pin_face(inst):
    """The edge that the signal pins of a placed macro lie on: up, down, left or right."""
    transform = inst.getTransform()
    xs, ys = [], []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                point = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                transform.apply(point)
                xs.append(point.getX())
                ys.append(point.getY())
    if not xs:
        return "nowhere"
    box = inst.getBBox()
    across = (sum(xs) / len(xs) - (box.xMin() + box.xMax()) / 2) / box.getDX()
    upward = (sum(ys) / len(ys) - (box.yMin() + box.yMax()) / 2) / box.getDY()
    if abs(upward) >= abs(across):
        return "up" if upward > 0 else "down"
    return "right" if across > 0 else "left"


def check_macros(block, core):
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"}
    report("macros:count", sorted(found) == sorted(SRAMS), f"{len(found)} SRAMs, planned {len(SRAMS)}")

    blockages = [box_microns(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    boxes = {}
    for name, (master, face, orient, edge) in SRAMS.items():
        inst = found.get(name)
        if inst is None or inst.getMaster().getName() != master:
            report(f"macros:{name}", False, f"missing, or not a {master}")
            continue
        box = box_microns(block, inst.getBBox())
        boxes[name] = box
        facing = pin_face(inst)
        report(f"orientation:{name}", inst.getOrient() == orient and facing == face,
               f"{inst.getOrient()} with pins {facing}, planned {orient} with pins {face}")

        flush = {"west": box[0] - core[0], "south": box[1] - core[1], "north": core[3] - box[3]}[edge]
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report(f"macros:{name}", abs(flush) < 0.01 and fixed,
               f"{flush:.2f} um from the {edge} core edge, {inst.getPlacementStatus()}")

    frames = [box for name, box in boxes.items() if name.startswith("u_core.u_frame.")]
    middle = (core[0] + core[2]) / 2
    report("macros:frame half", len(frames) == 2 and all((box[0] + box[2]) / 2 > middle for box in frames),
           f"frame SRAM centres at {', '.join(f'{(box[0] + box[2]) / 2 - core[0]:.0f}' for box in frames)} um, "
           f"east of {middle - core[0]:.0f} um")

    # Halos, by face: 10 um on the pin faces inside the capture channels, 40 um elsewhere
    channel_faces = set()
    for lower, upper in CAPTURE_PAIRS:
        channel_faces.add((lower, "top"))
        channel_faces.add((upper, "bottom"))
        if lower in boxes and upper in boxes:
            width = boxes[upper][1] - boxes[lower][3]
            middle = (boxes[lower][0], boxes[lower][3] + CHANNEL_HALO, boxes[lower][2], boxes[upper][1] - CHANNEL_HALO)
            blocked = covered_area(middle, blockages)
            report(f"keepouts:channel {lower.split('.')[2]}", abs(width - CHANNEL) < 0.5 and blocked == 0.0,
                   f"{width:.2f} um between pin faces, {blocked:.0f} um2 blocked inside the halos")

    for name, box in boxes.items():
        for face in ("left", "bottom", "right", "top"):
            width = CHANNEL_HALO if (name, face) in channel_faces else HALO
            strip = {
                "left": (box[0] - width, box[1], box[0], box[3]),
                "right": (box[2], box[1], box[2] + width, box[3]),
                "bottom": (box[0], box[1] - width, box[2], box[1]),
                "top": (box[0], box[3], box[2], box[3] + width),
            }[face]
            strip = (max(strip[0], core[0]), max(strip[1], core[1]), min(strip[2], core[2]), min(strip[3], core[3]))
            if strip[0] >= strip[2] or strip[1] >= strip[3]:
                continue
            area = (strip[2] - strip[0]) * (strip[3] - strip[1])
            covered = covered_area(strip, blockages)
            if covered < area - 1.0:
                report(f"keepouts:{name}", False, f"{face} halo of {width:g} um is {covered / area:.0%} blocked")
                break
        else:
            report(f"keepouts:{name}", True, "halo blocked on every face inside the core")

    corridor = (core[0], core[1], core[0] + CORRIDOR[0], core[1] + CORRIDOR[1])
    intruders = [name for name, box in boxes.items() if overlaps(box, corridor)]
    blocked = covered_area(corridor, blockages)
    report("keepouts:corridor", not intruders and blocked == 0.0,
           f"{CORRIDOR[0]:g} x {CORRIDOR[1]:g} um at the south-west core corner, "
           f"{len(intruders)} SRAMs and {blocked:.0f} um2 of blockage in it")

    # Global placement leaves cells over halo edges until legalization, so a
    # small share of the cell area is allowed there.
    total, inside = 0.0, 0.0
    for inst in block.getInsts():
        if inst.getMaster().getType().startswith("CORE") and inst.isPlaced():
            cell = box_microns(block, inst.getBBox())
            total += (cell[2] - cell[0]) * (cell[3] - cell[1])
            inside += covered_area(cell, blockages)
    share = 100.0 * inside / total if total else 0.0
    report("keepouts:cells", share <= HALO_CELL_SHARE,
           f"{share:.2f}% of the cell area over halos, at most {HALO_CELL_SHARE:g}%")


def through_buffers(net):
    """Pins reached from a net through buffers and delay cells, as (instance, pin name)."""
    reached = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                continue
            if re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                pending.append(inst.findITerm("X").getNet())
            else:
                reached.append((inst, iterm.getMTerm().getName()))
    return reached


def check_chains(block, used_spares=None):
    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    if used_spares is not None:
        names = {inst.getName() for inst in scan_flops}
        unused = {name for name in names if SPARE_FLOP.match(name) and name not in used_spares}
        missing = sorted(used_spares - names)
        report("chains:spares", not missing,
               f"no used spare flop {' '.join(missing)}" if missing
               else f"{len(used_spares)} used spare flops, {len(unused)} unused ones left out")
        scan_flops = [inst for inst in scan_flops if inst.getName() not in unused]
    enabled = set()
    pad = pad_of_port(block, "scan_en")
    if pad is not None:
        enabled = {inst.getName() for inst, pin in through_buffers(pad.findITerm("p2c").getNet()) if pin == "SCE"}
    loose = [inst.getName() for inst in scan_flops if inst.getName() not in enabled]
    report("chains:enable", not loose, f"{len(loose)} of {len(scan_flops)} scan flops not on scan_en")

    lengths = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        source = pad_of_port(block, f"scan_in[{chain}]")
        sink = pad_of_port(block, f"scan_out[{chain}]")
        if source is None or sink is None:
            report(f"chains:{chain}", False, "scan pads missing")
            continue
        net = source.findITerm("p2c").getNet()
        members = []
        problem = ""
        while True:
            targets = [(inst, pin) for inst, pin in through_buffers(net)
                       if (is_scan_flop(inst) and pin == "SCD") or (inst.getName() == sink.getName() and pin == "c2p")]
            if len(targets) != 1:
                where = members[-1].getName() if members else f"scan_in[{chain}]"
                problem = f"{len(targets)} scan successors after {where}"
                break
            inst, pin = targets[0]
            if pin == "c2p":
                break
            if inst.getName() in seen:
                problem = f"{inst.getName()} is on two chains or loops"
                break
            seen.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        if not problem and members:
            polarity = [clock_root(inst.findITerm("CLK"))[1] for inst in members]
            if polarity != sorted(polarity, reverse=True):
                problem = "a falling-edge flop follows a rising-edge one"
            elif first_stage(members[-1]):
                problem = f"ends on a synchronizer's first stage, {members[-1].getName()}"
        report(f"chains:{chain}", not problem, problem or f"{len(members)} flops from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(len(members))

    balanced = len(lengths) == SCAN_CHAINS and max(lengths) - min(lengths) <= 1
    report("chains:balance", balanced, f"lengths {' '.join(map(str, lengths))}")
    report("chains:coverage", len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)} scan flops on a chain")


def main():
    chains_only = len(sys.argv) == 4 and sys.argv[1] == "--chains"
    if len(sys.argv) != 3 and not chains_only:
        print("usage: openroad -python -no_init scripts/check_floorplan.py CONFIG ODB")
        print("       openroad -python -no_init scripts/check_floorplan.py --chains USED_SPARES ODB")
        return 1
    for path in sys.argv[-2:]:
        if not os.path.isfile(path):
            print(f"FAIL check: no file {path}")
            return 1
    if chains_only:
        with open(sys.argv[2]) as stream:
            used_spares = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
        database = odb.dbDatabase.create()
        odb.read_db(database, sys.argv[3])
        check_chains(database.getChip().getBlock(), used_spares)
        print(f"CHAINS {'FAIL' if failures else 'PASS'}: {len(failures)} items failed")
        return 1 if failures else 0
    settings = read_settings(sys.argv[1])
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[2])
    block = database.getChip().getBlock()
    tech = database.getTech()

    check_settings(settings, tech)
    check_layers(block, tech)
    core = check_outline(block, settings)
    check_pads(block)
    check_macros(block, core)
    check_chains(block)

    print(f"FLOORPLAN {'FAIL' if failures else 'PASS'}: {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check: {type(error).__name__}: {error}")
        status = 1
    # OpenROAD's interpreter turns SystemExit into a traceback and exits with 0.
    sys.stdout.flush()
    os._exit(status)
