#!/usr/bin/env python3
"""Write the pin, supply strap, clock insertion and scan chain tables of the integration notes."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}
EDGES = ("north", "west", "east", "south")
BOX = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class TableError(Exception):
    pass


def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise TableError(f"{path}: no {name} section")
    return found.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+" + BOX, text)
    if not (units and die):
        raise TableError(f"{path}: no units or die area")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s*-\s+", section(text, "PINS", path), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        shapes = re.findall(r"\+\s*LAYER\s+(\w+)\s+" + BOX, entry)
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not (direction and shapes and place):
            raise TableError(f"{path}: pin {name} without direction, shape or placement")
        if place.group(3) != "N":
            raise TableError(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        boxes = [(layer, x + int(a) / scale, y + int(b) / scale, x + int(c) / scale, y + int(d) / scale)
                 for layer, a, b, c, d in shapes]
        pins.append({"name": name, "direction": direction.group(1).lower(), "x": x, "y": y,
                     "boxes": boxes, "special": "+ SPECIAL" in entry})

    straps = []
    for entry in re.split(r"^\s*-\s+", section(text, "SPECIALNETS", path), flags=re.M)[1:]:
        net = entry.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                entry):
            straps.append({"net": net, "layer": layer, "width": int(width) / scale,
                           "x1": int(x1) / scale, "y1": int(y1) / scale, "x2": int(x2) / scale, "y2": int(y2) / scale})
    if not pins:
        raise TableError(f"{path}: no pins")
    return die, pins, straps


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1.0:
        raise TableError(f"pin at ({x}, {y}) lies {gaps[edge]:.2f} um inside the die edge")
    return edge


def number(value):
    return f"{value:,.2f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def pin_table(die, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["special"]:
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        groups[base].append((bit, pin))

    rows = []
    for base, bits in groups.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        edges = {edge_of(pin["x"], pin["y"], die) for _, pin in bits}
        layers = {box[0] for _, pin in bits for box in pin["boxes"]}
        directions = {pin["direction"] for _, pin in bits}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            raise TableError(f"{base}: bits on {sorted(edges)}, layers {sorted(layers)}, directions {sorted(directions)}")
        edge = edges.pop()
        along = "x" if edge in ("north", "south") else "y"
        places = [pin[along] for _, pin in bits]
        first, last = places[0], places[-1]
        steps = {round(b - a, 3) for a, b in zip(places, places[1:])}
        if len(steps) > 1:
            raise TableError(f"{base}: uneven bit pitch {sorted(steps)}")
        box = bits[0][1]["boxes"][0]
        shape = f"{box[3] - box[1]:.2f} x {box[4] - box[2]:.2f}"
        if bits[0][0] is None:
            name, end, pitch = f"``{base}``", "", ""
        else:
            name = f"``{base}[{bits[-1][0]}:{bits[0][0]}]``"
            end, pitch = number(last), number(steps.pop())
        rows.append((EDGES.index(edge), min(first, last),
                     [edge, name, directions.pop(), layers.pop(), shape, number(first), end, pitch]))

    rows.sort(key=lambda row: row[:2])
    lines = list_table(["edge", "pins", "direction", "layer", "shape (um)", "bit 0 or pin (um)", "last bit (um)",
                        "pitch (um)"],
                       [row[2] for row in rows])
    empty = [edge for edge in EDGES if edge not in {row[2][0] for row in rows}]
    if empty:
        lines += ["", f"No signal pin lies on the {' or '.join(empty)} edge."]
    return lines


def strap_table(die, pins, straps):
    rows = []
    for net in ("VDD", "VSS"):
        found = [strap for strap in straps if strap["net"] == net and strap["layer"] == "TopMetal2"]
        if not found:
            raise TableError(f"no TopMetal2 straps of {net}")
        if any(strap["y1"] != strap["y2"] for strap in found):
            raise TableError(f"{net}: a TopMetal2 strap is not horizontal")
        heights = sorted(strap["y1"] for strap in found)
        steps = {round(b - a, 3) for a, b in zip(heights, heights[1:])}
        widths = {strap["width"] for strap in found}
        spans = {(min(strap["x1"], strap["x2"]), max(strap["x1"], strap["x2"])) for strap in found}
        if len(steps) > 1 or len(widths) != 1 or len(spans) != 1:
            raise TableError(f"{net}: TopMetal2 straps of uneven pitch, width or length")
        span = spans.pop()
        if span != (die[0], die[2]):
            raise TableError(f"{net}: TopMetal2 straps run {span}, not from edge to edge")

        pin = next((pin for pin in pins if pin["name"] == net and pin["special"]), None)
        if pin is None:
            raise TableError(f"no supply pin {net}")
        ends = {}
        for layer, x1, y1, x2, y2 in pin["boxes"]:
            if layer == "TopMetal2" and x2 - x1 < die[2] - die[0]:
                ends.setdefault("west" if x1 <= die[0] else "east", set()).add(round(x2 - x1, 3))
        if set(ends) != {"west", "east"} or any(len(size) != 1 for size in ends.values()):
            raise TableError(f"{net}: pin shapes at the strap ends are not one size on both edges")
        end = ends["west"].pop()

        rows.append([f"``{net}``", "TopMetal2", number(widths.pop()), str(len(found)),
                     f"{number(heights[0])} to {number(heights[-1])}", number(steps.pop()),
                     f"{number(span[0])} to {number(span[1])}",
                     f"{number(span[0])} to {number(span[0] + end)}, {number(span[1] - end)} to {number(span[1])}"])
    return list_table(["net", "layer", "width (um)", "straps", "centre height (um)", "pitch (um)",
                       "length (um)", "pin at each end (um)"], rows)


def read_clocks(paths):
    table = {}
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                mode, _, corner = row["scene"].partition("_")
                if mode != "func" or corner not in CORNERS:
                    raise TableError(f"{path}: scene {row['scene']} is not func at slow, typ or fast")
                table[corner, row["domain"], row["level"]] = row
    return table


def combine(rows):
    flops = sum(int(row["flops"]) for row in rows)
    mean = sum(int(row["flops"]) * float(row["mean"]) for row in rows) / flops
    return flops, min(float(row["least"]) for row in rows), mean, max(float(row["greatest"]) for row in rows)


def clock_table(table):
    groups = [("clk_core", "top", lambda level: level == "top"),
              ("clk_core", "each partition", lambda level: level.startswith("u_branch")),
              ("clk_core", "all", lambda level: True),
              ("clk_tx", "top", lambda level: level == "top"),
              ("clk_rx", "top", lambda level: level == "top"),
              ("clk_reg", "top", lambda level: level == "top")]
    rows = []
    for clock, label, chosen in groups:
        cells = []
        counts = set()
        for corner in CORNERS:
            found = [row for (row_corner, domain, level), row in table.items()
                     if row_corner == corner and domain == clock and chosen(level)]
            if not found:
                raise TableError(f"no {clock} insertion at {corner} for {label}")
            if label == "each partition" and len(found) != 4:
                raise TableError(f"{clock} at {corner}: {len(found)} partitions, not 4")
            flops, least, mean, greatest = combine(found)
            counts.add(flops // len(found) if label == "each partition" else flops)
            cells.append(f"{least:.3f} / {mean:.3f} / {greatest:.3f}")
        if len(counts) != 1:
            raise TableError(f"{clock} {label}: flop counts differ between corners")
        rows.append([f"``{clock}``", label, str(counts.pop())] + cells)
    return list_table(["clock", "level", "flops"] + [f"{CORNER_NAMES[corner]} (ns)" for corner in CORNERS], rows)


def scan_setting(config):
    setting = re.search(r"^export\s+SCAN_CHAINS\s*=\s*(.+)$", Path(config).read_text(), re.M)
    if not setting:
        raise TableError(f"{config}: no SCAN_CHAINS")
    return {int(chain): clock for entry in setting.group(1).split()
            for clock, numbers in [entry.split(":")] for chain in numbers.split(",")}


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        found = re.fullmatch(r"SCAN CHAIN (\d+) (\w+) length (\d+) mismatches (\d+)", line.strip())
        if found:
            if int(found.group(4)):
                raise TableError(f"{path}: chain {found.group(1)} shifted with {found.group(4)} mismatches")
            chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
        elif line.strip() and not line.startswith("SCAN PARTITION RESETS"):
            raise TableError(f"{path}: cannot read '{line.strip()}'")
    return chains


def chain_table(chains, own, partition_chains):
    total = len(own) + 4 * partition_chains
    missing = sorted(set(range(total)) - set(chains))
    if missing or len(chains) != total:
        raise TableError(f"scan log holds chains {sorted(chains)}, expected 0 to {total - 1}")
    rows = []
    for chain in range(total):
        clock, length = chains[chain]
        if chain in own:
            if own[chain] != clock:
                raise TableError(f"chain {chain} shifts on {clock}, the top's settings give {own[chain]}")
            where, shift = "top", f"``{clock}``"
        else:
            branch = chain // partition_chains
            where, shift = f"``u_branch{branch}``", f"``clk_br{branch}`` from ``{clock}``"
        if rows and rows[-1][1:] == [where, shift, length]:
            rows[-1][0].append(chain)
        else:
            rows.append([[chain], where, shift, length])
    lines = []
    for chain_list, where, shift, length in rows:
        span = str(chain_list[0]) if len(chain_list) == 1 else f"{chain_list[0]} to {chain_list[-1]}"
        lines.append([span, where, shift, str(length)])
    return list_table(["chains", "level", "clock", "flops a chain"], lines)


def density_table(log, report):
    layers = []
    for line in Path(log).read_text().splitlines():
        found = re.search(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[(.*)\]", line)
        if found:
            limits = dict(re.findall(r"(Min|Max) = ([\d.]+)%", found.group(3)))
            layers.append((found.group(1), float(found.group(2)), limits))
    if not layers:
        raise TableError(f"{log}: no density figures")
    windows = defaultdict(int)
    for rule in re.findall(r"<category>'?([\w.]+)'?</category>", Path(report).read_text()):
        prefix = re.fullmatch(r"(A|M\d)Fil\.(g2|h)", rule)
        if prefix:
            windows["Activ" if prefix.group(1) == "A" else f"Metal{prefix.group(1)[1]}"] += 1
    rows = []
    for layer, density, limits in layers:
        low = limits.get("Min")
        status = "under its minimum" if low and density < float(low) else "within its limits"
        if "Max" in limits and density > float(limits["Max"]):
            status = "over its maximum"
        rows.append([layer, f"{density:.2f}", f"{low}" if low else "", limits.get("Max", ""),
                     str(windows[layer]) if windows[layer] else "", status])
    return list_table(["layer", "density (%)", "minimum (%)", "maximum (%)", "window markers under 25%", "global density"],
                      rows)


def write(path, source, lines):
    header = f".. generated by scripts/integration_tables.py from {source}; do not edit"
    Path(path).write_text("\n".join([header, ""] + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the finished top's DEF")
    parser.add_argument("--clocks", nargs=3, required=True, metavar="CSV",
                        help="insertion tables of func at the slow, typical and fast corners")
    parser.add_argument("--scan-log", required=True, help="the top's scan shift simulation log")
    parser.add_argument("--top-config", required=True, help="the top's flow settings, for SCAN_CHAINS")
    parser.add_argument("--partition-config", required=True, help="the partition's flow settings")
    parser.add_argument("--density-log", help="the kit's density check log, for the density table")
    parser.add_argument("--density-report", help="the markers of the same density check")
    parser.add_argument("--out", required=True, help="folder of the include files")
    args = parser.parse_args()

    try:
        die, pins, straps = read_def(args.def_file)
        pin_lines = pin_table(die, pins)
        strap_lines = strap_table(die, pins, straps)
        clock_lines = clock_table(read_clocks(args.clocks))
        chains = read_chains(args.scan_log)
        partition_chains = len(scan_setting(args.partition_config))
        chain_lines = chain_table(chains, scan_setting(args.top_config), partition_chains)
        density_lines = None
        if args.density_log or args.density_report:
            if not (args.density_log and args.density_report):
                raise TableError("the density table needs both the log and the markers")
            density_lines = density_table(args.density_log, args.density_report)
    except (OSError, KeyError, ValueError, TableError) as error:
        print(f"integration tables: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    write(out / "integration_pins.inc", "the finished top's DEF", pin_lines)
    write(out / "integration_straps.inc", "the finished top's DEF", strap_lines)
    write(out / "integration_clocks.inc", "scripts/integration_clocks.tcl at func slow, typ and fast", clock_lines)
    write(out / "integration_scan.inc", "the top's scan shift simulation log and SCAN_CHAINS", chain_lines)
    written = 4
    if density_lines:
        write(out / "integration_density.inc", "the kit's density check on the top's final GDS", density_lines)
        written += 1
    print(f"integration tables: wrote {written} include files in {out}")
    return 0



if __name__ == "__main__":
    sys.exit(main())
