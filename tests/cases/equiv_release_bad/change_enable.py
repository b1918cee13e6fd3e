#!/usr/bin/env python3
"""Change one register bank's enable in a copy of a unit, for make equiv-release-bad.

Where the unit instantiates clock_gate, the enable of the first instance (or of --gate) is
inverted, so that its bank loads when it should hold. A unit without clock gates has the
enable --enable of its registers widened to --widened instead. The file is changed in place,
so give it a copy; nothing changed is an error, so the bad case cannot pass by a missed edit.
"""
import argparse
import re
import sys


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def invert_gate(text, gate):
    """Invert the enable of a clock_gate instance; None where the unit has none."""
    for instance in re.finditer(r"\bclock_gate\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.S):
        if gate and instance.group(1) != gate:
            continue
        ports_end = closing(text, instance.end() - 1)
        enable = re.compile(r"\.enable\s*\(").search(text, instance.end(), ports_end)
        if not enable:
            raise ValueError(f"clock_gate {instance.group(1)} has no .enable connection by name")
        end = closing(text, enable.end() - 1)
        signal = text[enable.end():end].strip()
        changed = text[:enable.end()] + f"!({signal})" + text[end:]
        return changed, f"clock_gate {instance.group(1)}: enable {signal} inverted"
    if gate:
        raise ValueError(f"no clock_gate instance {gate}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True, help="the copied unit, changed in place")
    parser.add_argument("--gate", help="the clock_gate instance (default: the first)")
    parser.add_argument("--enable", default="write_strobe && cfg_addr == ADDRESS_STEP",
                        help="a register enable of a unit without clock gates")
    parser.add_argument("--widened", default="write_strobe", help="what --enable becomes")
    args = parser.parse_args()

    with open(args.unit) as handle:
        text = handle.read()
    result = invert_gate(text, args.gate)
    if result is None:
        count = text.count(args.enable)
        if count != 1:
            sys.exit(f"{args.unit}: no clock_gate, and '{args.enable}' is there {count} times, not once")
        result = (text.replace(args.enable, args.widened),
                  f"no clock_gate: register enable '{args.enable}' widened to '{args.widened}'")
    changed, what = result
    with open(args.unit, "w") as handle:
        handle.write(changed)
    print(f"{args.unit}: {what}")


if __name__ == "__main__":
    main()
