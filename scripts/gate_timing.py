#!/usr/bin/env python3
"""Setup and hold at the enables of the functional clock gates, read from sign-off's timing reports."""

import argparse
import re
import sys
from pathlib import Path

# the stop gates are u_gate0 to u_gate3, so only u_gate_<bank> matches
ENABLE = re.compile(r"(^|/)u_gate_[^/]*/u_cell/GATE$")


def read_run(run):
    timing = Path(run) / "timing"
    if not timing.is_dir():
        sys.exit(f"gate_timing: no timing folder in {run}")
    rows = []
    for table in sorted(timing.glob("*/*/sta.tsv")):
        mode, corner = table.parent.parent.name, table.parent.name
        worst = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or len(fields) < 6 or not ENABLE.search(fields[5]):
                continue
            check = fields[2]
            slack = float(fields[4])
            count, least, end, start = worst.get(check, (0, None, "", ""))
            if least is None or slack < least:
                least, end, start = slack, fields[5], fields[6] if len(fields) > 6 else ""
            worst[check] = (count + 1, least, end, start)
        if "setup" not in worst or "hold" not in worst:
            sys.exit(f"gate_timing: {table} has no setup or no hold row at a clock gate's enable")
        rows.append((mode, corner, worst))
    if not rows:
        sys.exit(f"gate_timing: no sta.tsv under {timing}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, one a level")
    args = parser.parse_args()
    print(f"{'run':24s} {'mode':6s} {'corner':16s} {'listed':>6s} {'setup':>8s} {'hold':>8s}  worst hold at")
    for run in args.runs:
        for mode, corner, worst in read_run(run):
            count, setup, _, _ = worst["setup"]
            _, hold, end, _ = worst["hold"]
            print(f"{Path(run).name:24s} {mode:6s} {corner:16s} {count:6d} {setup:8.3f} {hold:8.3f}  {end}")


if __name__ == "__main__":
    main()
