#!/usr/bin/env python3
"""Power of one level by unit and by group, from sign-off power runs.

A run is the folder that ``signoff run signoff/LEVEL.toml --only power --out RUN`` wrote: its power/instances.tsv
gives each leaf instance's power, its layout/final.v the netlist of the same database, and its power/power.tcl the
Liberty files that the power was computed with. With two runs (of the same level) the tables give the first as
'before', the second as 'after' and their difference.

The unit of an instance is the first level of its hierarchical name (u_fir, u_slope, ... at the partition;
u_basis_gen, ... and the partitions u_branch0 to u_branch3 at the top). Flip-flops outside any unit are the
level's edge registers; other cells outside any unit (buffers, ties, hold cells and clock trees that the layout
flow added at the level itself) form the unit '(level)'.

Groups, from the cells' Liberty and the netlist:

* flip-flops: cells with an ff group (scan flip-flops included), and latches;
* clock tree: buffers, inverters and delay cells that a clock reaches from its source, found by tracing every clock
  pin of a flip-flop, memory or block back to its source and the clock forward from there (so the tree builder's
  dummy loads count too); the cells' names are checked against this (clkbuf, clkload, clkinv, clk_*);
* clock gates: integrated clock-gate cells (sg13g2_slgcp, sg13g2_lgcp);
* memories: the kit's RAM macros;
* partitions: hardened blocks (a cell with a timing model and clock pins, such as pimc_branch at the top);
* other logic: every other cell with an output, ties and buffers off the clock included;
* physical cells: cells without an output (antenna diodes, fill, decap, taps), if they draw power;
* unclassified: instances that the netlist or Liberty does not know, kept as a row of their own.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_clocks  # noqa: E402

GENERATOR = "scripts/power_groups.py"
GROUPS = ["flip-flops", "clock tree", "clock gates", "other logic", "memories", "partitions", "physical cells",
          "unclassified"]
CLOCK_NAME_RE = re.compile(r"(^|/)(clkbuf|clkload|clkinv|clknet|clk_)", re.I)


def fail(message):
    print(f"power groups: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = {name: index for index, name in enumerate(header)}
        for name in ("instance", "cell", "total_w"):
            if name not in columns:
                fail(f"{path} has no column {name}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(header):
                continue
            row = {"instance": fields[columns["instance"]], "cell": fields[columns["cell"]]}
            for name in ("internal_w", "switching_w", "leakage_w", "total_w"):
                if name in columns:
                    try:
                        row[name] = float(fields[columns[name]])
                    except ValueError:
                        row[name] = 0.0
            rows.append(row)
    return rows


def run_liberty(run):
    """Liberty files that the run's power script read."""
    script = run / "power" / "power.tcl"
    if not script.exists():
        return []
    match = re.search(r"set ::so::libs \[list (.*?)\]", script.read_text())
    return re.findall(r"\"([^\"]+)\"", match.group(1)) if match else []


def level_name(run, netlist):
    match = re.search(r"^module\s+(\S+)", netlist.read_text(errors="replace")[:100000], re.M)
    return match.group(1) if match else None


def run_total(path):
    """Total power of a run in mW, from its instances."""
    instances = Path(path) / "power" / "instances.tsv"
    if not instances.exists():
        fail(f"{instances} is missing")
    return sum(row["total_w"] for row in read_instances(instances)) * 1000.0


class Run:
    def __init__(self, path, liberty_extra, netlist_override=None, blocks=None):
        self.path = Path(path)
        self.blocks = blocks or {}  # cell -> (run folder, mW of one instance)
        instances = self.path / "power" / "instances.tsv"
        if not instances.exists():
            fail(f"{instances} is missing: run signoff with --only power --out {self.path}")
        self.rows = read_instances(instances)
        self.replaced = defaultdict(lambda: [0, 0.0])
        for row in self.rows:
            if row["cell"] in self.blocks:
                self.replaced[row["cell"]][0] += 1
                self.replaced[row["cell"]][1] += row["total_w"] * 1000.0
                row["total_w"] = self.blocks[row["cell"]][1] / 1000.0
        netlist = Path(netlist_override) if netlist_override else self.path / "layout" / "final.v"
        if not netlist.exists():
            fail(f"{netlist} is missing")
        libs = run_liberty(self.path) + list(liberty_extra)
        if not libs:
            fail(f"no Liberty found in {self.path}/power/power.tcl: give --liberty")
        self.cells = netlist_clocks.read_liberty(libs)
        modules = netlist_clocks.read_netlist(netlist)
        # the netlist's top is the module that no other instantiates
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"{netlist} has no single top module ({', '.join(tops) or 'none'})")
        self.level = tops[0]
        self.design = netlist_clocks.Design(modules, self.level, self.cells)
        tree, gates, self.clock_sources = self.design.clock_network()
        self.tree = {leaf.path for leaf in tree}
        self.tree_gates = {leaf.path for leaf in gates}
        self.leaf_cell = {leaf.path: leaf.cell for leaf in self.design.leaves}
        self.classify()

    def group_of(self, row):
        name, cell_name = row["instance"], row["cell"]
        cell = self.cells.get(cell_name)
        if cell is None:
            return "unclassified", f"no Liberty for {cell_name}"
        kind = cell.kind
        if kind == "physical":
            return "physical cells", ""  # fill and the like, which the written netlist leaves out
        if name not in self.leaf_cell:
            return "unclassified", f"{cell_name} not in the netlist"
        if kind in ("flop", "latch"):
            return "flip-flops", ""
        if kind == "gate":
            return "clock gates", ""
        if kind == "memory":
            return "memories", ""
        if kind == "block":
            return "partitions", ""
        if kind in ("buffer", "inverter", "delay") and name in self.tree:
            return "clock tree", ""
        return "other logic", ""

    def unit_of(self, row, group):
        name = row["instance"]
        if "/" in name:
            return name.split("/", 1)[0]
        if group == "flip-flops":
            return "edge registers"
        if group == "partitions":
            return name
        return f"({self.level})"

    def classify(self):
        self.by_group = defaultdict(float)
        self.by_unit = defaultdict(float)
        self.matrix = defaultdict(float)
        self.counts_group = defaultdict(int)
        self.counts_unit = defaultdict(int)
        self.unclassified = defaultdict(lambda: [0, 0.0])
        self.name_checks = {"named clock, off the clock": [], "on the clock, not so named": []}
        self.total = 0.0
        for row in self.rows:
            group, reason = self.group_of(row)
            unit = self.unit_of(row, group)
            power = row["total_w"] * 1000.0
            self.total += power
            self.by_group[group] += power
            self.by_unit[unit] += power
            self.matrix[(unit, group)] += power
            self.counts_group[group] += 1
            self.counts_unit[unit] += 1
            if group == "unclassified":
                self.unclassified[reason][0] += 1
                self.unclassified[reason][1] += power
            cell = self.cells.get(row["cell"])
            named = bool(CLOCK_NAME_RE.search(row["instance"]))
            if cell is not None and cell.kind in ("buffer", "inverter", "delay"):
                if named and group != "clock tree":
                    self.name_checks["named clock, off the clock"].append(row["instance"])
                elif group == "clock tree" and not named:
                    self.name_checks["on the clock, not so named"].append(row["instance"])
        listed = {row["instance"] for row in self.rows}
        self.missing = [path for path in self.leaf_cell if path not in listed]


def mw(value):
    return f"{value:.3f}"


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def unit_order(units):
    def key(unit):
        if unit.startswith("("):
            return (2, unit)
        if unit == "edge registers":
            return (1, unit)
        return (0, unit)
    return sorted(units, key=key)


def report(runs, names):
    level = runs[-1].level
    sources = ", ".join(f"{run.path}/power/instances.tsv ({name})" for run, name in zip(runs, names))
    text = [f".. generated by {GENERATOR} from {sources}; do not edit", ""]
    single = len(runs) == 1
    intro = (f"Power of ``{level}`` in mW on the workload run, as sign-off computes it on the final netlist with "
             f"its parasitics (power/instances.tsv of "
             + (f"run ``{names[0]}``" if single else f"runs ``{names[0]}`` (before) and ``{names[1]}`` (after)")
             + "), summed by group and by unit. A unit is the first level of the instance names; "
             f"``({level})`` holds the cells that the layout flow added at the level itself outside any unit.")
    text.append(intro)
    text.append("")
    for run, name in zip(runs, names):
        sources = ", ".join(f"``{source}``" for source in run.clock_sources) or "none"
        line = (f"{name}: {len(run.rows):,} instances, {mw(run.total)} mW in all; clock sources {sources}; "
                f"{len(run.tree):,} clock tree cells and {len(run.tree_gates)} clock gates on the clock nets.")
        checks = run.name_checks
        if checks["named clock, off the clock"] or checks["on the clock, not so named"]:
            line += (f" By name, {len(checks['named clock, off the clock'])} buffers or inverters look like clock "
                     f"cells but no clock reaches them"
                     + (f" (such as ``{checks['named clock, off the clock'][0]}``)"
                        if checks["named clock, off the clock"] else "")
                     + f", and {len(checks['on the clock, not so named'])} on the clock have other names"
                     + (f" (such as ``{checks['on the clock, not so named'][0]}``)"
                        if checks["on the clock, not so named"] else "") + ".")
        for cell, (count, own) in sorted(run.replaced.items()):
            block_run, power = run.blocks[cell]
            line += (f" Each of the {count} instances of ``{cell}`` counts with its own run's power, "
                     f"{mw(power)} mW (``{block_run}``), as sign-off does at a release; this run gave them "
                     f"{mw(own)} mW together.")
        if run.unclassified:
            reasons = "; ".join(f"{count} instances, {mw(power)} mW: {reason}"
                                for reason, (count, power) in sorted(run.unclassified.items()))
            line += f" Unclassified: {reasons}."
        else:
            line += " Every instance was classified."
        if run.missing:
            line += (f" {len(run.missing)} leaf instances of the netlist have no power row (such as "
                     f"``{run.missing[0]}``).")
        text.append(line)
        text.append("")
    groups = [group for group in GROUPS if any(group in run.counts_group for run in runs)]
    units = unit_order({unit for run in runs for unit in run.counts_unit})
    if single:
        run = runs[0]
        rows = [[group, f"{run.counts_group[group]:,}", mw(run.by_group[group]),
                 f"{100 * run.by_group[group] / run.total:.1f} %"] for group in groups]
        rows.append(["**total**", f"{len(run.rows):,}", f"**{mw(run.total)}**", "100.0 %"])
        text.append(rst_table(["group", "instances", "power (mW)", "share"], rows, [30, 15, 15, 15]))
        text.append("")
        header = ["unit", "total"] + groups
        rows = []
        for unit in units:
            rows.append([f"``{unit}``", mw(run.by_unit[unit])] +
                        [mw(run.matrix[(unit, group)]) if run.matrix[(unit, group)] else "" for group in groups])
        rows.append(["**total**", f"**{mw(run.total)}**"] + [mw(run.by_group[group]) for group in groups])
        text.append(rst_table(header, rows))
    else:
        before, after = runs
        rows = []
        for group in groups:
            rows.append([group, mw(before.by_group[group]), mw(after.by_group[group]),
                         f"{after.by_group[group] - before.by_group[group]:+.3f}"])
        rows.append(["**total**", mw(before.total), mw(after.total), f"**{after.total - before.total:+.3f}**"])
        text.append(rst_table(["group", "before (mW)", "after (mW)", "difference (mW)"], rows, [30, 15, 15, 15]))
        text.append("")
        rows = []
        for unit in units:
            rows.append([f"``{unit}``", mw(before.by_unit[unit]), mw(after.by_unit[unit]),
                         f"{after.by_unit[unit] - before.by_unit[unit]:+.3f}"])
        rows.append(["**total**", mw(before.total), mw(after.total), f"**{after.total - before.total:+.3f}**"])
        text.append(rst_table(["unit", "before (mW)", "after (mW)", "difference (mW)"], rows, [30, 15, 15, 15]))
        text.append("")
        text.append(f"By unit and group, after (mW):")
        text.append("")
        header = ["unit", "total"] + groups
        rows = []
        for unit in units:
            rows.append([f"``{unit}``", mw(after.by_unit[unit])] +
                        [mw(after.matrix[(unit, group)]) if after.matrix[(unit, group)] else "" for group in groups])
        rows.append(["**total**", f"**{mw(after.total)}**"] + [mw(after.by_group[group]) for group in groups])
        text.append(rst_table(header, rows))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="+", help="one run folder, or two (before, after) of the same level")
    parser.add_argument("--name", action="append", default=[], help="a run's name in the table, in order")
    parser.add_argument("--netlist", action="append", default=[], help="a run's netlist, if not RUN/layout/final.v")
    parser.add_argument("--liberty", action="append", default=[], help="more Liberty files")
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=RUN: instances of a hardened block count with that run's power; give it once "
                             "for all runs, or once for each run in order")
    parser.add_argument("--out", help="RST file to write; default: print")
    parser.add_argument("--tsv", help="also write the sums as TSV")
    arguments = parser.parse_args()
    if len(arguments.runs) > 2:
        fail("give one run or two")
    netlists = arguments.netlist + [None] * (len(arguments.runs) - len(arguments.netlist))
    given = defaultdict(list)
    for entry in arguments.block:
        cell, _, path = entry.partition("=")
        if not path:
            fail(f"--block {entry}: give CELL=RUN")
        given[cell].append(path)
    blocks = []
    for index in range(len(arguments.runs)):
        chosen = {}
        for cell, paths in given.items():
            if len(paths) not in (1, len(arguments.runs)):
                fail(f"--block {cell}: give it once, or once for each run")
            path = paths[0] if len(paths) == 1 else paths[index]
            chosen[cell] = (path, run_total(path))
        blocks.append(chosen)
    runs = [Run(path, arguments.liberty, netlist, block)
            for path, netlist, block in zip(arguments.runs, netlists, blocks)]
    if len({run.level for run in runs}) > 1:
        fail("the runs are of different levels: " + ", ".join(run.level for run in runs))
    names = arguments.name + [Path(path).name for path in arguments.runs[len(arguments.name):]]
    text = report(runs, names)
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        print(text)
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("run\tunit\tgroup\tinstances\tpower_mw\n")
            for run, name in zip(runs, names):
                counts = defaultdict(int)
                for row in run.rows:
                    group, _ = run.group_of(row)
                    counts[(run.unit_of(row, group), group)] += 1
                for (unit, group), power in sorted(run.matrix.items()):
                    if not counts[(unit, group)]:
                        continue
                    handle.write(f"{name}\t{unit}\t{group}\t{counts[(unit, group)]}\t{power:.6f}\n")
    for run, name in zip(runs, names):
        print(f"power groups: {name} ({run.level}): {mw(run.total)} mW; "
              + ", ".join(f"{group} {mw(run.by_group[group])}" for group in GROUPS if group in run.by_group),
              file=sys.stderr)


if __name__ == "__main__":
    main()
