#!/usr/bin/env python3
"""Judge a flow stage's check log, letting only what the list of open items holds stay open."""

import argparse
import re
import sys
from pathlib import Path

# items that a stage must pass, each named LEVEL.STAGE.ITEM in the list of open items
ITEMS = {
    "place": ("placement", "macros", "supply_VDD", "supply_VSS", "supply_pins", "setup"),
    "route": ("placement", "macros", "supply_VDD", "supply_VSS", "supply_pins", "setup", "hold", "route_drc", "unrouted"),
}


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not line.startswith("#"):
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, choices=sorted(ITEMS))
    parser.add_argument("--log", required=True)
    # with the testbench locked, tb/pending is the one list of open items
    parser.add_argument("--pending", default="tb/pending" if Path("tb/pending").is_file() else "signoff/pending")
    args = parser.parse_args()

    log = Path(args.log)
    if not log.is_file():
        sys.exit(f"check_stage: no log {log}")
    verdicts = {}
    for line in log.read_text().splitlines():
        found = re.match(r"check: (\S+) (PASS|FAIL) ?(.*)$", line)
        if found:
            verdicts[found.group(1)] = (found.group(2), found.group(3))
    rows = pending_rows(args.pending) if Path(args.pending).is_file() else {}

    failures = 0
    for item in ITEMS[args.stage]:
        key = f"{args.level}.{args.stage}.{item}"
        if item not in verdicts:
            print(f"FAIL {key}: the check did not report it")
            failures += 1
            continue
        verdict, detail = verdicts[item]
        if verdict == "PASS":
            if key in rows:
                print(f"FAIL {key}: passes, so its pending row must go")
                failures += 1
            else:
                print(f"PASS {key} {detail[:120]}")
        elif key in rows:
            print(f"OPEN {key} {detail[:120]} [pending: {rows[key]}]")
        else:
            print(f"FAIL {key} {detail[:200]}")
            failures += 1
    print(f"check_stage: {args.level} {args.stage}: {'FAIL' if failures else 'PASS'} ({failures} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
