"""Density fill of the merged Linden-RBB layout.

Run with KLayout's Python: python3 scripts/metal_fill.py IN_GDS OUT_GDS TOP_CELL
"""

import fnmatch
import math
import multiprocessing
import os
import sys
import time

import klayout.db as db

# Fill keeps off the seal ring and the bond pads behind it
FRAME_MARGIN = 70.0

# SRAMs are dense and complete on Metal1 to Metal5, so metal fill keeps off
# them whole
DENSE_CELLS = "RM_IHPSG13_*"

# Areas that the pad cells mark as no fill, and the TRANS marker
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)

# Metal1 to Metal5 with their routing direction and track pitch. The tracks
# start at the die origin.
METALS = {
    "Metal1": (8, "H", 0.42),
    "Metal2": (10, "V", 0.48),
    "Metal3": (30, "H", 0.42),
    "Metal4": (50, "V", 0.48),
    "Metal5": (67, "H", 0.42),
}

# Spacing of metal fill to drawn metal, to other fill and to TRANS
METAL_CLEARANCE = 0.42
METAL_GAP = 0.44
METAL_TRANS_CLEARANCE = 1.0

# Boxes for the open areas, long side along the routing direction
BOX_SIZE = (5.0, 2.0)
BOX_GAPS = (1.2, 2.4)

# Bars between the wires, centred between two tracks. Across the wires their
# pitch is three tracks on vertical layers and four on horizontal ones (1.44
# and 1.68 um), and a pass is made at each track of that pitch, so that every
# channel of five free tracks takes bars. Each length is also laid at three
# offsets along the wires, for the short gaps between wire ends.
BAR_WIDTH = 1.0
BAR_LENGTHS = (4.0, 2.0, 1.0)
BAR_TRACKS = {"H": 4, "V": 3}
ALONG_PHASES = 3

# TopMetal1 and TopMetal2 carry the power grid only
TOP_METALS = {
    "TopMetal1": (126, "V"),
    "TopMetal2": (134, "H"),
}
TOP_CLEARANCE = 3.0
TOP_TRANS_CLEARANCE = 4.9
TOP_BOX_SIZE = (10.0, 5.0)
TOP_BOX_GAPS = (3.0, 6.0)

# A metal whose boxes pass this share of the die gets them again at the wider
# gap, and it gets no more bars once they pass it
DENSITY_CEILING = {"metal": 0.57, "top": 0.67}

# Front-end fill goes only where no cell with front-end layers stands, 1.1 um
# clear of it. Each tile holds a GatPoly square over a smaller Activ square
# and 0.6 um beyond it on every side. So the GatPoly end cap over Activ fill
# (at least 0.18 um) holds everywhere, and no GatPoly edge crosses Activ fill.
FRONT_CLEARANCE = 1.1
FRONT_LAYERS = (1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46)
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
GATPOLY_BOX = 4.6
ACTIV_ENCLOSURE = 0.6
FRONT_PITCH = 5.5

# Density rules of the kit: global minimum and maximum, then the same for
# every window of 800 um stepped by 400 um from the die corner, with one more
# row and column of windows that end on the die edge
WINDOW = 800.0
WINDOW_STEP = 400.0
DENSITY_RULES = {
    "Activ": ([(1, 0), (1, 20)], ACTIV_FILLER, (0.35, 0.55), (0.25, 0.65)),
    "GatPoly": ([(5, 0)], GATPOLY_FILLER, (0.15, None), (None, None)),
    "Metal1": ([(8, 0)], (8, 22), (0.35, 0.60), (0.25, 0.75)),
    "Metal2": ([(10, 0)], (10, 22), (0.35, 0.60), (0.25, 0.75)),
    "Metal3": ([(30, 0)], (30, 22), (0.35, 0.60), (0.25, 0.75)),
    "Metal4": ([(50, 0)], (50, 22), (0.35, 0.60), (0.25, 0.75)),
    "Metal5": ([(67, 0)], (67, 22), (0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": ([(126, 0)], (126, 22), (0.25, 0.70), (None, None)),
    "TopMetal2": ([(134, 0)], (134, 22), (0.25, 0.70), (None, None)),
}

# Forked workers share the layout read by the parent and the instance keep-outs
layout = None
top = None
dense_cells = None
dense_instances = None
front_cells = None


def um(value):
    return int(round(value * 1000))


def flat(layers, skip_dense=False, within=None):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if within is None:
            shapes = top.begin_shapes_rec(index)
        else:
            shapes = top.begin_shapes_rec_overlapping(index, within)
        if skip_dense:
            shapes.unselect_cells(DENSE_CELLS)
        region += db.Region(shapes)
    return region


def frame():
    die = top.bbox()
    return db.Region(die.enlarged(-um(FRAME_MARGIN), -um(FRAME_MARGIN)))


def oriented(along, across, direction):
    return (across, along) if direction == "V" else (along, across)


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def fill_pass(free, cell, box, pitch, origin, gap):
    """Fills on a fixed grid and returns what is left, gap clear of the new fill."""
    # The pass fills a cell of its own, so that its fill can be taken as a
    # region. We cannot use the remaining parts that fill_region returns,
    # because they keep the gap only to fill in the same free polygon and
    # leave out the polygons that got none.
    holder = layout.create_cell("linden_fill_pass")
    holder.fill_region(free, cell.cell_index(), box, db.Vector(pitch[0], 0), db.Vector(0, pitch[1]), origin)
    placed = db.Region()
    for index in layout.layer_indexes():
        placed += db.Region(holder.begin_shapes_rec(index))
    for instance in holder.each_inst():
        top.insert(instance.cell_inst)
    layout.delete_cell(holder.cell_index())
    return free - placed.sized(gap)


def placed_area(cells):
    total = 0
    for cell, box in cells:
        count = sum(instance.child_inst().size() for instance in cell.each_parent_inst())
        total += count * box.area()
    return total


def clear_fill(cell):
    for instance in list(cell.each_parent_inst()):
        instance.child_inst().delete()


def material(layers):
    """Drawn shapes of a layer outside the SRAMs, merged, and all of them as disjoint pieces."""
    outside = flat(layers, skip_dense=True).merged()

    # Each kind of SRAM is merged once and hierarchically, which is far faster
    # than merging its flattened arrays. Wires that reach into an SRAM are cut
    # out of its shapes rather than the other way round, because booleans on
    # the whole merged top cell take far longer.
    store = db.DeepShapeStore()
    kinds = {}
    inside = db.Region()
    for cell_index, trans, box in dense_instances:
        if cell_index not in kinds:
            shapes = db.Region()
            for layer, datatype in layers:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    shapes += db.Region(layout.cell(cell_index).begin_shapes_rec(index), store)
            kinds[cell_index] = shapes.merged()
            kinds[cell_index].flatten()
        own = db.Region()
        own.insert(kinds[cell_index].transformed(trans))
        wires = flat(layers, skip_dense=True, within=box)
        if not wires.is_empty():
            own -= wires
        inside.insert(own)

    pieces = outside + inside
    slit = flat([(layers[0][0], 24)])
    if not slit.is_empty():
        pieces -= slit
    pieces.merged_semantics = False
    return outside, pieces


def window_origins(size):
    origins = list(range(0, size - um(WINDOW) + 1, um(WINDOW_STEP)))
    if origins[-1] != size - um(WINDOW):
        origins.append(size - um(WINDOW))
    return origins


def density(pieces, filler):
    """Global density before and after fill, and the lowest and highest window."""
    die = top.bbox()
    xs = window_origins(die.width())
    ys = window_origins(die.height())
    pixel = math.gcd(*(xs + ys + [um(WINDOW)]))
    columns = die.width() // pixel
    rows = die.height() // pixel

    # Drawn pieces and fill boxes are disjoint, so their areas add
    step = db.Vector(pixel, pixel)
    before = pieces.rasterize(die.p1, step, columns, rows)
    fill = flat([filler]).rasterize(die.p1, step, columns, rows)
    after = [[a + b for a, b in zip(row_before, row_fill)] for row_before, row_fill in zip(before, fill)]

    span = um(WINDOW) // pixel
    windows = []
    for x in xs:
        for y in ys:
            column, row = x // pixel, y // pixel
            area = sum(sum(line[column:column + span]) for line in after[row:row + span])
            windows.append((area / um(WINDOW) ** 2, (x / 1000, y / 1000)))
    chip = die.area()
    return sum(map(sum, before)) / chip, sum(map(sum, after)) / chip, min(windows), max(windows)


def harvest(cells):
    """Fill cells with their shapes and placements, to be rebuilt in the parent."""
    result = []
    for cell in cells:
        shapes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                shapes.append(((info.layer, info.datatype), shape.box))
        arrays = []
        for instance in cell.each_parent_inst():
            array = instance.child_inst()
            arrays.append((array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y, array.b.x, array.b.y,
                           max(array.na, 1), max(array.nb, 1)))
        result.append((cell.name, shapes, arrays))
    return result


def fill_metal(name):
    layer, direction, track = METALS[name]
    filler = (layer, 22)
    drawn, pieces = material(DENSITY_RULES[name][0])
    before = pieces.area()
    chip = top.bbox().area()
    keepout = drawn.sized(um(METAL_CLEARANCE))
    keepout += dense_cells.sized(um(METAL_CLEARANCE))
    keepout += flat([(layer, 23), (layer, 24), NO_METAL_FILL])
    keepout += flat([TRANS]).sized(um(METAL_TRANS_CLEARANCE))
    free = frame() - keepout
    gap = um(METAL_GAP)

    # Boxes
    width, height = (um(size) for size in oriented(*BOX_SIZE, direction))
    box = db.Box(0, 0, width, height)
    cell = fill_cell(f"linden_fill_{name}_box", [(filler, box)])
    for box_gap in BOX_GAPS:
        remaining = fill_pass(free, cell, box, (width + um(box_gap), height + um(box_gap)), db.Point(0, 0), gap)
        full = (before + placed_area([(cell, box)])) / chip > DENSITY_CEILING["metal"]
        if not full or box_gap == BOX_GAPS[-1]:
            break
        clear_fill(cell)
    cells = [(cell, box)]

    # Bars. After every pass the region left is opened by a square just under
    # the bar width. This drops the slivers and the lanes between boxes and
    # keeps every place that can hold a bar. Without it fill_region slows down
    # badly on the free polygon of an open area, with thousands of holes.
    opening = um(BAR_WIDTH) // 2 - 1
    remaining = remaining.sized(-opening).sized(opening)
    for length in BAR_LENGTHS:
        if full:
            break
        width, height = oriented(um(length), um(BAR_WIDTH), direction)
        box = db.Box(0, 0, width, height)
        cell = fill_cell(f"linden_fill_{name}_bar_{length:g}", [(filler, box)])
        cells.append((cell, box))
        along = um(length + METAL_GAP)
        tracks = BAR_TRACKS[direction]
        pitch = oriented(along, tracks * um(track), direction)
        for shift in range(ALONG_PHASES):
            for phase in range(tracks):
                offset = (2 * phase + 1) * um(track) // 2 - um(BAR_WIDTH) // 2
                origin = db.Point(*oriented(along * shift // ALONG_PHASES // 5 * 5, offset, direction))
                remaining = fill_pass(remaining, cell, box, pitch, origin, gap)
                remaining = remaining.sized(-opening).sized(opening)
        full = (before + placed_area(cells)) / chip > DENSITY_CEILING["metal"]

    return harvest([cell for cell, _ in cells]), density(pieces, filler)


def fill_top_metal(name):
    layer, direction = TOP_METALS[name]
    filler = (layer, 22)
    _, pieces = material(DENSITY_RULES[name][0])
    chip = top.bbox().area()
    keepout = pieces.sized(um(TOP_CLEARANCE))
    keepout += flat([(layer, 23), (layer, 24), NO_METAL_FILL])
    keepout += flat([TRANS]).sized(um(TOP_TRANS_CLEARANCE))
    free = frame() - keepout

    width, height = (um(size) for size in oriented(*TOP_BOX_SIZE, direction))
    box = db.Box(0, 0, width, height)
    cell = fill_cell(f"linden_fill_{name}", [(filler, box)])
    for box_gap in TOP_BOX_GAPS:
        fill_pass(free, cell, box, (width + um(box_gap), height + um(box_gap)), db.Point(0, 0), 0)
        full = (pieces.area() + placed_area([(cell, box)])) / chip > DENSITY_CEILING["top"]
        if not full or box_gap == TOP_BOX_GAPS[-1]:
            break
        clear_fill(cell)
    return harvest([cell]), density(pieces, filler)


def fill_front_end():
    keepout = front_cells.sized(um(FRONT_CLEARANCE)) + flat([TRANS]).sized(um(FRONT_CLEARANCE))
    free = frame() - keepout
    gatpoly = db.Box(0, 0, um(GATPOLY_BOX), um(GATPOLY_BOX))
    activ = gatpoly.enlarged(-um(ACTIV_ENCLOSURE), -um(ACTIV_ENCLOSURE))
    cell = fill_cell("linden_fill_front", [(GATPOLY_FILLER, gatpoly), (ACTIV_FILLER, activ)])
    pitch = um(FRONT_PITCH)
    fill_pass(free, cell, gatpoly, (pitch, pitch), db.Point(0, 0), 0)
    reports = []
    for name in ("Activ", "GatPoly"):
        drawing, filler, _, _ = DENSITY_RULES[name]
        reports.append((name, density(material(drawing)[1], filler)))
    return harvest([cell]), reports


def meets(value, limits):
    low, high = limits
    return (low is None or value >= low) and (high is None or value <= high)


def rule(limits):
    low, high = limits
    if low is None and high is None:
        return "none"
    if high is None:
        return f">={100 * low:.0f}%"
    if low is None:
        return f"<={100 * high:.0f}%"
    return f"{100 * low:.0f}-{100 * high:.0f}%"


def describe_window(result):
    ratio, (x, y) = result
    return f"{100 * ratio:5.1f}% at ({x:g}, {y:g})"


def run(job):
    started = time.time()
    if job in METALS:
        cells, report = fill_metal(job)
        reports = [(job, report)]
    elif job in TOP_METALS:
        cells, report = fill_top_metal(job)
        reports = [(job, report)]
    else:
        cells, reports = fill_front_end()
    return job, cells, reports, time.time() - started


def main():
    global layout, top, dense_cells, dense_instances, front_cells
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

    # Keep-outs from the instances. The seal ring spans the die and is left out.
    front_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in FRONT_LAYERS]
    dense_instances = []
    dense_cells = db.Region()
    front_cells = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if fnmatch.fnmatchcase(cell.name, DENSE_CELLS):
            dense_instances.append((cell.cell_index(), instance.cplx_trans, instance.bbox()))
            dense_cells.insert(instance.bbox())
        if not cell.name.startswith("sealring") and any(not cell.bbox(index).empty() for index in front_layers):
            front_cells.insert(instance.bbox())
    dense_cells.merge()
    front_cells.merge()

    # Layers in parallel, the slowest first
    jobs = list(METALS) + ["front end"] + list(TOP_METALS)
    processes = min(int(os.environ.get("NUM_CORES", "4")), len(jobs))
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        results = pool.map(run, jobs, chunksize=1)

    # Fill cells into the top cell
    reports = {}
    for job, cells, job_reports, seconds in results:
        print(f"{job:10s} filled in {seconds:.0f} s")
        reports.update(job_reports)
        for cell_name, shapes, arrays in cells:
            cell = fill_cell(cell_name, shapes)
            for x, y, ax, ay, bx, by, na, nb in arrays:
                top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, y)), db.Vector(ax, ay),
                                            db.Vector(bx, by), na, nb))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)

    # Density report
    print(f"density, and the lowest and highest {WINDOW:g} um window in steps of {WINDOW_STEP:g} um")
    print(f"{'layer':10s} {'before':>7s} {'after':>7s}  {'rule':8s} {'lowest window':23s} {'highest window':23s} "
          f"{'rule':8s} result")
    failed = []
    for name, (_, _, limits, window_limits) in DENSITY_RULES.items():
        before, after, lowest, highest = reports[name]
        passed = meets(after, limits) and meets(lowest[0], window_limits) and meets(highest[0], window_limits)
        if not passed:
            failed.append(name)
        print(f"{name:10s} {100 * before:6.1f}% {100 * after:6.1f}%  {rule(limits):8s} {describe_window(lowest):23s} "
              f"{describe_window(highest):23s} {rule(window_limits):8s} {'pass' if passed else 'FAIL'}")
    print(f"wrote {target} in {time.time() - started:.0f} s")
    if failed:
        print(f"FAIL density of {', '.join(failed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
