"""Digest of the base layers of a Linden-RBB database, so that a metal-only ECO can be shown to leave them alone.

Run with KLayout's Python ($PYTHON_EXE): base_digest.py write DEF GDS OUT | compare A B | check DIGEST DEF GDS
"""

import fnmatch
import gzip
import hashlib
import lzma
import os
import re
import sys
import time

FORMAT = "linden-base-digest 1"
TILES = 10

# Metal1 to TopMetal2 and their vias (every datatype), and the TEXT layer,
# by their numbers in the kit's layer map. Every other layer is taken as a
# base layer.
METAL_LAYERS = (8, 10, 19, 29, 30, 49, 50, 63, 66, 67, 125, 126, 133, 134)

# Label, pin and text datatypes carry no mask data
SKIPPED_DATATYPES = (1, 2, 25)

# Names of the base layers for the listing, from the kit's layer properties
LAYER_NAMES = {
    1: "Activ", 3: "BiWind", 5: "GatPoly", 6: "Cont", 7: "nSD", 9: "Passiv", 13: "BasPoly",
    14: "pSD", 15: "NLDB", 16: "DigiBnd", 24: "RES", 25: "SRAM", 26: "TRANS", 27: "IND",
    28: "SalBlock", 31: "NWell", 32: "nBuLay", 33: "EmWind", 35: "DeepCo", 36: "MIM",
    39: "EdgeSeal", 40: "Substrate", 41: "dfpad", 44: "ThickGateOx", 45: "PLDB", 46: "PWell",
    48: "IC", 51: "HeatTrans", 52: "HeatRes", 55: "EmPoly", 60: "DigiSub", 62: "NoDRC",
    99: "Recog", 111: "EXTBlock", 128: "PolyRes", 129: "Vmim", 131: "nBuLayCut", 146: "ThinFilmRes",
    148: "NoRCX", 160: "NoMetFiller", 189: "prBoundary",
}
PURPOSES = {0: "drawing", 4: "boundary", 20: "mask", 21: "block", 22: "filler", 23: "nofill", 26: "OPC"}

# Master classes, the first match wins. Spares are found by instance name.
CLASSES = [
    ("sram", "master", "RM_IHPSG13_*"),
    ("pad", "master", "sg13g2_IOPad*"),
    ("pad", "master", "sg13g2_Corner"),
    ("pad", "master", "bondpad_*"),
    ("pad_fill", "master", "sg13g2_Filler*"),
    ("spare", "name", "spare_*"),
    ("fill", "master", "sg13g2_fill_*"),
    ("decap", "master", "sg13g2_decap_*"),
    ("diode", "master", "sg13g2_antenna*"),
    ("logic", "master", "*"),
]

SECTIONS = ("def", "classes", "masters", "tiles", "gds", "layers", "gds_tiles")
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def open_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    if path.endswith(".xz"):
        return lzma.open(path, "rt")
    return open(path)


def tile_of(x, y, die):
    x0, y0, x1, y1 = die
    column = min(TILES - 1, max(0, (x - x0) * TILES // (x1 - x0)))
    row = min(TILES - 1, max(0, (y - y0) * TILES // (y1 - y0)))
    return f"c{column}r{row}"


# DEF components

def def_statements(stream):
    """Yields the statements of a DEF, each as its list of tokens, with the line it starts on."""
    tokens = []
    start = 0
    for number, line in enumerate(stream, 1):
        for token in line.split():
            if not tokens:
                start = number
            if token == ";":
                yield start, tokens
                tokens = []
            elif token.endswith(";") and not token.startswith('"'):
                tokens.append(token[:-1])
                yield start, tokens
                tokens = []
            else:
                tokens.append(token)
                # END lines close a section without a semicolon
                if len(tokens) == 2 and tokens[0] == "END":
                    yield start, tokens
                    tokens = []
    if tokens:
        yield start, tokens


def parse_component(tokens, line):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"DEF line {line}: component statement not understood: {' '.join(tokens[:8])}")
    name, master = tokens[1], tokens[2]
    status, x, y, orientation = "NONE", "-", "-", "-"
    index = 3
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in STATUSES:
            status = tokens[index + 1]
            if status != "UNPLACED":
                point = tokens[index + 2:index + 7]
                if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                    raise Unreadable(f"DEF line {line}: placement of {name} not understood")
                try:
                    x, y = int(point[1]), int(point[2])
                except ValueError:
                    raise Unreadable(f"DEF line {line}: location of {name} not understood")
                orientation = point[4]
                index += 7
                continue
        index += 1
    return name, master, x, y, orientation, status


def read_def(path):
    units = design = die = None
    declared = None
    components = []
    with open_text(path) as stream:
        statements = def_statements(stream)
        for line, tokens in statements:
            keyword = tokens[0] if tokens else ""
            if keyword == "DESIGN" and len(tokens) == 2:
                design = tokens[1]
            elif keyword == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(tokens[3])
            elif keyword == "DIEAREA":
                numbers = [int(token) for token in tokens[1:] if token not in ("(", ")")]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "COMPONENTS":
                declared = int(tokens[1])
                for line, tokens in statements:
                    if tokens == ["END", "COMPONENTS"]:
                        break
                    components.append(parse_component(tokens, line))
                else:
                    raise Unreadable(f"{path} ends inside COMPONENTS")
                break

        # The rest is read only to be sure that the file is whole
        tail = ""
        for chunk in iter(lambda: stream.read(1 << 22), ""):
            tail = (tail + chunk)[-256:]
    if declared is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if not components:
        raise Unreadable(f"{path} has no components")
    if declared != len(components):
        raise Unreadable(f"{path} declares {declared} components and lists {len(components)}")
    if units is None or die is None or design is None:
        raise Unreadable(f"{path} lacks DESIGN, UNITS or DIEAREA before COMPONENTS")
    if die[2] <= die[0] or die[3] <= die[1]:
        raise Unreadable(f"{path} has an empty DIEAREA")
    if "END DESIGN" not in tail:
        raise Unreadable(f"{path} does not end with END DESIGN")
    return design, units, die, components


def component_class(name, master):
    for label, field, pattern in CLASSES:
        if fnmatch.fnmatchcase(name if field == "name" else master, pattern):
            return label
    return "logic"


def def_sections(path):
    design, units, die, components = read_def(path)
    records = sorted((" ".join(str(field) for field in component), component) for component in components)
    classes, masters, tiles = {}, {}, {}
    for record, (name, master, x, y, _, _) in records:
        label = component_class(name, master)
        classes[label] = classes.get(label, 0) + 1
        masters[master] = masters.get(master, 0) + 1
        tile = tile_of(x, y, die) if x != "-" else "unplaced"
        tiles.setdefault(tile, []).append(record)
    sections = {
        "def": {
            "design": design,
            "units": str(units),
            "die": " ".join(str(value) for value in die),
            "components": str(len(components)),
            "components_sha256": sha(record for record, _ in records),
        },
        "classes": {label: str(count) for label, count in sorted(classes.items())},
        "masters": {master: str(count) for master, count in sorted(masters.items())},
        "tiles": {tile: f"{len(lines)} {sha(lines)}" for tile, lines in sorted(tiles.items())},
    }
    return sections, design, units, die


# GDS base layers

def layer_name(layer, datatype):
    name = LAYER_NAMES.get(layer, "-")
    purpose = PURPOSES.get(datatype)
    return f"{name}.{purpose}" if purpose and name != "-" else name


def base_layer_map(db):
    ranges = []
    start = 0
    for layer in sorted(METAL_LAYERS):
        if layer > start:
            ranges.append(f"{start}-{layer - 1}" if layer - 1 > start else f"{start}")
        start = layer + 1
    ranges.append(f"{start}-65535")
    datatypes = []
    start = 0
    for datatype in SKIPPED_DATATYPES:
        if datatype > start:
            datatypes.append(f"{start}-{datatype - 1}" if datatype - 1 > start else f"{start}")
        start = datatype + 1
    datatypes.append(f"{start}-65535")
    return db.LayerMap.from_string("\n".join(f"{span}/{','.join(datatypes)} : */*" for span in ranges))


def placement(instance):
    """Transformation of an instance, with arrays written the same way whatever order their vectors have."""
    array = instance.cell_inst
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if not array.is_regular_array() or array.na * array.nb == 1:
        return trans, 1
    steps = sorted([(str(array.a), array.na), (str(array.b), array.nb)])
    steps = [step for step in steps if step[1] > 1]
    return trans + " " + " ".join(f"{vector}x{count}" for vector, count in steps), array.na * array.nb


def gds_sections(path, top_name, units, die):
    import klayout.db as db

    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    options = db.LoadLayoutOptions()
    options.layer_map = base_layer_map(db)
    options.create_other_layers = False
    options.text_enabled = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} has no cell {top_name}")

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = f"{info.layer}/{info.datatype}"

    # Cells from the leaves up. Each keeps, per layer, the hash over its own
    # shapes and its placed children, and the flat shape count.
    reachable = set(top.called_cells()) | {top.cell_index()}
    hashes = {}
    whole = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in reachable:
            continue
        cell = layout.cell(cell_index)
        entries = {index: [] for index in layers}
        counts = {index: 0 for index in layers}
        for index in layers:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    continue
                entries[index].append("shape " + str(shape.polygon))
                counts[index] += 1
        for instance in cell.each_inst():
            child = hashes[instance.cell_index]
            if not child:
                continue
            trans, copies = placement(instance)
            for index, (digest, count) in child.items():
                entries[index].append(f"cell {digest} {trans}")
                counts[index] += count * copies
        hashes[cell_index] = {index: (sha(sorted(entries[index])), counts[index])
                              for index in layers if entries[index]}
        whole[cell_index] = sha(sorted(f"{layers[index]} {digest}" for index, (digest, _) in hashes[cell_index].items()))

    if not hashes[top.cell_index()]:
        raise Unreadable(f"{path} has no shapes on base layers under {top_name}")

    # Where the top's own shapes and instances are, by their lower left
    # corner in DEF units
    scale = layout.dbu * units
    tiles = {}
    for index in layers:
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            box = shape.bbox()
            tile = tile_of(round(box.left * scale), round(box.bottom * scale), die)
            tiles.setdefault(tile, []).append(f"{layers[index]} shape {shape.polygon}")
    for instance in top.each_inst():
        if not hashes[instance.cell_index]:
            continue
        trans, _ = placement(instance)
        origin = instance.cell_inst.trans.disp
        tile = tile_of(round(origin.x * scale), round(origin.y * scale), die)
        tiles.setdefault(tile, []).append(f"cell {whole[instance.cell_index]} {trans}")

    sections = {
        "gds": {
            "top": top_name,
            "dbu": f"{layout.dbu:g}",
            "cells": str(sum(1 for cell_index in reachable if hashes[cell_index])),
            "base_sha256": whole[top.cell_index()],
        },
        "layers": {layers[index]: f"{count} {digest} {layer_name(*map(int, layers[index].split('/')))}"
                   for index, (digest, count) in sorted(hashes[top.cell_index()].items(),
                                                        key=lambda item: tuple(map(int, layers[item[0]].split("/"))))},
        "gds_tiles": {tile: f"{len(lines)} {sha(sorted(lines))}" for tile, lines in sorted(tiles.items())},
    }
    return sections


def compute(def_path, gds_path):
    started = time.time()
    sections, design, units, die = def_sections(def_path)
    read_def_seconds = time.time() - started
    sections.update(gds_sections(gds_path, design, units, die))
    print(f"DEF {read_def_seconds:.1f} s, GDS {time.time() - started - read_def_seconds:.1f} s", file=sys.stderr)
    return sections


# Digest files

def write_digest(sections, path, header):
    with open(path, "w") as out:
        out.write(f"# generated by scripts/base_digest.py from {header}\n")
        out.write(f"format {FORMAT}\n")
        for section in SECTIONS:
            out.write(f"[{section}]\n")
            for key, value in sections[section].items():
                out.write(f"{key} = {value}\n")
        out.write("end\n")


def read_digest(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if len(lines) < 3 or not lines[0].startswith("# generated by scripts/base_digest.py") or lines[1] != f"format {FORMAT}":
        raise Unreadable(f"{path} is not a digest of format {FORMAT}")
    if lines[-1] != "end":
        raise Unreadable(f"{path} is cut short (no end line)")
    sections = {}
    current = None
    for number, line in enumerate(lines[2:-1], 3):
        header = re.fullmatch(r"\[(\w+)\]", line)
        if header:
            current = header.group(1)
            if current in sections:
                raise Unreadable(f"{path} line {number}: section {current} appears twice")
            sections[current] = {}
        elif current is not None and " = " in line:
            key, value = line.split(" = ", 1)
            if key in sections[current]:
                raise Unreadable(f"{path} line {number}: {key} appears twice in {current}")
            sections[current][key] = value
        else:
            raise Unreadable(f"{path} line {number} not understood: {line}")
    missing = [section for section in SECTIONS if section not in sections]
    if missing:
        raise Unreadable(f"{path} lacks the section(s) {', '.join(missing)}")
    for section in ("masters", "tiles", "layers", "gds_tiles"):
        if not sections[section]:
            raise Unreadable(f"{path} has an empty section {section}")
    entry = {"tiles": r"c\d+r\d+|unplaced", "gds_tiles": r"c\d+r\d+", "layers": r"\d+/\d+"}
    for section, pattern in entry.items():
        for key, value in sections[section].items():
            if not re.fullmatch(pattern, key) or not re.fullmatch(r"\d+ [0-9a-f]{64}( \S+)?", value):
                raise Unreadable(f"{path}: entry {key} of section {section} not understood")
    required = {"def": ("design", "units", "die", "components", "components_sha256"),
                "gds": ("top", "dbu", "base_sha256")}
    for section, keys in required.items():
        for key in keys:
            if key not in sections[section]:
                raise Unreadable(f"{path} lacks {key} in section {section}")
    return sections


# Comparison

def tile_bounds(tile, die, units):
    column, row = map(int, re.fullmatch(r"c(\d+)r(\d+)", tile).groups())
    x0, y0, x1, y1 = die
    width, height = (x1 - x0) / TILES / units, (y1 - y0) / TILES / units
    return (f"x {x0 / units + column * width:.0f}-{x0 / units + (column + 1) * width:.0f} um, "
            f"y {y0 / units + row * height:.0f}-{y0 / units + (row + 1) * height:.0f} um")


def compare(first, second, first_label, second_label):
    differences = []
    die = tuple(int(value) for value in first["def"]["die"].split())
    units = int(first["def"]["units"])
    nouns = {"tiles": "components", "gds_tiles": "top-level shapes and instances", "layers": "shapes"}
    for section in SECTIONS:
        old, new = first[section], second[section]
        lines = []
        for key in sorted(set(old) | set(new)):
            if section not in nouns:
                if old.get(key) != new.get(key):
                    lines.append(f"  {key}: {old.get(key, '(none)')} and {new.get(key, '(none)')}")
                continue

            # Count, hash and, for layers, the layer's name
            fields = [values[key].split() if key in values else ["0", "-"] for values in (old, new)]
            if fields[0][:2] == fields[1][:2]:
                continue
            if section == "layers":
                where = f"{key} {next(field[2] for field in fields if len(field) > 2)}"
            elif key == "unplaced":
                where = "unplaced"
            else:
                where = f"tile {key} ({tile_bounds(key, die, units)})"
            if key not in old or key not in new:
                change = f"only in {first_label if key in old else second_label}"
            else:
                change = "differ" if fields[0][0] == fields[1][0] else "and counts differ"
            lines.append(f"  {where}: {fields[0][0]} and {fields[1][0]} {nouns[section]}, records {change}")
        if lines:
            differences.append(f"section {section} differs ({len(lines)} {'entry' if len(lines) == 1 else 'entries'}):")
            differences.extend(lines)
    return differences


def report(first, second, first_label, second_label):
    differences = compare(first, second, first_label, second_label)
    if differences:
        print(f"FAIL base layers of {second_label} differ from {first_label}")
        print("\n".join(differences))
        return 1
    print(f"PASS base layers of {second_label} match {first_label}: "
          f"{second['def']['components']} components, {len(second['layers'])} layers")
    return 0


def main():
    usage = "usage: base_digest.py write DEF GDS OUT | compare A B | check DIGEST DEF GDS"
    if len(sys.argv) < 2 or (sys.argv[1], len(sys.argv)) not in (("write", 5), ("compare", 4), ("check", 5)):
        print(usage, file=sys.stderr)
        return 2
    command = sys.argv[1]
    try:
        if command == "write":
            def_path, gds_path, out = sys.argv[2:]
            sections = compute(def_path, gds_path)
            write_digest(sections, out, f"DEF {def_path} and GDS {gds_path}")
            print(f"wrote {out}: {sections['def']['components']} components, {len(sections['layers'])} layers")
            return 0
        if command == "compare":
            first, second = sys.argv[2:]
            return report(read_digest(first), read_digest(second), first, second)
        digest, def_path, gds_path = sys.argv[2:]
        archived = read_digest(digest)
        return report(archived, compute(def_path, gds_path), digest, f"{def_path} and {gds_path}")
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
