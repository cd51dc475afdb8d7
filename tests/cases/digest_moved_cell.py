"""Cases for the base-layer digest: a component moved by one site and a changed front-end shape must fail, copies must pass.

Run with KLayout's Python: digest_moved_cell.py WORK_DIR [DEF GDS]
Without DEF and GDS a small chip is written into WORK_DIR and used.
"""

import gzip
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

DIGEST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "base_digest.py")
SITE = 480

# Small chip: a 200 um die with two kinds of cell in rows, a macro, front-end
# fill, routing and a via cell
DIE = 200000
ROW_HEIGHT = 3780
CELL_WIDTHS = {"case_inv": 1440, "case_nand": 1920}
MACRO = ("case_macro", 40000, 30000)

failures = []


def run(arguments, expected, label):
    started = time.time()
    result = subprocess.run([sys.executable, DIGEST] + arguments, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    seconds = time.time() - started
    verdict = "ok" if result.returncode == expected else "WRONG"
    print(f"--- {label}: exit {result.returncode}, expected {expected}, {seconds:.1f} s, {verdict}")
    print(output.rstrip())
    if result.returncode != expected:
        failures.append(label)
    return output


def expect(condition, label):
    print(f"    {'ok' if condition else 'WRONG'}: {label}")
    if not condition:
        failures.append(label)


# Small chip

def small_components():
    components = []
    for row in range(4):
        y = 20000 + row * ROW_HEIGHT
        orientation = "N" if row % 2 == 0 else "FS"
        x = 20000
        for column in range(6):
            master = "case_inv" if (row + column) % 2 == 0 else "case_nand"
            components.append((f"u_{master[5:]}_{row}_{column}", master, x, y, orientation, "PLACED"))
            x += CELL_WIDTHS[master] + 2 * SITE
    components.append(("u_macro", MACRO[0], 120000, 120000, "N", "FIXED"))
    components.append(("spare_0_0_inv", "case_inv", 100320, 20000, "N", "PLACED"))
    return components


def write_small_def(path, components):
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN digest_case ;\n")
        out.write(f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y, orientation, status in components:
            # One record spread over lines, as some writers do
            if name == "u_macro":
                out.write(f"    - {name} {master}\n      + SOURCE USER\n      + {status} ( {x} {y} ) {orientation}\n"
                          f"      + HALO 5000 5000 5000 5000 ;\n")
            else:
                out.write(f"    - {name} {master} + SOURCE NETLIST + {status} ( {x} {y} ) {orientation} ;\n")
        out.write("END COMPONENTS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(cell.layout().layer(*layer)).insert(db.Box(x1, y1, x2, y2))


def small_layout(components):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("digest_case")
    masters = {}

    # Cells with wells, diffusion, poly, contacts, Metal1 and a pin label
    for name, width in CELL_WIDTHS.items():
        cell = layout.create_cell(name)
        box(cell, (31, 0), -310, 1860, width + 310, 4200)
        box(cell, (1, 0), 200, 300, width - 200, 1000)
        box(cell, (1, 0), 200, 2300, width - 200, 3400)
        box(cell, (14, 0), 0, 2100, width, 3600)
        for gate in range(480, width - 300, 480):
            box(cell, (5, 0), gate, 200, gate + 130, 3500)
        box(cell, (6, 0), 280, 500, 440, 660)
        box(cell, (8, 0), 0, -160, width, 160)
        box(cell, (8, 0), 0, 3620, width, 3940)
        box(cell, (189, 4), 0, 0, width, ROW_HEIGHT)
        cell.shapes(layout.layer(8, 25)).insert(db.Text("Y", db.Trans(db.Vector(300, 1800))))
        masters[name] = cell
    macro = layout.create_cell(MACRO[0])
    bit = layout.create_cell("case_bit")
    box(bit, (1, 0), 100, 100, 900, 500)
    box(bit, (5, 0), 400, 0, 530, 600)
    macro.insert(db.CellInstArray(bit.cell_index(), db.Trans(db.Vector(2000, 2000)), db.Vector(1000, 0),
                                  db.Vector(0, 700), 30, 30))
    box(macro, (8, 0), 0, 0, MACRO[1], 2000)
    masters[MACRO[0]] = macro

    # Placement from the DEF components
    for name, master, x, y, orientation, status in components:
        cell = masters[master]
        if orientation == "FS":
            trans = db.Trans(db.Trans.M0, db.Vector(x, y + ROW_HEIGHT))
        else:
            trans = db.Trans(db.Vector(x, y))
        top.insert(db.CellInstArray(cell.cell_index(), trans))

    # Front-end fill in an array, as scripts/metal_fill.py places it
    fill = layout.create_cell("linden_fill_front")
    box(fill, (5, 22), 0, 0, 4600, 4600)
    box(fill, (1, 22), 600, 600, 4000, 4000)
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(db.Vector(20000, 60000)), db.Vector(5500, 0),
                                db.Vector(0, 5500), 8, 4))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(db.Vector(20000, 100000))))

    # Routing, a via cell and the die outline
    via = layout.create_cell("case_via1")
    box(via, (8, 0), -150, -150, 150, 150)
    box(via, (19, 0), -95, -95, 95, 95)
    box(via, (10, 0), -150, -150, 150, 150)
    box(top, (10, 0), 25000, 20000, 25200, 40000)
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(25100, 20100))))
    box(top, (189, 4), 0, 0, DIE, DIE)
    return layout


def reordered(layout, path):
    """Writes the same layout with cells created and shapes inserted in the reverse order."""
    copy = db.Layout()
    copy.dbu = layout.dbu
    names = [cell.name for cell in layout.each_cell()]
    for name in reversed(names):
        copy.create_cell(name)
    for name in names:
        source, target = layout.cell(name), copy.cell(name)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = list(source.shapes(index).each())
            for shape in reversed(shapes):
                target.shapes(copy.layer(info)).insert(shape)
        for instance in reversed(list(source.each_inst())):
            array = instance.cell_inst.dup()
            array.cell_index = copy.cell(layout.cell(instance.cell_index).name).cell_index()
            target.insert(array)
    copy.write(path)


def small_chip(work):
    components = small_components()
    def_path = os.path.join(work, "case.def")
    gds_path = os.path.join(work, "case.gds")
    write_small_def(def_path, components)
    small_layout(components).write(gds_path)
    return def_path, gds_path


# Changed copies

def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def moved_def(source, target):
    """Copies a DEF with the first PLACED component moved one site right, and returns its name and new location."""
    placed = re.compile(r"^(\s*- (\S+) \S+ .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+.*)$")
    moved = None
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as stream, open(target, "w") as out:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = placed.match(line) if inside and moved is None else None
            if match:
                x = int(match.group(3)) + SITE
                moved = (match.group(2), x, int(match.group(4)))
                line = f"{match.group(1)}{x} {match.group(4)}{match.group(5)}\n"
            out.write(line)
    return moved


def die_of(def_path):
    opener = gzip.open if def_path.endswith(".gz") else open
    with opener(def_path, "rt") as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
    raise SystemExit(f"no DIEAREA in {def_path}")


def changed_front_shape(source, target):
    """Copies a GDS with one Activ box of the smallest placed cell that has Activ made 10 nm wider."""
    layout = read_layout(source)
    activ = layout.find_layer(1, 0)
    top = layout.top_cells()[0]
    candidates = [layout.cell(index) for index in top.called_cells()]
    candidates = [cell for cell in candidates if not cell.shapes(activ).is_empty()]
    cell = min(candidates, key=lambda cell: (cell.shapes(activ).size(), cell.name))
    shape = next(shape for shape in cell.shapes(activ).each() if shape.is_box())
    before = shape.box
    shape.box = before.enlarged(10, 0)
    layout.write(target)
    return cell.name, before


def without_fill_instance(source, target):
    layout = read_layout(source)
    top = layout.top_cells()[0]
    fill = layout.cell("linden_fill_front")
    single = next(instance for instance in top.each_inst()
                  if instance.cell_index == fill.cell_index() and not instance.is_regular_array())
    single.delete()
    layout.write(target)


def with_metal_change(source, target):
    layout = read_layout(source)
    top = layout.top_cells()[0]
    box(top, (10, 0), 30000, 20000, 30200, 30000)
    box(top, (30, 22), 50000, 50000, 55000, 52000)
    via = layout.cell("case_via1")
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(30100, 20100))))
    stack = layout.create_cell("case_via2")
    box(stack, (10, 0), -150, -150, 150, 150)
    box(stack, (29, 0), -95, -95, 95, 95)
    box(stack, (30, 0), -150, -150, 150, 150)
    top.insert(db.CellInstArray(stack.cell_index(), db.Trans(db.Vector(30100, 29900))))
    layout.write(target)


def main():
    if len(sys.argv) not in (2, 4):
        print("usage: digest_moved_cell.py WORK_DIR [DEF GDS]")
        return 2
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    small = len(sys.argv) == 2
    if small:
        def_path, gds_path = small_chip(work)
    else:
        def_path, gds_path = sys.argv[2:]
    digest = os.path.join(work, "base.digest")

    # Digest, and the unchanged database and a compressed copy
    run(["write", def_path, gds_path, digest], 0, "write digest")
    if small:
        print(open(digest).read())
    run(["check", digest, def_path, gds_path], 0, "unchanged database")
    packed = os.path.join(work, "copy.def.gz")
    with open(def_path, "rb") as stream, gzip.open(packed, "wb", compresslevel=1) as out:
        shutil.copyfileobj(stream, out, 1 << 22)
    run(["check", digest, packed, gds_path], 0, "compressed copy of the DEF")

    # One component moved by one site
    moved_path = os.path.join(work, "moved.def")
    name, x, y = moved_def(def_path, moved_path)
    x0, y0, x1, y1 = die_of(def_path)
    tile = f"c{(x - x0) * 10 // (x1 - x0)}r{(y - y0) * 10 // (y1 - y0)}"
    print(f"moved {name} by {SITE} to ({x}, {y}), tile {tile}")
    output = run(["check", digest, moved_path, gds_path], 1, "component moved by one site")
    expect(f"tile {tile} " in output, f"the listing names tile {tile}")
    moved_digest = os.path.join(work, "moved.digest")
    run(["write", moved_path, gds_path, moved_digest], 0, "write digest of the moved copy")
    output = run(["compare", digest, moved_digest], 1, "compare with the moved copy")
    expect(f"tile {tile} " in output, f"the listing names tile {tile}")

    # One front-end shape changed
    shape_path = os.path.join(work, "front_shape.gds")
    cell, before = changed_front_shape(gds_path, shape_path)
    print(f"widened the Activ box {before} of {cell} by 10 nm")
    output = run(["check", digest, def_path, shape_path], 1, "front-end shape changed")
    expect("1/0 Activ.drawing" in output, "the listing names Activ")

    if small:
        fill_path = os.path.join(work, "fill_removed.gds")
        without_fill_instance(gds_path, fill_path)
        output = run(["check", digest, def_path, fill_path], 1, "front-end fill instance removed")
        expect("1/22 Activ.filler" in output and "5/22 GatPoly.filler" in output, "the listing names both fill layers")

        order_path = os.path.join(work, "reordered.gds")
        reordered(read_layout(gds_path), order_path)
        run(["check", digest, def_path, order_path], 0, "cells and shapes written in another order")

        metal_path = os.path.join(work, "metal_eco.gds")
        with_metal_change(gds_path, metal_path)
        run(["check", digest, def_path, metal_path], 0, "metal and via change only")

        # Damaged inputs never pass
        text = open(digest).read()
        cut = os.path.join(work, "cut.digest")
        open(cut, "w").write(text[:text.index("[gds_tiles]")])
        run(["compare", digest, cut], 2, "digest cut short")
        no_layers = os.path.join(work, "no_layers.digest")
        open(no_layers, "w").write(re.sub(r"\[layers\]\n(.*\n)*?(?=\[)", "", text))
        run(["compare", digest, no_layers], 2, "digest without its layers section")
        run(["check", digest, os.path.join(work, "missing.def"), gds_path], 2, "missing DEF")
        truncated = os.path.join(work, "truncated.def")
        def_text = open(def_path).read()
        open(truncated, "w").write(def_text[:def_text.index("END COMPONENTS")])
        run(["check", digest, truncated, gds_path], 2, "DEF cut inside COMPONENTS")
        garbled = os.path.join(work, "garbled.def")
        open(garbled, "w").write(def_text.replace("+ PLACED ( 20000 20000 ) N", "+ PLACED ( 20000 ) N", 1))
        run(["check", digest, garbled, gds_path], 2, "component without a y coordinate")
        broken = os.path.join(work, "broken.gds")
        open(broken, "wb").write(open(gds_path, "rb").read()[:1000])
        run(["check", digest, def_path, broken], 2, "GDS cut short")

    if failures:
        print(f"FAIL {len(failures)} case(s): {', '.join(failures)}")
        return 1
    print("PASS every digest case")
    return 0


if __name__ == "__main__":
    sys.exit(main())
