#!/usr/bin/env python3
"""Write a copy of a netlist in which the buffer that drives one output port is an inverter."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="out_valid")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    driver = re.compile(r"(\n\s*)sg13g2_buf_(\d+)(\s+\S+\s*\(\.A\([^)]*\),\s*)\.X\(" + re.escape(args.port) + r"\)\)")
    changed, count = driver.subn(r"\1sg13g2_inv_\2\3.Y(" + args.port + "))", text, count=1)
    if count != 1:
        sys.exit(f"invert_output: no buffer drives {args.port} in {args.netlist}")
    Path(args.output).write_text(changed)
    print(f"invert_output: {args.port} of {args.netlist} inverted in {args.output}")


if __name__ == "__main__":
    main()
