#!/usr/bin/env python3
"""Cell counts and area of synthesized netlists, by level and by unit (the instances under the top)."""

import argparse
import collections
import re
import sys

STATEMENT_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def read_liberty(paths):
    """{cell: (area, kind)}, kind being register, buffer, inverter, tie or logic."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        for match, following in zip(starts, starts[1:] + [None]):
            body = text[match.end():following.start() if following else len(text)]
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            functions = re.findall(r'\bfunction\s*:\s*"([^"]*)"', body)
            if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M):
                kind = "register"
            elif re.match(r"sg13g2_tie", match[1]):
                kind = "tie"
            elif functions == ["A"]:
                kind = "buffer"
            elif functions == ["!A"]:
                kind = "inverter"
            else:
                kind = "logic"
            cells[match[1]] = (float(area[1]) if area else 0.0, kind)
    return cells


def read_netlist(paths):
    """{module: [(type, instance)]}."""
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for name, body in re.findall(r"\bmodule\s+([\w$\\]+)\s*(?:#\s*\(.*?\))?\s*\(.*?\)\s*;(.*?)\bendmodule", text, re.S):
            instances = []
            for statement in body.split(";"):
                words = statement.split()
                if len(words) >= 2 and words[0] not in STATEMENT_KEYWORDS and "(" in statement:
                    kind, instance = words[0], words[1]
                    if kind.startswith("."):
                        continue
                    instances.append((kind, instance.split("(")[0]))
            modules[name] = instances
    return modules


def tally(modules, cells, module, counts, blocks=()):
    """Adds the leaf cells below a module to counts; hardened blocks count as macros."""
    for kind, _ in modules.get(module, []):
        if kind in modules and kind not in blocks:
            tally(modules, cells, kind, counts, blocks)
        elif kind in cells:
            area, role = cells[kind]
            counts["cells"] += 1
            counts[role] += 1
            counts["area"] += area
        else:
            counts["macros"] += 1
            counts["macro:" + kind] += 1


def level_table(modules, cells, top, blocks):
    """Rows of counts for each instance under top, and for top's own cells."""
    rows = []
    own = collections.Counter()
    for kind, instance in modules[top]:
        counts = collections.Counter()
        if kind in modules and kind not in blocks:
            tally(modules, cells, kind, counts, blocks)
            rows.append((instance.lstrip("\\"), kind, counts))
        elif kind in cells:
            area, role = cells[kind]
            own["cells"] += 1
            own[role] += 1
            own["area"] += area
        else:
            own["macros"] += 1
            own["macro:" + kind] += 1
    if own:
        rows.append(("(top level)", top, own))
    return rows


def logic(counts):
    return counts["cells"] - counts["buffer"] - counts["tie"]


def print_level(name, rows, out):
    total = collections.Counter()
    for _, _, counts in rows:
        total.update(counts)
    out.write(f"{name}\n")
    out.write(f"{'unit':<22} {'module':<20} {'logic':>8} {'flops':>7} {'buffers':>8} {'area um2':>11} macros\n")
    for instance, module, counts in sorted(rows, key=lambda row: -logic(row[2])) + [("total", "", total)]:
        macros = ", ".join(f"{key[6:]} x{value}" for key, value in sorted(counts.items()) if key.startswith("macro:"))
        out.write(f"{instance:<22} {module:<20} {logic(counts):>8} {counts['register']:>7} {counts['buffer']:>8} "
                  f"{counts['area']:>11.0f} {macros}\n")
    out.write("\n")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="a hardened block, counted at its own level")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    modules = read_netlist(arguments.netlists)
    levels = arguments.block + [arguments.top]
    missing = [level for level in levels if level not in modules]
    if missing:
        sys.exit(f"no module {', '.join(missing)} in {' '.join(arguments.netlists)}")
    blocks = set(arguments.block)
    totals = {level: print_level(level, level_table(modules, cells, level, blocks - {level}), sys.stdout) for level in levels}
    copies = collections.Counter(kind for kind, _ in modules[arguments.top])
    whole = sum(logic(totals[block]) * copies[block] for block in arguments.block) + logic(totals[arguments.top])
    for block in arguments.block:
        sys.stdout.write(f"{block}: {logic(totals[block])} logic cells x {copies[block]} copies\n")
    sys.stdout.write(f"{arguments.top}: {logic(totals[arguments.top])} logic cells of its own\n")
    sys.stdout.write(f"all levels: {whole} logic cells\n")


if __name__ == "__main__":
    main()
