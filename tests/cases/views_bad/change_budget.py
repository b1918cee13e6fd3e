#!/usr/bin/env python3
"""Write a copy of a hand-off SDC in which the first input budget is 1 ns tighter."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--change", type=float, default=1.0, help="ns added to the budget")
    args = parser.parse_args()

    lines = Path(args.sdc).read_text().splitlines(keepends=True)
    budget = re.compile(r"^(set_input_delay .*-max )([0-9.eE+-]+)( .*)$", re.S)
    for number, line in enumerate(lines):
        found = budget.match(line)
        if found:
            changed = float(found.group(2)) + args.change
            lines[number] = f"{found.group(1)}{changed:.9g}{found.group(3)}"
            Path(args.output).write_text("".join(lines))
            print(f"change_budget: line {number + 1} of {args.sdc}: -max {found.group(2)} made {changed:.9g}, "
                  f"in {args.output}")
            return
    sys.exit(f"change_budget: no input budget in {args.sdc}")


if __name__ == "__main__":
    main()
