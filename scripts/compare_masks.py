"""Layer-by-layer comparison of two GDS files, flattened from their top cells.

Run with KLayout's Python ($PYTHON_EXE): compare_masks.py [--top CELL] [--rst OUT] [--threads N] A.gds B.gds
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Failure(Exception):
    pass


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


def layer_names(path):
    """Kit layer names by (layer, datatype), from its layer properties."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read layer names from {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def flat_counts(layout, top):
    """Shapes of every layer under the top cell, as if it were flat."""
    # Placements of each cell, taken top down so that a cell's count is
    # complete before its children are reached
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(count * layout.cell(cell_index).shapes(index).size() for cell_index, count in placements.items())
        if total:
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + total
    return counts


def texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return set()
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def xor_area(first, second, key, tile_um, threads):
    """Area of the XOR of one layer in database units squared, tile by tile."""
    processor = db.TilingProcessor()
    for name, (layout, top) in (("a", first), ("b", second)):
        index = layout.find_layer(*key)
        if index is None:
            index = layout.layer(*key)
        processor.input(name, top.begin_shapes_rec(index))
    processor.dbu = first[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    receiver = AreaSum()
    processor.output("area", receiver)
    # A layout smaller than one tile is processed whole, with no _tile
    processor.queue("_output(area, _tile ? ((a ^ b) & _tile).area : (a ^ b).area)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    return receiver.area


def rst_table(rows, header):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def compare(arguments):
    started = time.time()
    pdk_root = os.environ.get("PDK_ROOT")
    if arguments.names is None and not pdk_root:
        raise Failure("PDK_ROOT is not set and --names names no layer properties file")
    names = layer_names(arguments.names or os.path.join(pdk_root, LAYER_PROPERTIES))

    first = read(arguments.first, arguments.top)
    second = read(arguments.second, arguments.top)
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        raise Failure(f"database units differ: {first[0].dbu} and {second[0].dbu} um")
    dbu = first[0].dbu

    first_counts = flat_counts(*first)
    second_counts = flat_counts(*second)

    # One row a layer
    header = ["layer", "name", "shapes A", "shapes B", "XOR (um2)", "result"]
    rows = []
    failed = []
    total_area = 0.0
    differing = 0
    for key in sorted(set(first_counts) | set(second_counts)):
        label = f"{key[0]}/{key[1]}"
        layer_started = time.time()
        try:
            area = xor_area(first, second, key, arguments.tile_um, arguments.threads) * dbu * dbu
            same_texts = texts(*first, key) == texts(*second, key)
        except RuntimeError as error:
            print(f"compare_masks: layer {label} failed: {error}", file=sys.stderr)
            failed.append(label)
            rows.append([label, names.get(key, ""), str(first_counts.get(key, 0)), str(second_counts.get(key, 0)),
                         "", "error"])
            continue
        result = "equal" if area == 0 and same_texts else "differs"
        print(f"compare_masks: {label} {result} in {time.time() - layer_started:.1f} s", file=sys.stderr)
        differing += result == "differs"
        total_area += area
        rows.append([label, names.get(key, ""), str(first_counts.get(key, 0)), str(second_counts.get(key, 0)),
                     f"{area:.3f}", result])

    summary = (f"compare_masks: {len(rows)} layers, {len(rows) - differing - len(failed)} equal, {differing} differ, "
               f"{len(failed)} failed; XOR {total_area:.3f} um2 in all; {time.time() - started:.0f} s "
               f"with {arguments.threads} threads")
    lines = [f"A {arguments.first}", f"B {arguments.second}"] + rst_table(rows, header) + [summary]
    print("\n".join(lines))
    sys.stdout.flush()

    if arguments.rst:
        try:
            with open(arguments.rst, "w") as out:
                out.write("\n".join(rst_table(rows, header)) + "\n")
        except OSError as error:
            raise Failure(f"cannot write {arguments.rst}: {error}")
    if failed:
        raise Failure(f"{len(failed)} layers could not be compared: {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer.")
    parser.add_argument("first", metavar="A.gds")
    parser.add_argument("second", metavar="B.gds")
    parser.add_argument("--top", help="top cell of both files (default: the only top cell of each)")
    parser.add_argument("--rst", help="write the table as reStructuredText to this file")
    parser.add_argument("--names", help="KLayout layer properties with the layer names (default: the kit's)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=250.0)
    arguments = parser.parse_args()
    try:
        compare(arguments)
    except Failure as error:
        print(f"compare_masks: FAIL {error}", file=sys.stderr)
        return 1
    except OSError as error:
        # stdout closed or full
        print(f"compare_masks: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
