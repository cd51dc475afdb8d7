"""Cases for the mask comparison: one layer moved, one drawn the same in another hierarchy, one new, and broken files.

Run with KLayout's Python: mask_layers.py WORK_DIR
"""

import os
import subprocess
import sys

import klayout.db as db

COMPARE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "compare_masks.py")
ACTIV = (1, 0)
METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
METAL2 = (10, 0)

failures = []


def expect(condition, label):
    print(f"    {'ok' if condition else 'WRONG'}: {label}")
    if not condition:
        failures.append(label)


def run(arguments, label):
    result = subprocess.run([sys.executable, COMPARE] + arguments, capture_output=True, text=True, timeout=300)
    print(f"--- {label}: exit {result.returncode}")
    print((result.stdout + result.stderr).rstrip())
    return result


def write_first(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mask_case")
    tile = layout.create_cell("mask_tile")
    tile.shapes(layout.layer(*ACTIV)).insert(db.DBox(0, 0, 10, 10))
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(), db.Vector(20000, 0), db.Vector(0, 20000), 2, 1))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(0, 30, 2, 31))
    top.shapes(layout.layer(*METAL1_LABEL)).insert(db.DText("Y", db.DTrans(db.DVector(1, 30.5))))
    layout.write(path)


def write_second(path):
    # Activ flat, Metal1 moved by 1 um with its label renamed, and a Metal2
    # square that the first lacks
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mask_case")
    top.shapes(layout.layer(*ACTIV)).insert(db.DBox(0, 0, 10, 10))
    top.shapes(layout.layer(*ACTIV)).insert(db.DBox(20, 0, 30, 10))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(1, 30, 3, 31))
    top.shapes(layout.layer(*METAL1_LABEL)).insert(db.DText("Z", db.DTrans(db.DVector(1, 30.5))))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(40, 40, 41, 41))
    layout.write(path)


def row(output, layer):
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == layer:
            return fields
    return None


def main():
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    first = os.path.join(work, "first.gds")
    second = os.path.join(work, "second.gds")
    write_first(first)
    write_second(second)

    # Broken files: the first cut in half, and one of bytes that are no GDS
    with open(first, "rb") as source:
        data = source.read()
    truncated = os.path.join(work, "truncated.gds")
    with open(truncated, "wb") as out:
        out.write(data[:len(data) // 2])
    garbled = os.path.join(work, "garbled.gds")
    with open(garbled, "wb") as out:
        out.write(data[:6] + bytes(range(7, 250)) * 4)

    # Good pair, whole and in tiles of 5 um
    table = os.path.join(work, "table.rst")
    for tiles in ([], ["--tile-um", "5"]):
        result = run([first, second, "--rst", table] + tiles,
                     "moved, reshaped and new layers" + (", tiles of 5 um" if tiles else ""))
        expect(result.returncode == 0, "exit 0 on a good pair")
        activ = row(result.stdout, "1/0")
        expect(activ is not None and activ[1] == "Activ.drawing" and activ[2:] == ["2", "2", "0.000", "equal"],
               "Activ equal, two shapes each, hierarchy flattened")
        metal1 = row(result.stdout, "8/0")
        expect(metal1 is not None and metal1[2:] == ["1", "1", "2.000", "differs"], "Metal1 differs by 2 um2")
        label = row(result.stdout, "8/25")
        expect(label is not None and label[2:] == ["1", "1", "0.000", "differs"], "Metal1 label differs")
        metal2 = row(result.stdout, "10/0")
        expect(metal2 is not None and metal2[2:] == ["0", "1", "1.000", "differs"], "Metal2 only in the second")
        expect("4 layers, 1 equal, 3 differ, 0 failed" in result.stdout, "summary line")
    expect(os.path.exists(table) and "8/0" in open(table).read(), "table written")

    # Same file twice
    result = run([first, first], "a file against itself")
    expect(result.returncode == 0 and "3 layers, 3 equal, 0 differ" in result.stdout, "every layer equal")

    # Files and outputs that must fail
    for path, label in ((truncated, "truncated file"), (garbled, "garbled file")):
        result = run([first, path], label)
        expect(result.returncode != 0 and "FAIL" in result.stderr, f"{label} fails")
        expect(row(result.stdout, "1/0") is None, f"{label} gives no rows")
    result = run([first, second, "--rst", os.path.join(work, "missing", "table.rst")], "table into a missing folder")
    expect(result.returncode != 0, "unwritable table fails")
    if os.path.exists("/dev/full"):
        result = subprocess.run(f"'{sys.executable}' '{COMPARE}' '{first}' '{second}' > /dev/full", shell=True,
                                capture_output=True, text=True, timeout=300)
        print(f"--- output to a full device: exit {result.returncode}\n{result.stderr.rstrip()}")
        expect(result.returncode != 0, "unwritable output fails")

    if failures:
        print(f"MASK CASES FAIL: {', '.join(failures)}")
        return 1
    print("MASK CASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
