#!/usr/bin/env python3
"""Measure the plain channels of the top: partition to die edge, and between partitions outside the central cross."""

import argparse
import re
import sys
from pathlib import Path


def read_def(path, cell):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and components):
        raise ValueError(f"{path}: no units, die area or components")
    scale = int(units.group(1))
    placed = {}
    for entry in components.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if found and found.group(2) == cell:
            x, y = int(found.group(3)) / scale, int(found.group(4)) / scale
            placed[found.group(1)] = (x, y, found.group(5))
    return [int(value) / scale for value in die.groups()], placed


def read_size(paths, cell):
    for path in paths:
        text = Path(path).read_text()
        macro = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.S | re.M)
        if macro:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1))
            if size:
                return float(size.group(1)), float(size.group(2))
    raise ValueError(f"no SIZE of {cell} in {', '.join(paths)}")


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF that gives the partition's size")
    parser.add_argument("--cell", default="pimc_branch")
    parser.add_argument("--limit", type=float, default=40.0, help="widest plain channel, um")
    args = parser.parse_args()

    try:
        die, placed = read_def(args.def_file, args.cell)
        width, height = read_size(args.lef, args.cell)
    except (OSError, ValueError) as error:
        print(f"channels: cannot read the layout: {error}")
        print("channels: FAIL")
        return 2
    if not placed:
        print(f"channels: {args.def_file} places no {args.cell}")
        print("channels: FAIL")
        return 2

    # outlines, with the sides swapped for a quarter turn
    boxes = {}
    for name, (x, y, orient) in placed.items():
        turned = orient in ("E", "W", "FE", "FW")
        boxes[name] = (x, y, x + (height if turned else width), y + (width if turned else height))
    die_x0, die_y0, die_x1, die_y1 = die
    centre_x, centre_y = (die_x0 + die_x1) / 2, (die_y0 + die_y1) / 2

    rows = []
    for name in sorted(boxes):
        x0, y0, x1, y1 = boxes[name]

        # die edge, where no partition stands between
        sides = {
            "west": (x0 - die_x0, lambda b: b[2] <= x0 and overlap(b[1], b[3], y0, y1)),
            "east": (die_x1 - x1, lambda b: b[0] >= x1 and overlap(b[1], b[3], y0, y1)),
            "south": (y0 - die_y0, lambda b: b[3] <= y0 and overlap(b[0], b[2], x0, x1)),
            "north": (die_y1 - y1, lambda b: b[1] >= y1 and overlap(b[0], b[2], x0, x1)),
        }
        for side, (gap, between) in sides.items():
            if not any(between(boxes[other]) for other in boxes if other != name):
                rows.append((f"{name} {side} to the die edge", gap, False))

        # the nearest partition to the east and to the north
        east = [(boxes[o][0] - x1, o) for o in boxes if o != name and boxes[o][0] >= x1 and overlap(boxes[o][1], boxes[o][3], y0, y1)]
        north = [(boxes[o][1] - y1, o) for o in boxes if o != name and boxes[o][1] >= y1 and overlap(boxes[o][0], boxes[o][2], x0, x1)]
        if east:
            gap, other = min(east)
            rows.append((f"{name} to {other}", gap, x1 <= centre_x <= boxes[other][0]))
        if north:
            gap, other = min(north)
            rows.append((f"{name} to {other}", gap, y1 <= centre_y <= boxes[other][1]))

    failures = 0
    print(f"{'channel':40s} {'width_um':>9s}  verdict")
    for label, gap, cross in rows:
        if gap < 0:
            verdict = "FAIL (overlap or outside the die)"
            failures += 1
        elif cross:
            verdict = "central cross"
        elif gap > args.limit:
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "ok"
        print(f"{label:40s} {gap:9.2f}  {verdict}")
    plain = [gap for _, gap, cross in rows if not cross]
    widest = max(plain) if plain else 0.0
    print(f"channels: {len(placed)} partitions, widest plain channel {widest:.2f} um, limit {args.limit:.2f} um")
    if failures:
        print(f"channels: FAIL ({failures} channels over the limit or overlapping)")
        return 1
    print("channels: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
