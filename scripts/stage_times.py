"""Wall time of each flow step of a level, from the flow's logs.

python3 scripts/stage_times.py LOGS   (the level's logs/ihp-sg13g2/linden_rbb folder)
"""

import glob
import os
import re
import sys

ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec")


def seconds(match):
    hours, minutes, rest = match.groups()
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(rest)


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    total = 0.0
    for variant in sorted(os.listdir(sys.argv[1])):
        for log in sorted(glob.glob(os.path.join(sys.argv[1], variant, "*.log"))):
            with open(log, errors="replace") as stream:
                found = [ELAPSED.match(line) for line in stream]
            found = [match for match in found if match]
            if not found:
                continue
            step = sum(seconds(match) for match in found)
            total += step
            print(f"{variant:10s} {os.path.basename(log)[:-4]:24s} {step / 60:7.1f} min")
    print(f"{'':10s} {'total':24s} {total / 60:7.1f} min")


main()
