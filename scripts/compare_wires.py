"""Wires, special wires and cells of two databases, before and after a patch route.

openroad -python -no_init -exit scripts/compare_wires.py BEFORE.odb AFTER.odb NETS
Exits 1 if a net outside the list NETS (one name a line) changed.
"""

import sys

import odb

OPCODE_NAMES = {
    getattr(odb.dbWireDecoder, name): name
    for name in ("PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA", "TECH_VIA",
                 "RECT", "ITERM", "BTERM", "RULE", "END_DECODE")
}

# A metal-only patch may change these layers and no others.
PATCH_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"compare_wires: no block in {path}")
    return chip.getBlock()


def raw_wire(net):
    wire = net.getWire()
    if wire is None:
        return ()
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def decoded_wire(net):
    """Segments, vias and patches by name, for the report."""
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    tokens = []
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            tokens.append((OPCODE_NAMES[opcode], layer, str(decoder.getWireType())))
        elif opcode == odb.dbWireDecoder.POINT:
            tokens.append(("POINT", layer, *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            tokens.append(("POINT_EXT", layer, *decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.VIA:
            tokens.append(("VIA", decoder.getVia().getName()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            tokens.append(("TECH_VIA", decoder.getTechVia().getName()))
        else:
            tokens.append((OPCODE_NAMES.get(opcode, str(opcode)),))
    return tokens


def special_wires(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.append(("via", via.getName(), *box.getViaXY(), str(box.getWireShapeType())))
            else:
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              str(box.getWireShapeType())))
    return boxes


def guides(net):
    return sorted((guide.getLayer().getName(), guide.getBox().xMin(), guide.getBox().yMin(),
                   guide.getBox().xMax(), guide.getBox().yMax()) for guide in net.getGuides())


def wire_rects(net):
    """Metal and cut rectangles of a net's wire and special wires."""
    rects = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for box in via.getBoxes():
                        rects.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                else:
                    rects.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for via_box in via.getBoxes():
                    rects.append((via_box.getTechLayer(), x + via_box.xMin(), y + via_box.yMin(),
                                  x + via_box.xMax(), y + via_box.yMax()))
            else:
                rects.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rects


def required_spacing(layer, first, second):
    spacing = layer.getSpacing()
    if layer.getType() == "ROUTING" and layer.hasV55SpacingRules():
        width = max(min(first[3] - first[1], first[4] - first[2]), min(second[3] - second[1], second[4] - second[2]))
        run = max(min(first[3], second[3]) - max(first[1], second[1]), min(first[4], second[4]) - max(first[2], second[2]), 0)
        spacing = max(spacing, layer.findV55Spacing(width, run))
    return spacing


def clearance(block, listed):
    """Pairs of rectangles closer than the layer's spacing, one from a routed net and one from any other net.

    Rectangles are taken one by one, so this catches a router that passed over a held wire, not every rule.
    """
    margin = 2000
    routed = {}
    for name in listed:
        net = block.findNet(name)
        if net is not None:
            routed[name] = wire_rects(net)
    areas = [(min(r[1] for r in rects) - margin, min(r[2] for r in rects) - margin,
              max(r[3] for r in rects) + margin, max(r[4] for r in rects) + margin)
             for rects in routed.values() if rects]
    tile = 10000
    index = {}
    for net in block.getNets():
        if net.getName() in listed:
            continue
        if not net.isSpecial():
            entries = raw_wire(net)
            xs = [data for opcode, data in entries if opcode & 31 == 4]
            ys = [data for opcode, data in entries if opcode & 31 == 5]
            if not xs or not ys or not any(max(xs) >= a[0] and min(xs) <= a[2] and max(ys) >= a[1]
                                           and min(ys) <= a[3] for a in areas):
                continue
        for rect in wire_rects(net):
            if not any(rect[3] >= a[0] and rect[1] <= a[2] and rect[4] >= a[1] and rect[2] <= a[3] for a in areas):
                continue
            for column in range((rect[1] - margin) // tile, (rect[3] + margin) // tile + 1):
                for row in range((rect[2] - margin) // tile, (rect[4] + margin) // tile + 1):
                    index.setdefault((rect[0].getName(), column, row), []).append((net.getName(), rect))
    findings = []
    for name, rects in sorted(routed.items()):
        for rect in rects:
            seen = set()
            for column in range(rect[1] // tile, rect[3] // tile + 1):
                for row in range(rect[2] // tile, rect[4] // tile + 1):
                    for other, other_rect in index.get((rect[0].getName(), column, row), []):
                        key = (other, other_rect[1:])
                        if key in seen:
                            continue
                        seen.add(key)
                        dx = max(other_rect[1] - rect[3], rect[1] - other_rect[3], 0)
                        dy = max(other_rect[2] - rect[4], rect[2] - other_rect[4], 0)
                        gap = (dx * dx + dy * dy) ** 0.5
                        if gap < required_spacing(rect[0], rect, other_rect):
                            findings.append(f"{name} and {other} {gap:.0f} dbu apart on {rect[0].getName()} "
                                            f"at ({rect[1]}, {rect[2]})")
    return findings


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), str(inst.getOrient()),
                             inst.getPlacementStatus())
            for inst in block.getInsts()}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_wires.py BEFORE.odb AFTER.odb NETS")
    before = load(sys.argv[1])
    after = load(sys.argv[2])
    with open(sys.argv[3]) as stream:
        listed = {line.strip() for line in stream if line.strip() and not line.startswith("#")}

    names = sorted({net.getName() for net in before.getNets()} | {net.getName() for net in after.getNets()})
    changed = []
    problems = []
    held_shapes = 0
    for name in names:
        old = before.findNet(name)
        new = after.findNet(name)
        if old is None or new is None:
            changed.append(name)
            if name not in listed:
                problems.append(f"{name}: only in {'after' if old is None else 'before'}")
            continue
        if old.isSpecial() or new.isSpecial():
            if old.isSpecial() != new.isSpecial() or special_wires(old) != special_wires(new):
                changed.append(name)
                problems.append(f"{name}: special net changed")
            continue
        old_raw = raw_wire(old)
        new_raw = raw_wire(new)
        if old_raw != new_raw or new.getSWires():
            changed.append(name)
            if name not in listed:
                old_tokens = decoded_wire(old)
                new_tokens = decoded_wire(new)
                lost = len([token for token in old_tokens if token not in new_tokens])
                gained = len([token for token in new_tokens if token not in old_tokens])
                problems.append(f"{name}: wire changed, {len(old_raw)} to {len(new_raw)} entries, "
                                f"{lost} elements lost, {gained} new"
                                + (", special wires left" if new.getSWires() else ""))
            continue
        if name not in listed:
            held_shapes += len(old_raw)
            if guides(old) != guides(new):
                problems.append(f"{name}: guides changed")

    old_cells = cells(before)
    new_cells = cells(after)
    for name in sorted(set(old_cells) | set(new_cells)):
        if old_cells.get(name) != new_cells.get(name):
            problems.append(f"cell {name}: {old_cells.get(name)} to {new_cells.get(name)}")

    close = clearance(after, listed)
    problems += close
    for name in sorted(listed):
        net = after.findNet(name)
        layers = {rect[0].getName() for rect in wire_rects(net)} if net is not None else set()
        if layers - PATCH_LAYERS:
            problems.append(f"{name}: routed on {', '.join(sorted(layers - PATCH_LAYERS))}")

    unlisted_changed = [name for name in changed if name not in listed]
    print(f"compare_wires: {len(names)} nets, {len(listed)} listed, {len(changed)} changed, "
          f"{held_shapes} wire entries held, {len(old_cells)} cells, {len(close)} spacing findings near the routed nets")
    for name in changed:
        print(f"  changed: {name}{'' if name in listed else '  (not listed)'}")
    for name in sorted(listed - set(changed)):
        print(f"  listed but unchanged: {name}")
    for problem in problems:
        print(f"  FAIL {problem}")
    if problems or unlisted_changed:
        print(f"compare_wires: FAIL, {len(problems)} problems, {len(unlisted_changed)} nets outside the list changed")
        sys.exit(1)
    print("compare_wires: PASS, only listed nets changed")


main()
