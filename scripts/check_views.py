#!/usr/bin/env python3
"""Judge a level's hand-off views: every file present, the Liberty of each corner, the GDS against the
netlist, the netlist read back, the hand-off SDC against the project's constraints at the slow corner, and hold of
the fast views against the project's constraints and the routed layout at the fast corner."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "input_setup", "input_hold", "output_setup", "output_hold")
# hold at the fast corner, where a view's early times could hide a miss: the whole level, its ports, and the paths
# into and out of the partitions that it holds, which the partition's Liberty times at the top
HOLD_FIGURES = ("hold_wns", "hold_tns", "input_hold", "output_hold", "block_in_hold", "block_out_hold")
# the flow's timer and a plain one refer the port budgets to registers of their own choice (the sign-off helper has
# an implementation for each), so against the routed layout, as at the slow corner, the ports' own figures are left
# out and the paths through the partitions' pins kept
FLOW_HOLD_FIGURES = ("hold_wns", "hold_tns", "block_in_hold", "block_out_hold")
CORE_FIGURES = ("core_setup", "core_hold")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_clock_groups", "set_disable_timing")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class Unreadable(Exception):
    """An input that the check needs is missing or does not parse."""


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"no file {path}")
    return path.read_text(errors="replace")


def figures(path, reading, level, mode, corner, keys=FIGURES):
    head = f"views: {reading} {level} {mode} {corner} "
    for line in read(path).splitlines():
        found = re.match(re.escape(head) + r"(.*)$", line)
        if found:
            values = dict(item.split("=", 1) for item in found.group(1).split())
            if set(keys) - set(values):
                raise Unreadable(f"{path}: figures {', '.join(sorted(set(keys) - set(values)))} missing")
            return {key: None if values[key] == "none" else float(values[key]) for key in keys}
    raise Unreadable(f"{path}: no line '{head.strip()} ...'")


def netlist_counts(text, blocks):
    """{module: {block: instances}} for the blocks that each module of a netlist instantiates."""
    counts = {}
    for module in MODULE.finditer(text):
        found = {}
        for instance in INSTANCE.finditer(module.group(2)):
            if instance.group(1) in blocks:
                found[instance.group(1)] = found.get(instance.group(1), 0) + 1
        counts[module.group(1)] = found
    return counts


def check_liberty(level, views, clocks):
    latencies = {}
    for corner in CORNERS:
        text = read(views / f"{level}_{corner}.lib")
        if not re.search(r'cell\s*\(\s*"?' + re.escape(level) + r'"?\s*\)', text):
            return False, f"{level}_{corner}.lib has no cell {level}"
        for clock in clocks:
            pin = re.search(r'pin\s*\(\s*"?' + re.escape(clock) + r'"?\s*\)', text)
            if not pin:
                return False, f"{level}_{corner}.lib has no pin {clock}"
            following = re.search(r'\bpin\s*\(', text[pin.end():])
            group = text[pin.end():pin.end() + following.start()] if following else text[pin.end():]
            tree = re.search(r'timing_type\s*:\s*max_clock_tree_path\s*;.*?values\s*\(\s*"([-0-9.eE]+)', group, re.S)
            if not tree:
                return False, f"{level}_{corner}.lib has no clock tree path on {clock}"
            latencies.setdefault(clock, {})[corner] = float(tree.group(1))
    for clock, values in latencies.items():
        if not values["slow"] > values["typ"] > values["fast"]:
            return False, f"{clock} tree path not slowest at slow and fastest at fast: {values}"
    return True, ", ".join(f"{clock} {values['slow']:.3f}/{values['typ']:.3f}/{values['fast']:.3f} ns"
                           for clock, values in latencies.items()) + " (slow/typ/fast)"


def load_gds(path):
    import klayout.db as db

    read(path)
    layout = db.Layout()
    layout.read(str(path))
    return layout


def check_gds(level, layout, expected):
    if not expected:
        return False, "the netlist places no macro to look for"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return False, f"top cells {tops}, not {level}"
    notes = []
    for parent, blocks in expected.items():
        cell = layout.cell(parent)
        if cell is None:
            return False, f"no cell {parent}"
        placed = {}
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + (instance.na * instance.nb if instance.is_regular_array() else 1)
        for block, count in blocks.items():
            child = layout.cell(block)
            if child is None:
                return False, f"no cell {block}"
            content = sum(child.shapes(layer).size() for layer in layout.layer_indexes()) + child.child_instances()
            if content == 0:
                return False, f"cell {block} is empty"
            if placed.get(block, 0) != count:
                return False, f"{parent} places {placed.get(block, 0)} {block}, the netlist {count}"
            notes.append(f"{count} {block} in {parent}")
    return True, ", ".join(notes) + ", each cell with its own layout"


def port_bits(text, module):
    """The port bits of a module, buses by bit, as LEF names them."""
    found = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        raise Unreadable(f"no module {module} in the netlist")
    bits = set()
    declarations = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
    for declaration in declarations.finditer(found.group(2)):
        if declaration.group(1) is None:
            bits.add(declaration.group(3))
        else:
            high, low = sorted((int(declaration.group(1)), int(declaration.group(2))), reverse=True)
            bits.update(f"{declaration.group(3)}[{index}]" for index in range(low, high + 1))
    return bits


def check_lef(level, views, layout, netlist):
    text = read(views / f"{level}.lef")
    name = re.escape(level)
    macro = re.search(r"^MACRO\s+" + name + r"\s*$(.*?)^END\s+" + name + r"\s*$", text, re.M | re.S)
    if not macro:
        return False, f"no macro {level}"
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", macro.group(1), re.M)
    if not size:
        return False, "no SIZE"
    box = layout.cell(level).dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - box.width()) > 0.01 or abs(height - box.height()) > 0.01:
        return False, f"size {width} by {height} um, the GDS {box.width()} by {box.height()}"
    signals, supplies = set(), set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        (supplies if use and use.group(1) in ("POWER", "GROUND") else signals).add(pin.group(1))
    ports = port_bits(netlist, level)
    if signals != ports:
        extra, missing = sorted(signals - ports), sorted(ports - signals)
        return False, (f"pins differ from the netlist's ports: {len(extra)} extra ({extra[:3]}), "
                       f"{len(missing)} missing ({missing[:3]})")
    if not supplies:
        return False, "no supply pins"
    return True, (f"{width} by {height} um as the GDS, {len(signals)} signal pins as the netlist's ports, "
                  f"supplies {' '.join(sorted(supplies))}")


def hierarchical_modules(text):
    """{module: body} of the modules that hold instances, black boxes left out."""
    return {module.group(1): module.group(2) for module in MODULE.finditer(text) if INSTANCE.search(module.group(2))}


def check_netlist(log_path, text):
    modules, memories, cells, unbound = {}, {}, None, None
    for line in read(log_path).splitlines():
        if found := re.match(r"views: netlist module (\S+) (\d+)", line):
            modules[found.group(1)] = int(found.group(2))
        elif found := re.match(r"views: netlist memory (\S+) (\d+)", line):
            memories[found.group(1)] = int(found.group(2))
        elif found := re.match(r"views: netlist cells (\d+) without library cell (\d+)", line):
            cells, unbound = int(found.group(1)), int(found.group(2))
    if cells is None:
        raise Unreadable(f"{log_path}: the netlist was not linked")
    if unbound:
        return False, f"{unbound} cells without a library cell"

    # leaf cells and module instances that the text gives, every module expanded below the top one
    bodies = hierarchical_modules(text)
    inside = {name: {} for name in bodies}
    own = {}
    for name, body in bodies.items():
        own[name] = 0
        for instance in INSTANCE.finditer(body):
            if instance.group(1) in bodies:
                inside[name][instance.group(1)] = inside[name].get(instance.group(1), 0) + 1
            else:
                own[name] += 1
    tops = [name for name in bodies if not any(name in blocks for blocks in inside.values())]
    if len(tops) != 1:
        raise Unreadable(f"the netlist has top modules {tops}")

    def expand(name, copies, found):
        total = own[name]
        for block, count in inside[name].items():
            found[block] = found.get(block, 0) + copies * count
            total += count * expand(block, copies * count, found)
        return total

    expected_modules = {}
    expected_cells = expand(tops[0], 1, expected_modules)
    if cells != expected_cells:
        return False, f"{cells} cells linked, the netlist holds {expected_cells}"
    if modules != expected_modules:
        return False, f"modules {modules}, the netlist instantiates {expected_modules}"
    return True, f"{cells} cells, modules {modules}, memories {memories}, no module missing"


def check_sdc_text(path):
    lines = read(path).splitlines()
    if not lines[0].startswith("# Written by the flow from constraints/"):
        return False, "the first line does not say where the file comes from"
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "", text)
        if re.match(r"(source|set|foreach|if|proc|expr)\s", text) or "$" in bare or "at_mean_arrival" in text:
            return False, f"line {number} is not a plain constraint: {text[:80]}"
        if text.split()[0] in EXCEPTIONS:
            above = number - 2
            while above >= 0 and lines[above].strip() and not lines[above].strip().startswith("#"):
                above -= 1
            if above < 0 or not lines[above].strip().startswith("#"):
                return False, f"line {number} ({text.split()[0]}) has no reason above it"
    count = sum(1 for line in lines if line.strip() and not line.startswith("#"))
    return True, f"{count} commands, every exception with its reason"


def check_readback(evaluated, readback):
    def body(path):
        return [line for line in read(path).splitlines() if not line.startswith("#")]

    first, second = body(evaluated), body(readback)
    for number, (left, right) in enumerate(zip(first, second), 1):
        if left != right:
            return False, f"line {number} differs: '{left[:100]}' against '{right[:100]}'"
    if len(first) != len(second):
        return False, f"{len(first)} lines against {len(second)}"
    return True, f"the hand-off SDC read back gives the constraints of the layout line for line ({len(first)} lines)"


def compare(reference, handoff, keys, tolerance):
    rows, misses = [], []
    for key in keys:
        left, right = reference[key], handoff[key]
        if left is None or right is None:
            if left != right:
                misses.append(f"{key} {left} against {right}")
            continue
        limit = tolerance if not key.endswith("_tns") else max(tolerance, 0.01 * abs(left))
        rows.append(f"{key} {left:.4f}/{right:.4f}")
        if abs(left - right) > limit:
            misses.append(f"{key} {left:.4f} against {right:.4f}")
    return rows, misses


def check_spef(log_path):
    stray = []
    for line in read(log_path).splitlines():
        found = re.search(r"spef line \d+, (?:net|instance) (\S+) not found", line, re.I)
        if found and not found.group(1).lower().startswith("antenna"):
            stray.append(found.group(1))
    if stray:
        return False, f"{len(stray)} SPEF names that the netlist lacks, first {stray[0]}"
    return True, "every SPEF name found, the left-out antenna diodes aside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("--check", required=True, help="the logs of the check's sessions")
    parser.add_argument("--evaluated", required=True, help="the constraints as the layout's session wrote them")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--hold-corner", default="fast", help="the corner at which hold of the views is judged")
    parser.add_argument("--parts", nargs="+", choices=("views", "sdc", "timing", "hold"),
                        default=["views", "sdc", "timing", "hold"],
                        help="the items judged: files, Liberty, GDS, abstract and netlist; the SDC and its read-back; "
                             "the timing at --corner; hold at --hold-corner")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a macro that the GDS must hold as a cell")
    parser.add_argument("--netlist-log", help="the read-back of a hierarchical netlist")
    # One hand-off SDC serves every corner, so each budget's reference register is chosen over all three, while
    # the project's constraints read at one corner choose it at that corner; the two registers' arrivals differed
    # by up to 5.2 ps at the slow corner of the top, so boundary slacks may differ by that much.
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    args = parser.parse_args()

    level, views, check = args.level, Path(args.views), Path(args.check)
    results = []

    def judge(item, test):
        try:
            passed, detail = test()
            results.append(("PASS" if passed else "FAIL", item, detail))
        except (Unreadable, ValueError, OSError, ImportError) as problem:
            results.append(("ERROR", item, str(problem)))

    def files():
        names = [f"{level}.{suffix}" for suffix in ("gds", "lef", "v")]
        names += [f"{level}_{corner}.{suffix}" for corner in CORNERS for suffix in ("lib", "spef")]
        names += [f"{level}.{mode}.sdc" for mode in args.modes]
        for name in names:
            read(views / name)
        return True, " ".join(names)

    parts = set(args.parts)
    if "views" in parts:
        judge("files", files)
        judge("liberty", lambda: check_liberty(level, views, args.clocks))

    def structure():
        text = read(views / f"{level}.v")
        modules = [module.group(1) for module in MODULE.finditer(text)]
        return text, netlist_counts(text, set(modules) | set(args.macro))

    layout = []

    def gds():
        text, counts = structure()
        layout.append(load_gds(views / f"{level}.gds"))
        return check_gds(level, layout[0], {module: blocks for module, blocks in counts.items() if blocks})

    def lef():
        if not layout:
            raise Unreadable("the GDS was not read")
        return check_lef(level, views, layout[0], read(views / f"{level}.v"))

    def netlist():
        return check_netlist(args.netlist_log, read(views / f"{level}.v"))

    if "views" in parts:
        judge("gds", gds)
        judge("lef", lef)
        if args.netlist_log:
            judge("netlist", netlist)

    for mode in args.modes:
        if "sdc" in parts:
            judge(f"sdc.{mode}", lambda mode=mode: check_sdc_text(views / f"{level}.{mode}.sdc"))
            judge(f"readback.{mode}", lambda mode=mode: check_readback(Path(args.evaluated) / f"{level}.{mode}.sdc",
                                                                       check / f"readback_{mode}.sdc"))

        def timing(mode=mode):
            project = figures(check / f"project_{mode}.log", "project", level, mode, args.corner)
            handoff = figures(check / f"handoff_{mode}.log", "handoff", level, mode, args.corner)
            rows, misses = compare(project, handoff, FIGURES, args.tolerance)
            if misses:
                return False, f"{args.corner}, project against hand-off: {', '.join(misses)}"
            return True, f"{args.corner}, project/hand-off in ns: {', '.join(rows)}"

        # against the routed layout the register-to-register paths count, since a port's budget refers to a
        # register of each timer's own choice (see FLOW_HOLD_FIGURES)
        def flow(mode=mode):
            routed = figures(check / f"flow_{mode}.log", "flow", level, mode, args.corner, CORE_FIGURES)
            handoff = figures(check / f"handoff_{mode}.log", "handoff", level, mode, args.corner, CORE_FIGURES)
            rows, misses = compare(routed, handoff, CORE_FIGURES, args.tolerance)
            if misses:
                return False, f"{args.corner}, routed layout against hand-off: {', '.join(misses)}"
            return True, f"{args.corner}, routed layout/hand-off in ns: {', '.join(rows)}"

        # hold at the fast corner: the views as a chip's timer reads them (the fast Liberty of the cells, the
        # memories and, at the top, the partition, with the fast SPEF) against the project's constraints on the same
        # views and against the routed layout as the flow times it, each within the tolerance of the slow check
        corner = args.hold_corner

        def hold(mode=mode):
            project = figures(check / f"project_{mode}_{corner}.log", "project", level, mode, corner, HOLD_FIGURES)
            handoff = figures(check / f"handoff_{mode}_{corner}.log", "handoff", level, mode, corner, HOLD_FIGURES)
            rows, misses = compare(project, handoff, HOLD_FIGURES, args.tolerance)
            if misses:
                return False, f"{corner}, project against hand-off: {', '.join(misses)}"
            return True, f"{corner}, project/hand-off in ns: {', '.join(rows)}"

        def hold_flow(mode=mode):
            routed = figures(check / f"flow_{mode}_{corner}.log", "flow", level, mode, corner, FLOW_HOLD_FIGURES)
            handoff = figures(check / f"handoff_{mode}_{corner}.log", "handoff", level, mode, corner, FLOW_HOLD_FIGURES)
            rows, misses = compare(routed, handoff, FLOW_HOLD_FIGURES, args.tolerance)
            if misses:
                return False, f"{corner}, routed layout against hand-off: {', '.join(misses)}"
            return True, f"{corner}, routed layout/hand-off in ns: {', '.join(rows)}"

        if "timing" in parts:
            judge(f"timing.{mode}", timing)
            judge(f"flow.{mode}", flow)
            judge(f"spef.{mode}", lambda mode=mode: check_spef(check / f"handoff_{mode}.log"))
        if "hold" in parts:
            judge(f"hold.{mode}", hold)
            judge(f"holdflow.{mode}", hold_flow)
            judge(f"spef.{mode}.{corner}", lambda mode=mode: check_spef(check / f"handoff_{mode}_{corner}.log"))

    for verdict, item, detail in results:
        print(f"{verdict} views.{level}.{item} {detail}")
    failures = sum(1 for verdict, _, _ in results if verdict == "FAIL")
    errors = sum(1 for verdict, _, _ in results if verdict == "ERROR")
    print(f"check_views: {level}: {'PASS' if not failures and not errors else 'FAIL'} "
          f"({failures} failures, {errors} not run)")
    sys.exit(2 if errors else 1 if failures else 0)


if __name__ == "__main__":
    main()
