#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "floorplan"))
import design  # noqa: E402
import placement  # noqa: E402

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
MEMORY_ORIENTATIONS = {"N", "FS"}
ROUTING = {"pimc_branch": ("Metal2", "Metal5", "TopMetal1"), "pimc": ("Metal2", "TopMetal1", "TopMetal2")}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.01
# a finished layout lies within this many points of the utilization target
UTILIZATION_BAND = 0.02


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")

    def note(self, check, text):
        self.notes.append(f"{check}: {text}")


def read_make(path, found=None):
    """Plain assignments of a make file and the files it includes from its own folder."""
    found = {} if found is None else found
    folder = os.path.dirname(os.path.abspath(path))
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        include = re.match(r"-?include\s+(.+)", line)
        if include:
            name = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", folder + "/")
            name = name.replace("$(FLOW_DIR)", folder)
            if "$" not in name and os.path.exists(name):
                read_make(name, found)
            continue
        match = re.match(r"(?:export\s+)?([A-Z0-9_]+)\s*(\?=|\+=|:=|=)\s*(.*)", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "+=":
            found[name] = (found.get(name, "") + " " + value).strip()
        elif operator != "?=" or name not in found:
            found[name] = value.strip()
    return found


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def placed_box(component, masters):
    master_name, place = component
    master = masters[master_name]
    x, y, orient, _ = place
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_settings(level, config, report):
    low, high, supply = ROUTING[level]
    if config.get("MIN_ROUTING_LAYER") != low or config.get("MAX_ROUTING_LAYER") != high:
        report.fail("routing layers", f"{level} routes {config.get('MIN_ROUTING_LAYER')} to "
                    f"{config.get('MAX_ROUTING_LAYER')}, the floorplan says {low} to {high}")
    if not config.get("SCAN_CHAINS"):
        report.fail("chains", "the configuration names no scan chains")


def check_outline(level, outline, layout, report):
    die = outline[level]["die"]
    if layout.die is None or any(abs(a - b) > TOLERANCE for a, b in zip(layout.die, die)):
        report.fail("outline", f"die {layout.die} is not the outline's {die}")


def check_utilization(level, outline, layout, masters, synthesized, finished, report):
    """Placed cells, scan twins and repair buffers included, stay within the target, and a finished layout within
    two points of it."""
    target = outline["rules"]["partition_utilization" if level == "pimc_branch" else "top_utilization"]
    free = outline[level]["free_area_um2"]
    if synthesized is not None:
        area, _ = synthesized
        report.note("utilization", f"synthesized cells {area:.0f} um2 over {free:.0f} um2 free: {area / free:.3f}")
    area = 0.0
    for master_name, place in layout.components.values():
        master = masters.get(master_name)
        if master is None or master.is_block or master.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"):
            continue
        area += master.area
    placed = area / free
    report.note("utilization", f"placed cells {area:.0f} um2: {placed:.3f} of the free area")
    if finished:
        if abs(placed - target) > UTILIZATION_BAND:
            report.fail("utilization", f"finished cells fill {placed:.3f} of the free area, more than "
                        f"{UTILIZATION_BAND:.2f} from the target of {target:.2f}: run make outline")
    elif placed > target:
        report.fail("utilization", f"placed cells fill {placed:.3f} of the free area, more than the target of "
                    f"{target:.2f}: run make outline")


def check_macros(level, outline, layout, masters, report):
    halo = outline["rules"]["halo"]
    channel = outline["rules"]["channel"]
    core = outline[level]["core"]
    expected = list(outline[level]["macros"].values()) + list(outline[level].get("partitions", {}).values())
    blocks = {name: component for name, component in layout.components.items()
              if masters.get(component[0]) is not None and masters[component[0]].is_block}
    if len(blocks) != len(expected):
        report.fail("macros", f"{len(blocks)} macros placed, the outline has {len(expected)}")
    boxes = {}
    for name, component in blocks.items():
        place = component[1]
        if place is None or place[3] not in ("FIXED", "FIRM"):
            report.fail("macros", f"{name} is not fixed")
            continue
        box = placed_box(component, masters)
        boxes[name] = box
        orient = place[2]
        master = component[0]
        if master.startswith("RM_IHPSG13_") and orient not in MEMORY_ORIENTATIONS:
            report.fail("orientation", f"{name} stands {orient}; memories keep R0 or MX")
        match = [spot for spot in expected if abs(spot["x"] - box[0]) < TOLERANCE and abs(spot["y"] - box[1]) < TOLERANCE]
        if not match:
            report.fail("macros", f"{name} at ({box[0]:.2f}, {box[1]:.2f}) is at no place of the outline")
        elif ORIENTATIONS[match[0]["orient"]] != orient:
            report.fail("orientation", f"{name} stands {orient}, the outline says {match[0]['orient']}")
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            report.fail("macros", f"{name} leaves the core")
        if master.startswith("RM_IHPSG13_"):
            pins_south = orient == "N"
            lane = (box[0], box[1] - channel, box[2], box[1]) if pins_south else (box[0], box[3], box[2], box[3] + channel)
            for other, other_box in boxes.items():
                if other != name and overlaps(lane, other_box):
                    report.fail("keep-outs", f"the channel at the pins of {name} runs into {other}")
            if lane[1] < core[1] - TOLERANCE or lane[3] > core[3] + TOLERANCE:
                report.fail("keep-outs", f"the channel at the pins of {name} leaves the core")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(boxes[name], boxes[other]):
                report.fail("macros", f"{name} overlaps {other}")

    # no cell stands in a halo
    cell = 50.0
    buckets = defaultdict(list)
    for name, box in boxes.items():
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for i in range(int(grown[0] // cell), int(grown[2] // cell) + 1):
            for j in range(int(grown[1] // cell), int(grown[3] // cell) + 1):
                buckets[(i, j)].append((name, grown))
    intruders = defaultdict(int)
    for name, component in layout.components.items():
        if name in boxes or component[1] is None or component[0] not in masters:
            continue
        box = placed_box(component, masters)
        for key in {(int(box[0] // cell), int(box[1] // cell)), (int(box[2] // cell), int(box[3] // cell))}:
            for macro, grown in buckets.get(key, []):
                if overlaps(box, grown):
                    intruders[macro] += 1
    for macro, count in sorted(intruders.items()):
        report.fail("keep-outs", f"{count} cells stand in the halo of {macro}")
    return boxes


def check_pins(level, outline, layout, report):
    die = outline[level]["die"]
    zones = outline[level]["pin_zones"]
    groups = placement.PARTITION_PINS if level == "pimc_branch" else placement.TOP_PINS
    side_of = {}
    for edge, names in groups.items():
        for name in names:
            side_of[name] = edge
    _, high, _ = ROUTING[level]
    wrong = defaultdict(list)
    for name, pin in layout.pins.items():
        if pin["direction"] is None or name in ("VDD", "VSS"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        edge = side_of.get(base)
        if edge is None:
            wrong["no edge"].append(name)
            continue
        if pin["place"] is None:
            wrong["unplaced"].append(name)
            continue
        x, y = pin["place"][0], pin["place"][1]
        at = {"south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0,
              "west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0}
        zone = zones[edge]
        along = x if edge in ("south", "north") else y
        low, top = sorted((zone["from"], zone["to"]))
        if not at[edge]:
            wrong[f"off the {edge} edge"].append(name)
        elif along < low - 1.0 or along > top + 1.0:
            wrong[f"outside the {edge} zone {low:.0f} to {top:.0f} um"].append(name)
        if pin["layer"] and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > LAYERS.index(high):
            wrong[f"above {high}"].append(name)
    for reason, names in wrong.items():
        report.fail("pin sides", f"{len(names)} pins {reason}, such as {names[0]}")


class Connectivity:
    """Pins of the placed netlist, and the flow of a net's driver into its loads."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = layout.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        component = self.layout.components.get(instance)
        return self.masters.get(component[0]) if component else None

    def direction(self, instance, pin):
        master = self.master(instance)
        if master is None or pin not in master.pins:
            return "INPUT"
        return master.pins[pin]["direction"]

    def inputs(self, instance):
        master = self.master(instance)
        return [pin for pin, info in master.pins.items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")] if master else []

    def is_flop(self, instance):
        master = self.master(instance)
        return master is not None and "SCD" in master.pins

    def is_repeater(self, instance):
        component = self.layout.components.get(instance)
        return component is not None and re.match(r"sg13g2_(buf|inv|dlygate|clkbuf)", component[0]) is not None

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return ""
            driver = self.driver.get(net)
            if driver is None:
                return ""
            if driver[0] == "PIN":
                return driver[1]
            source, pin = driver
            if "CLK" in self.inputs(source) and not self.is_flop(source):
                net = self.net_of.get((source, "CLK"))
                continue
            inputs = self.inputs(source)
            if len(inputs) == 1:
                net = self.net_of.get((source, inputs[0]))
                continue
            return f"{source}/{pin}"
        return ""

    def reached(self, net, wanted, prefix=False):
        """Loads on the wanted pin behind the net and any buffers or inverters on it."""
        found = []
        frontier = [net]
        seen = {net}
        while frontier:
            following = []
            for current in frontier:
                for instance, pin in self.loads.get(current, []):
                    hit = pin.startswith(wanted) if prefix else pin == wanted
                    if (instance == "PIN" and wanted == "PIN") or (instance != "PIN" and hit):
                        found.append((instance, pin))
                    elif instance != "PIN" and self.is_repeater(instance):
                        master = self.master(instance)
                        for output, info in master.pins.items():
                            if info["direction"] == "OUTPUT":
                                out = self.net_of.get((instance, output))
                                if out and out not in seen:
                                    seen.add(out)
                                    following.append(out)
            frontier = following
        return found

    def source_of(self, net):
        """The driver of a net, behind buffers and inverters."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.is_repeater(driver[0]):
                return driver
            inputs = self.inputs(driver[0])
            net = self.net_of.get((driver[0], inputs[0]))
        return None


def first_stage(connect, flop, domains):
    if "stage1" in flop:
        return True
    net = connect.net_of.get((flop, "D"))
    driver = connect.source_of(net) if net else None
    if driver is None or driver[0] == "PIN":
        return False
    master = connect.layout.components[driver[0]][0]
    if master.startswith("sg13g2_tie"):
        return True
    return connect.is_flop(driver[0]) and domains.get(driver[0]) != domains.get(flop)


def check_chains(config, layout, masters, report):
    connect = Connectivity(layout, masters)
    flops = [name for name in layout.components if connect.is_flop(name)]
    domains = {flop: connect.clock_root(flop) for flop in flops}
    chained = set()
    for entry in config.get("SCAN_CHAINS", "").split():
        domain, chains = entry.split(":")
        for chain in chains.split(","):
            start = f"scan_in[{chain}]"
            end = f"scan_out[{chain}]"
            net = layout.pins.get(start, {}).get("net")
            if net is None:
                report.fail("chains", f"chain {chain} has no port {start}")
                continue
            members = []
            for _ in range(len(flops) + 1):
                if any(pin == end for _, pin in connect.reached(net, "PIN")):
                    break
                nexts = connect.reached(net, "SCD")
                if len(nexts) != 1:
                    report.fail("chains", f"chain {chain} forks or stops after {len(members)} flops ({len(nexts)} next)")
                    members = None
                    break
                flop = nexts[0][0]
                members.append(flop)
                net = connect.net_of.get((flop, "Q"))
                if net is None:
                    report.fail("chains", f"chain {chain} stops at {flop}, whose Q drives nothing")
                    members = None
                    break
            if members is None:
                continue
            chained.update(members)
            foreign = sorted({domains[flop] for flop in members if domains[flop] != domain})
            if foreign:
                report.fail("chains", f"chain {chain} of {domain} also runs through flops on {foreign}")
            if members and first_stage(connect, members[-1], domains):
                report.fail("chains", f"chain {chain} ends on the synchronizer first stage {members[-1]}")
            report.note("chains", f"chain {chain}: {len(members)} flops on {domain}")
    # the other chains of the top run through the partitions
    configured = {chain for entry in config.get("SCAN_CHAINS", "").split() for chain in entry.split(":")[1].split(",")}
    for port in sorted(layout.pins, key=placement.natural):
        chain = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not chain or chain.group(1) in configured:
            continue
        index = chain.group(1)
        inputs = [instance for instance, pin in connect.reached(layout.pins[port]["net"], "scan_in", prefix=True)
                  if connect.master(instance) is not None and connect.master(instance).is_block]
        output = layout.pins.get(f"scan_out[{index}]", {}).get("net")
        source = connect.source_of(output) if output else None
        if len(inputs) != 1 or source is None or source[0] != inputs[0] or not source[1].startswith("scan_out"):
            report.fail("chains", f"chain {index} does not run from its ports through one partition")
        else:
            report.note("chains", f"chain {index}: through {inputs[0]}")
    left = [flop for flop in flops if flop not in chained]
    if left:
        report.fail("chains", f"{len(left)} scan flops are in no chain, such as {left[0]}")
    plain = {pair.split(":")[0] for pair in config.get("SCAN_CELLS", "").split()}
    unscanned = [name for name, (master, _) in layout.components.items() if master in plain]
    if unscanned:
        report.fail("chains", f"{len(unscanned)} flops have no scan twin, such as {unscanned[0]}")
    enable = layout.pins.get("scan_en", {}).get("net")
    enabled = {instance for instance, _ in connect.reached(enable, "SCE")} if enable else set()
    missing = [flop for flop in flops if flop not in enabled]
    if missing:
        report.fail("chains", f"{len(missing)} scan flops do not take scan_en, such as {missing[0]}")


def check_timing(constraints, report):
    """The flow's own timing: 5% derates early and late, 3% of each period for setup."""
    text = open(constraints).read().replace("\\\n", " ")
    derates = {"early": set(), "late": set()}
    for match in re.finditer(r"set_timing_derate\s+([^\n]*)", text):
        words = match.group(1).split()
        kinds = [word for word in ("-cell_delay", "-net_delay") if word in words] or ["-cell_delay", "-net_delay"]
        for side, value in (("early", 0.95), ("late", 1.05)):
            if f"-{side}" in words and abs(float(words[words.index(f"-{side}") + 1]) - value) < 1e-6:
                derates[side].update(kinds)
    for side, kinds in derates.items():
        if kinds != {"-cell_delay", "-net_delay"}:
            report.fail("timing", f"no {side} derate of 5% on cells and nets")
    clocks = {name: float(period) for name, period in
              re.findall(r"create_clock\s+-name\s+\{?([^\s}]+)\}?\s+-period\s+(\S+)", text)}
    setup = {}
    for value, names in re.findall(r"set_clock_uncertainty\s+-setup\s+(\S+)\s+(\[get_clocks[^\]]*\]|\S+)", text):
        for name in re.sub(r"\[get_clocks|[{}\[\]]", " ", names).split():
            setup[name] = float(value)
    for name, period in clocks.items():
        if setup.get(name, 0.0) < 0.03 * period - 1e-4:
            report.fail("timing", f"clock {name} has {setup.get(name, 0.0):.3f} ns of setup uncertainty, "
                        f"under 3% of {period:g} ns")
    report.note("timing", f"derates and setup uncertainty read for {len(clocks)} clocks")


def check_grid(level, layout, report):
    _, high, supply = ROUTING[level]
    for net in ("VDD", "VSS"):
        layers = layout.special_layers.get(net, set())
        pin = layout.pins.get(net)
        if pin is None or pin["layer"] != supply:
            report.fail("routing layers", f"the {net} pins of {level} are not on {supply}")
        over = [layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply)]
        if over:
            report.fail("routing layers", f"{net} runs on {over}, above {supply}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("pimc_branch", "pimc"))
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--sdc", help="the flow's constraints at this stage")
    parser.add_argument("--finished", action="store_true", help="the layout is finished: judge the utilization band")
    args = parser.parse_args()

    report = Report()
    try:
        with open(args.outline) as text:
            outline = json.load(text)
        config = read_make(args.config)
        masters = design.read_lef(args.lef)
        layout = design.read_def(args.layout)
        pairs = dict(pair.split(":") for pair in config.get("SCAN_CELLS", "").split())
        synthesized = None
        if args.netlist:
            netlist = design.read_netlist(args.netlist, args.level)
            synthesized = (design.standard_cell_area(netlist, masters)[0],
                           design.standard_cell_area(netlist, masters, pairs)[0])

        check_settings(args.level, config, report)
        check_outline(args.level, outline, layout, report)
        check_utilization(args.level, outline, layout, masters, synthesized, args.finished, report)
        check_macros(args.level, outline, layout, masters, report)
        check_pins(args.level, outline, layout, report)
        check_chains(config, layout, masters, report)
        check_grid(args.level, layout, report)
        if args.sdc:
            check_timing(args.sdc, report)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: {args.level}: cannot run: {error!r}")
        return 2

    for line in report.notes:
        print(f"  {line}")
    for line in report.failures:
        print(f"FAIL {line}")
    verdict = "FAIL" if report.failures else "PASS"
    print(f"check_floorplan: {args.level}: {verdict} ({len(report.failures)} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
