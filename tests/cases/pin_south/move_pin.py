#!/usr/bin/env python3
"""Copy a DEF with one pin moved onto another edge of the die, at the same position along it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--edge", required=True, choices=("south", "north", "west", "east"))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                              text).groups()]
    start = text.find(f"\n    - {args.pin} + NET")
    if start < 0:
        sys.exit(f"move pin: no pin {args.pin} in {args.source}")
    end = text.index(";", start)
    statement = text[start:end]
    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if place is None:
        sys.exit(f"move pin: {args.pin} has no place in {args.source}")
    x, y = int(place.group(2)), int(place.group(3))
    x, y = {"south": (x, die[1]), "north": (x, die[3]), "west": (die[0], y), "east": (die[2], y)}[args.edge]
    moved = statement[:place.start()] + f"+ {place.group(1)} ( {x} {y} ) N" + statement[place.end():]
    with open(args.target, "w") as output:
        output.write(text[:start] + moved + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
