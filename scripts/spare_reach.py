#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_reach.py
# Distance from core sites to the nearest spare group
# ------------------------------------------------------------------
"""Usage: spare_reach.py FINAL.def SPARE_GROUPS.tsv

Samples every row of the DEF at each micron and prints the largest
distance from a sample to the point of the nearest placed group, with
the sample, and the share of samples within 15 um.
"""

import math
import re
import sys


def fail(message):
    print(f"FAIL spare-reach: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: spare_reach.py FINAL.def SPARE_GROUPS.tsv")
    try:
        text = open(sys.argv[1]).read()
        table = open(sys.argv[2]).read().splitlines()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {sys.argv[1]}")
    dbu = float(units.group(1))

    points = []
    for line in table[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unread line in {sys.argv[2]}: {line}")
        if fields[4].startswith("placed"):
            points.append((float(fields[2]), float(fields[3])))
    if not points:
        fail("no placed group")

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not rows:
        fail(f"no rows in {sys.argv[1]}")
    worst = (0.0, None)
    samples = 0
    near = 0
    for x0, y0, count, step in rows:
        x0, y0, width = int(x0) / dbu, int(y0) / dbu, int(count) * int(step) / dbu
        y = y0 + 0.135
        for offset in range(int(width) + 1):
            x = x0 + min(offset, width)
            distance = min(math.hypot(x - px, y - py) for px, py in points)
            samples += 1
            near += distance <= 15.0
            if distance > worst[0]:
                worst = (distance, (x, y))
    print(f"spare-reach: {len(points)} groups, {samples} samples, {100.0 * near / samples:.2f}% within 15 um")
    print(f"spare-reach: farthest sample {worst[0]:.2f} um from a group, at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) um")


if __name__ == "__main__":
    main()
