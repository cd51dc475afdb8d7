"""Density fill of the merged Linden-RBB layout: Activ, GatPoly, Metal1 to Metal5 and the top metals.

Run with KLayout's Python: python3 scripts/metal_fill.py IN_GDS OUT_GDS TOP_CELL
"""

import fnmatch
import sys
import time

import klayout.db as db

# Fill keeps off the seal ring and the bond pads behind it.
FRAME_MARGIN = 70.0

# SRAMs are dense and complete on Metal1 to Metal5. Metal fill keeps off
# them whole, so their inside is never flattened. The pad ring is filled
# around its own shapes like the rest, because Metal2 cannot reach its
# minimum density in the core between the signal wires.
DENSE_CELLS = ("RM_IHPSG13_*",)

# name: drawing layers, filler layer, box width and height, clearance to
# drawn shapes, and whether dense cells are kept off whole, then the gaps
# between boxes to try in turn, and the routing direction (H or V). Boxes follow the kit's recommended filler
# sizes, and every gap and clearance is at least the kit's minimum. A wider
# gap is taken when the closer one would pass the 60% maximum density.
METALS = {
    "Metal1": ([(8, 0), (8, 2)], (8, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4), "H"),
    "Metal2": ([(10, 0), (10, 2)], (10, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4), "V"),
    "Metal3": ([(30, 0), (30, 2)], (30, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4), "H"),
    "Metal4": ([(50, 0), (50, 2)], (50, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4), "V"),
    "Metal5": ([(67, 0), (67, 2)], (67, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4), "H"),
    "TopMetal1": ([(126, 0), (126, 2)], (126, 22), 5.0, 10.0, 3.0, False, (3.0, 6.0), "V"),
    "TopMetal2": ([(134, 0), (134, 2)], (134, 22), 5.0, 10.0, 3.0, False, (3.0, 6.0), "H"),
}
DENSITY_CEILING = 0.57

# Windows in which the fill's own report gives the lowest coverage of each
# metal, as the kit's local density rules count them
WINDOW = 800.0
WINDOW_STEP = 400.0

# Areas that the pad cells mark as no fill, their slits, and the TRANS marker
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)

# Passes between the wires, where the recommended box does not fit: bars
# 1 um wide along the layer's routing direction, 4, 2 and then 1 um long, 0.6
# um apart and 0.42 um clear of drawn metal. Each pass places its grid for
# each free polygon on its own and hands what is left to the next. A single
# grid of 1 um squares left the 800 um windows over the logic east of the
# SRAMs at 19 to 25% on Metal2 to Metal4 (at least 25%).
SMALL_WIDTH = 1.0
SMALL_LENGTHS = (4.0, 2.0, 1.0)
SMALL_GAP = 0.6
SMALL_CLEARANCE = 0.42

# Front-end fill goes only where no cell stands, 1.1 um clear of every
# instance. The cells and pads bring Activ near its minimum density but
# little GatPoly. Activ squares and GatPoly squares are laid as two patterns
# over the same free area, as the kit's own filler does; the GatPoly
# pattern is the denser one. With one tile holding an Activ square beside a
# GatPoly square, global GatPoly came to 14.3% (at least 15%).
FRONT_CLEARANCE = 1.1
ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
ACTIV_BOX = 3.4
ACTIV_PITCH = (10.4, 5.6)
GATPOLY_BOX = 4.8
GATPOLY_PITCH = 5.8


def um(value):
    return int(round(value * 1000))


def density(layout, top, layers, area):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged().area() / area


def windows(region, die):
    """Lowest coverage of a merged region over windows of WINDOW um, stepped by WINDOW_STEP from the die's corner."""
    lowest = (2.0, (0, 0))
    x = 0.0
    while x + WINDOW <= die.width() / 1000 + 1e-6:
        y = 0.0
        while y + WINDOW <= die.height() / 1000 + 1e-6:
            box = db.Box(um(x), um(y), um(x + WINDOW), um(y + WINDOW))
            ratio = (region & db.Region(box)).area() / box.area()
            lowest = min(lowest, (ratio, (x, y)))
            y += WINDOW_STEP
        x += WINDOW_STEP
    return lowest


def marked(layout, top, layers):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged()


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def main():
    if len(sys.argv) != 4:
        print("usage: metal_fill.py IN_GDS OUT_GDS TOP_CELL")
        return 2
    source, target, top_name = sys.argv[1:]
    started = time.time()

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL no cell {top_name} in {source}")
        return 1
    die = top.bbox()
    frame = db.Region(die.enlarged(-um(FRAME_MARGIN), -um(FRAME_MARGIN)))
    chip_area = die.area()

    # Instances: every one keeps the front end off, the dense ones the metals.
    # The seal ring spans the die and is left out.
    instances = db.Region()
    dense = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sealring"):
            continue
        box = instance.bbox()
        instances.insert(box)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in DENSE_CELLS):
            dense.insert(box)
    instances.merge()
    dense.merge()

    # Metals
    report = []
    window_report = []
    for name, (drawing, filler, width, height, clearance, skip_dense, gaps, direction) in METALS.items():
        before = density(layout, top, drawing, chip_area)
        keepout = db.Region()
        for layer, datatype in drawing:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            if skip_dense:
                for pattern in DENSE_CELLS:
                    shapes.unselect_cells(pattern)
            keepout += db.Region(shapes)
        keepout = keepout.merged().sized(um(clearance))
        if skip_dense:
            keepout += dense.sized(um(clearance))
        keepout += marked(layout, top, [(drawing[0][0], 23), (drawing[0][0], 24), NO_METAL_FILL])
        keepout += marked(layout, top, [TRANS]).sized(um(1.0))
        free = frame - keepout
        box = db.Box(0, 0, um(width), um(height))
        cell = fill_cell(layout, f"linden_fill_{name}", [(filler, box)])
        for gap in gaps:
            top.fill_region(free, cell.cell_index(), box, db.Vector(um(width + gap), 0),
                            db.Vector(0, um(height + gap)), db.Point(0, 0))
            after = density(layout, top, drawing + [filler], chip_area)
            if after <= DENSITY_CEILING or gap == gaps[-1]:
                break
            for instance in list(top.each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.delete()
        if skip_dense and after < DENSITY_CEILING:
            placed = db.Region(top.begin_shapes_rec(layout.layer(*filler)))
            remaining = frame - (keepout.sized(um(SMALL_CLEARANCE - clearance)) + placed.sized(um(SMALL_GAP)))
            for length in SMALL_LENGTHS:
                if direction == "V":
                    bar_w, bar_h = SMALL_WIDTH, length
                else:
                    bar_w, bar_h = length, SMALL_WIDTH
                bar = db.Box(0, 0, um(bar_w), um(bar_h))
                bar_cell = fill_cell(layout, f"linden_fill_{name}_{length:g}", [(filler, bar)])
                left = db.Region()
                top.fill_region(remaining, bar_cell.cell_index(), bar, db.Vector(um(bar_w + SMALL_GAP), 0),
                                db.Vector(0, um(bar_h + SMALL_GAP)), None, left,
                                db.Vector(um(SMALL_GAP), um(SMALL_GAP)), None)
                remaining = left
        region = marked(layout, top, drawing + [filler])
        after = region.area() / chip_area
        report.append((name, before, after))
        window_report.append((name, windows(region, die)))

    # Activ and GatPoly
    front_before = (density(layout, top, [ACTIV], chip_area), density(layout, top, [GATPOLY], chip_area))
    free = frame - instances.sized(um(FRONT_CLEARANCE))
    activ = db.Box(0, 0, um(ACTIV_BOX), um(ACTIV_BOX))
    cell = fill_cell(layout, "linden_fill_activ", [(ACTIV_FILLER, activ)])
    top.fill_region(free, cell.cell_index(), activ, db.Vector(um(ACTIV_PITCH[0]), 0), db.Vector(0, um(ACTIV_PITCH[1])),
                    db.Point(0, 0))
    gatpoly = db.Box(0, 0, um(GATPOLY_BOX), um(GATPOLY_BOX))
    cell = fill_cell(layout, "linden_fill_gatpoly", [(GATPOLY_FILLER, gatpoly)])
    top.fill_region(free, cell.cell_index(), gatpoly, db.Vector(um(GATPOLY_PITCH), 0), db.Vector(0, um(GATPOLY_PITCH)),
                    None, None, db.Vector(0, 0), None)
    report.append(("Activ", front_before[0], density(layout, top, [ACTIV, ACTIV_FILLER], chip_area)))
    report.append(("GatPoly", front_before[1], density(layout, top, [GATPOLY, GATPOLY_FILLER], chip_area)))
    print(f"front-end fill area {100 * free.area() / chip_area:.1f}% of the die")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)

    print(f"{'layer':10s} {'before':>8s} {'after':>8s}")
    for name, before, after in report:
        print(f"{name:10s} {100 * before:7.1f}% {100 * after:7.1f}%")
    print(f"lowest 800 um window ({WINDOW:g} um windows in steps of {WINDOW_STEP:g} um from the die's corner)")
    for name, (lowest, where) in window_report:
        print(f"{name:10s} {100 * lowest:7.1f}% at ({where[0]:g}, {where[1]:g})")
    print(f"wrote {target} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
