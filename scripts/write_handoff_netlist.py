#!/usr/bin/env python3
"""Write a level's hierarchical hand-off netlist: the partitions' routed modules, the memories as empty
modules taken from their LEF, and the level's own routed module last."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def lef_ports(path, name):
    text = Path(path).read_text()
    macro = re.escape(name)
    found = re.search(r"^MACRO\s+" + macro + r"\s*$(.*?)^END\s+" + macro + r"\s*$", text, re.M | re.S)
    if not found:
        return None
    ports = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found.group(1), re.M | re.S):
        body = pin.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if not direction:
            sys.exit(f"write_handoff_netlist: pin {pin.group(1)} of {name} has no direction in {path}")
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin.group(1))
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin.group(1), None)
        entry = ports.setdefault(base, [direction.group(1).lower(), []])
        if index is not None:
            entry[1].append(index)
    return ports


def black_box(name, ports):
    lines = [f"module {name} ({', '.join(ports)});"]
    for base, (direction, indices) in ports.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def instantiated(text):
    return {match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level's routed netlist")
    parser.add_argument("--partition", action="append", default=[], help="a partition's routed netlist")
    parser.add_argument("--lef", action="append", default=[], help="a memory's LEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = Path(args.top).read_text()
    top_modules = MODULE.findall(top)
    if len(top_modules) != 1:
        sys.exit(f"write_handoff_netlist: {args.top} holds {len(top_modules)} modules, not one")
    partitions = [Path(path).read_text() for path in args.partition]
    defined = set(top_modules)
    for path, text in zip(args.partition, partitions):
        modules = MODULE.findall(text)
        if len(modules) != 1:
            sys.exit(f"write_handoff_netlist: {path} holds {len(modules)} modules, not one")
        if modules[0] not in instantiated(top):
            sys.exit(f"write_handoff_netlist: {top_modules[0]} has no instance of {modules[0]}")
        defined.add(modules[0])

    # every block that a netlist instantiates and that a LEF describes becomes an empty module
    boxes = []
    used = set().union(*(instantiated(text) for text in [top, *partitions]))
    for name in sorted(used - defined):
        for lef in args.lef:
            ports = lef_ports(lef, name)
            if ports is not None:
                boxes.append(black_box(name, ports))
                defined.add(name)
                break
    missing = [Path(lef).stem for lef in args.lef if Path(lef).stem not in defined]
    if missing:
        sys.exit(f"write_handoff_netlist: no netlist instantiates {', '.join(missing)}")

    parts = [f"// {top_modules[0]} with its partitions as modules and its memories as empty modules\n"]
    parts += partitions
    parts += ["// memories, timed from their Liberty\n", *boxes]
    parts.append(top)
    Path(args.output).write_text("\n".join(parts))
    print(f"write_handoff_netlist: {args.output}, {len(partitions)} partition module(s), "
          f"{len(boxes)} memories as empty modules")


if __name__ == "__main__":
    main()
