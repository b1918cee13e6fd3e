#!/usr/bin/env python3
"""Write a copy of a partition's Liberty view in which every clock-to-output arc is slower by a fixed delay: the
cell_rise and cell_fall tables of each rising_edge timing group, early and late, gain the change. At the fast
corner such a view makes hold at the top look better than the layout's."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--change", type=float, default=0.1, help="ns added to every clock-to-output delay")
    args = parser.parse_args()

    lines = Path(args.lib).read_text().splitlines(keepends=True)
    groups = tables = 0
    in_group = in_table = False
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("timing()"):
            in_group = False
        elif re.match(r"timing_type\s*:\s*rising_edge\s*;", text):
            in_group = True
            groups += 1
        elif re.match(r"(pin|bus|cell)\s*\(", text):
            in_group = False
        if in_group and re.match(r"cell_(rise|fall)\s*\(", text):
            in_table = True
            tables += 1
            continue
        if in_table:
            if text.startswith("values(") or text.startswith('"'):
                # the numbers inside the quotes only, not the index of the template
                lines[number] = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                    lambda value: f"{float(value.group(0)) + args.change:.5f}", quoted.group(0)), line)
            if text.endswith(");"):
                in_table = False
            if text.startswith("}"):
                in_table = False
    if not groups or tables != 2 * groups:
        sys.exit(f"slow_clock_to_output: {groups} rising_edge groups and {tables} delay tables in {args.lib}")
    Path(args.output).write_text("".join(lines))
    print(f"slow_clock_to_output: {tables} tables of {groups} clock-to-output arcs of {args.lib} "
          f"{args.change:+g} ns, in {args.output}")


if __name__ == "__main__":
    main()
