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
# between boxes to try in turn. Boxes follow the kit's recommended filler
# sizes, and every gap and clearance is at least the kit's minimum. A wider
# gap is taken when the closer one would pass the 60% maximum density.
METALS = {
    "Metal1": ([(8, 0), (8, 2)], (8, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4)),
    "Metal2": ([(10, 0), (10, 2)], (10, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4)),
    "Metal3": ([(30, 0), (30, 2)], (30, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4)),
    "Metal4": ([(50, 0), (50, 2)], (50, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4)),
    "Metal5": ([(67, 0), (67, 2)], (67, 22), 5.0, 2.0, 0.5, True, (1.2, 2.4)),
    "TopMetal1": ([(126, 0), (126, 2)], (126, 22), 5.0, 10.0, 3.0, False, (3.0, 6.0)),
    "TopMetal2": ([(134, 0), (134, 2)], (134, 22), 5.0, 10.0, 3.0, False, (3.0, 6.0)),
}
DENSITY_CEILING = 0.57

# Areas that the pad cells mark as no fill, their slits, and the TRANS marker
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)

# Second pass between the wires, where the recommended box does not fit:
# 1 um squares, as the kit's own filler script draws, 0.6 um apart and 0.42
# um clear of drawn metal.
SMALL_BOX = 1.0
SMALL_GAP = 0.6
SMALL_CLEARANCE = 0.42

# Front-end fill goes only where no cell stands, 1.1 um clear of every
# instance. The cells and pads bring Activ near its minimum density but
# little GatPoly, so a tile holds one Activ square and a larger GatPoly
# square, 1.1 um apart.
FRONT_CLEARANCE = 1.1
ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
FRONT_TILE = (10.4, 5.6)
FRONT_SHAPES = [(ACTIV_FILLER, (0.0, 0.0, 3.4, 3.4)), (GATPOLY_FILLER, (4.5, 0.0, 9.3, 4.8))]


def um(value):
    return int(round(value * 1000))


def density(layout, top, layers, area):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged().area() / area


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
    for name, (drawing, filler, width, height, clearance, skip_dense, gaps) in METALS.items():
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
            narrow = frame - (keepout.sized(um(SMALL_CLEARANCE - clearance)) + placed.sized(um(SMALL_GAP)))
            small = db.Box(0, 0, um(SMALL_BOX), um(SMALL_BOX))
            small_cell = fill_cell(layout, f"linden_fill_{name}_small", [(filler, small)])
            top.fill_region(narrow, small_cell.cell_index(), small, db.Vector(um(SMALL_BOX + SMALL_GAP), 0),
                            db.Vector(0, um(SMALL_BOX + SMALL_GAP)), db.Point(0, 0))
            after = density(layout, top, drawing + [filler], chip_area)
        report.append((name, before, after))

    # Activ and GatPoly
    front_before = (density(layout, top, [ACTIV], chip_area), density(layout, top, [GATPOLY], chip_area))
    free = frame - instances.sized(um(FRONT_CLEARANCE))
    cell = fill_cell(layout, "linden_fill_front",
                     [(layer, db.Box(um(x0), um(y0), um(x1), um(y1))) for layer, (x0, y0, x1, y1) in FRONT_SHAPES])
    tile = db.Box(0, 0, um(FRONT_TILE[0]), um(FRONT_TILE[1]))
    top.fill_region(free, cell.cell_index(), tile, db.Vector(tile.width(), 0), db.Vector(0, tile.height()),
                    db.Point(0, 0))
    report.append(("Activ", front_before[0], density(layout, top, [ACTIV, ACTIV_FILLER], chip_area)))
    report.append(("GatPoly", front_before[1], density(layout, top, [GATPOLY, GATPOLY_FILLER], chip_area)))
    print(f"front-end fill area {100 * free.area() / chip_area:.1f}% of the die")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)

    print(f"{'layer':10s} {'before':>8s} {'after':>8s}")
    for name, before, after in report:
        print(f"{name:10s} {100 * before:7.1f}% {100 * after:7.1f}%")
    print(f"wrote {target} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
