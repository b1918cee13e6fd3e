#!/usr/bin/env python3
"""Write the top's IR-drop feed points, the ends of its TopMetal2 straps, into its sign-off configuration."""

import argparse
import re
import sys

LAYER = "TopMetal2"
INSET = 1.0
NETS = ("VDD", "VSS")
MARKER = "[power]"


def strap_heights(path):
    """Heights of the horizontal straps of each supply that run from the west to the east edge of the die."""
    die = None
    heights = {net: [] for net in NETS}
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [value / scale for value in numbers]
            elif words[0] == "SPECIALNETS":
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "-":
                net = words[1]
            if not inside or net not in heights:
                continue
            stripe = re.search(rf"\b{LAYER}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               line)
            if stripe:
                x0, y0, x1, y1 = (float(value) / scale for value in stripe.groups())
                if y0 == y1 and min(x0, x1) <= die[0] and max(x0, x1) >= die[2]:
                    heights[net].append(y0)
    if die is None:
        sys.exit(f"power sources: no DIEAREA in {path}")
    for net, found in heights.items():
        if not found:
            sys.exit(f"power sources: no {LAYER} strap of {net} across the die in {path}")
    return die, {net: sorted(found) for net, found in heights.items()}


def power_block(die, heights):
    lines = [MARKER]
    for net in NETS:
        points = []
        for y in heights[net]:
            points.append(f'["{LAYER}", {round(die[0] + INSET, 3)!r}, {round(y, 3)!r}]')
            points.append(f'["{LAYER}", {round(die[2] - INSET, 3)!r}, {round(y, 3)!r}]')
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the top's DEF, with its power grid")
    parser.add_argument("--toml", required=True, help="sign-off configuration whose [power] table ends the file")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, write nothing")
    args = parser.parse_args()

    die, heights = strap_heights(args.layout)
    with open(args.toml) as text:
        config = text.read()
    if config.count(MARKER) != 1:
        sys.exit(f"power sources: {args.toml} must hold one {MARKER} table, at its end")
    wanted = config[:config.index(MARKER)] + power_block(die, heights)
    if args.check:
        if wanted != config:
            print(f"power sources: FAIL {args.toml} does not feed the straps of {args.layout}")
            return 1
        print(f"power sources: PASS {sum(len(found) for found in heights.values())} straps fed at both ends")
        return 0
    with open(args.toml, "w") as text:
        text.write(wanted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
