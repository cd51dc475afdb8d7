"""Largest distance from a flop to its nearest spare group, on a placed database.

Run with OpenROAD's Python: openroad -python -no_init scripts/spare_distance.py ODB [LIMIT_UM]
"""

import os
import re
import sys

import odb

LIMIT_UM = 300.0
GROUP_NAME = re.compile(r"^(spare_\d+_\d+)_")
FLOP_MASTER = re.compile(r"^sg13g2_s?df")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: spare_distance.py ODB [LIMIT_UM]")
        return 2
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else LIMIT_UM

    if not os.path.isfile(sys.argv[1]):
        print(f"FAIL no database {sys.argv[1]}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Groups, each at the centre of its cells
    members = {}
    flops = []
    for inst in block.getInsts():
        match = GROUP_NAME.match(inst.getName())
        if match:
            members.setdefault(match.group(1), []).append(centre(inst))
        elif FLOP_MASTER.match(inst.getMaster().getName()):
            if not inst.isPlaced():
                print(f"FAIL {inst.getName()} is not placed")
                return 1
            flops.append(inst)
    groups = {name: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
              for name, points in members.items()}
    if not groups or not flops:
        print(f"FAIL {len(groups)} spare groups and {len(flops)} flops")
        return 1

    # Nearest group of each flop, by Manhattan distance
    worst = (-1.0, None, None)
    for inst in flops:
        x, y = centre(inst)
        distance, name = min((abs(x - gx) + abs(y - gy), name) for name, (gx, gy) in groups.items())
        if distance > worst[0]:
            worst = (distance, inst.getName(), name)

    distance_um = worst[0] / units
    print(f"spare groups {len(groups)}, flops {len(flops)}")
    print(f"largest flop to spare distance {distance_um:.1f} um ({worst[1]} to {worst[2]}), limit {limit:.1f} um")
    if distance_um > limit:
        print("FAIL spare distance")
        return 1
    print("PASS spare distance")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL spare distance: {type(error).__name__}: {error}")
        status = 1
    # OpenROAD's interpreter turns SystemExit into a traceback.
    sys.stdout.flush()
    os._exit(status)
