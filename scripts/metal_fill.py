"""Density fill of the merged Linden-RBB layout: Activ, GatPoly, Metal1 to Metal5 and the top metals.

Run with KLayout's Python: python3 scripts/metal_fill.py IN_GDS OUT_GDS TOP_CELL
"""

import fnmatch
import sys
import time

import klayout.db as db

# Fill keeps off the seal ring and the bond pads behind it.
FRAME_MARGIN = 70.0

# Cells whose own layout is dense and complete: SRAMs and the pad ring.
# Metal fill keeps off them whole, so their inside is never flattened.
DENSE_CELLS = ("RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*")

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

# Front-end fill goes only where no cell stands, 1.1 um clear of every
# instance. The cells and pads bring Activ near its minimum density but
# little GatPoly, so a tile holds three GatPoly bars and one Activ square,
# each 1.1 um clear of the other layer.
FRONT_CLEARANCE = 1.1
ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
FRONT_TILE = (5.8, 13.2)
FRONT_SHAPES = [(ACTIV_FILLER, (0.0, 8.7, 3.4, 12.1))] + \
    [(GATPOLY_FILLER, (0.0, bottom, 5.0, bottom + 2.0)) for bottom in (0.0, 2.8, 5.6)]


def um(value):
    return int(round(value * 1000))


def density(layout, top, layers, area):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged().area() / area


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
