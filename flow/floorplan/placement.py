#!/usr/bin/env python3
"""Write the macro and pin placement of one level from the outline and its synthesized netlist."""

import argparse
import json
import re
import sys

import design

BLOCKS = re.compile(r"RM_IHPSG13_|pimc_branch$")

# pin groups by edge, nearest the inner corner (partition) or the middle of the edge (top) first
PARTITION_PINS = {
    "south": ["basis_valid", "basis_index", "basis_data", "tap_valid", "tap_req", "tap_phase", "tap_data"],
    "east": ["clk_br", "rst_n", "restart", "idle", "rx_valid", "rx_index", "rx_data",
             "out_valid", "out_corrected", "out_data", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata",
             "cfg_ack", "cfg_rdata", "test_mode", "scan_en", "scan_in", "scan_out"],
}
TOP_PINS = {
    "west": ["tx_valid", "tx_branch", "tx_data"],
    "east": ["rx_in_valid", "rx_in_branch", "rx_in_data", "rx_out_valid", "rx_out_branch", "rx_out_data"],
    "north": ["scan_in", "test_mode", "clk_tx", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
              "clk_reg", "clk_core", "rst_n", "br_sleep", "clk_rx", "scan_en", "scan_out"],
}

# vertical layers serve the north and south edges, horizontal ones the east and west edges; the second
# layer of a pair takes every other pin where one layer would crowd its pins closer than two tracks
EDGE_LAYERS = {"north": (("Metal2", "Metal4"), 0.48), "south": (("Metal2", "Metal4"), 0.48),
               "east": (("Metal3", "Metal5"), 0.42), "west": (("Metal3", "Metal5"), 0.42)}
PIN_WIDTH = 0.3
PIN_LENGTH = 0.8
MIN_TRACKS = 2
MAX_TRACKS = 4


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def instances_of(netlist, master):
    return sorted((name for name, (kind, _) in netlist.instances.items() if kind == master), key=natural)


def mean_bit(found, prefix):
    indexes = [int(re.search(r"\[(\d+)\]$", pin).group(1)) for _, pin in found if pin.startswith(prefix + "[")]
    return sum(indexes) / len(indexes) if indexes else None


def reached_port_bits(graph, nets, pattern):
    """Input port bits that reach the nets through cells, macros and partitions excluded."""
    found = set()
    frontier = list(set(nets))
    seen = set(frontier)
    while frontier:
        next_frontier = []
        for net in frontier:
            driver = graph.driver.get(net)
            if driver is None:
                continue
            kind, pin = driver
            if kind == "port":
                if re.match(pattern, pin):
                    found.add(pin)
                continue
            sources = [pin] if kind == "assign" else []
            if kind != "assign" and not BLOCKS.match(graph.master_of(kind) or ""):
                sources = graph.input_nets(kind)
            for source in sources:
                if source not in seen:
                    seen.add(source)
                    next_frontier.append(source)
        frontier = next_frontier
    return found


def bind_partition_macros(outline, netlist, graph):
    """Name the memories by where their data comes from."""
    roles = outline["pimc_branch"]["macros"]
    history_master = roles["history_low"]["master"]
    error_master = roles["error"]["master"]
    errors = instances_of(netlist, error_master)
    wide = instances_of(netlist, history_master)
    if len(errors) != 1 or len(wide) != 4:
        sys.exit(f"placement: expected 1 {error_master} and 4 {history_master}, found {errors} and {wide}")

    # the history memories are written from basis_data, the snapshots from the interpolator
    distance = {}
    for name in wide:
        steps = graph.distance_from_ports(graph.input_nets(name, "A_DIN"), r"basis_data\[", BLOCKS)
        distance[name] = 10**6 if steps is None else steps
    ranked = sorted(wide, key=lambda name: (distance[name], natural(name)))
    history = ranked[:2]
    snapshots = ranked[2:]
    if distance[history[1]] >= distance[snapshots[0]]:
        sys.exit(f"placement: history memories not told apart from the snapshots by data flow: {distance}")

    def terms(name):
        ports = reached_port_bits(graph, graph.input_nets(name, "A_DIN"), r"basis_data\[")
        indexes = [int(re.search(r"\[(\d+)\]", port).group(1)) for port in ports]
        return sum(indexes) / len(indexes)

    history.sort(key=terms)
    binding = {"history_low": history[0], "history_high": history[1], "error": errors[0]}

    # each snapshot sits next to the history memory whose terms it holds
    feeds = {name: graph.nearest_instance(graph.input_nets(name, "A_DIN"), set(history), BLOCKS) for name in snapshots}
    if feeds[snapshots[0]] == feeds[snapshots[1]] or any(len(feed) != 1 for feed in feeds.values()):
        snapshots.sort(key=natural)
    else:
        snapshots.sort(key=lambda name: history.index(feeds[name][0]))
    binding["snapshot_low"] = snapshots[0]
    binding["snapshot_high"] = snapshots[1]
    return binding


def bind_top_macros(outline, netlist, graph):
    partitions = instances_of(netlist, "pimc_branch")
    if len(partitions) != 4:
        sys.exit(f"placement: expected 4 partitions, found {partitions}")
    binding = dict(zip(("north_west", "north_east", "south_west", "south_east"), partitions))

    # the interpolator taps feed tap_data[63:0] and go west of the centre, the derivative taps east
    tables = instances_of(netlist, outline["pimc"]["macros"]["taps_west"]["master"])
    if len(tables) != 2:
        sys.exit(f"placement: expected 2 tap tables, found {tables}")
    order = {}
    for name in tables:
        found = graph.reaches(graph.output_nets(name, "A_DOUT"), set(partitions), BLOCKS)
        order[name] = mean_bit(found, "tap_data")
    if None in order.values() or order[tables[0]] == order[tables[1]]:
        tables.sort(key=natural)
    else:
        tables.sort(key=lambda name: order[name])
    binding["taps_west"] = tables[0]
    binding["taps_east"] = tables[1]
    return binding


def macro_tcl(level, outline, binding):
    lines = [f"# generated by flow/floorplan/placement.py for {level}; do not edit"]
    places = dict(outline[level]["macros"])
    places.update(outline[level].get("partitions", {}))
    for role, place in places.items():
        name = binding[role]
        lines.append(f"# {role}")
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{place['x']:g} {place['y']:g}}} "
                     f"-orientation {place['orient']} -exact")
    return "\n".join(lines) + "\n"


def group_bits(netlist, groups):
    ports = {name: design.bits(name, msb, lsb) for name, _, msb, lsb in netlist.ports}
    for bus in ports.values():
        bus.reverse()
    placed = set()
    edges = {}
    for edge, names in groups.items():
        edges[edge] = []
        for name in names:
            if name not in ports:
                sys.exit(f"placement: no port {name} in {netlist.top}")
            edges[edge].extend(ports[name])
            placed.add(name)
    unplaced = sorted(set(ports) - placed)
    if unplaced:
        sys.exit(f"placement: ports without an edge in {netlist.top}: {unplaced}")
    return edges


def pin_tcl(level, outline, netlist):
    die = outline[level]["die"]
    zones = outline[level]["pin_zones"]
    groups = PARTITION_PINS if level == "pimc_branch" else TOP_PINS
    lines = [f"# generated by flow/floorplan/placement.py for {level}; do not edit"]
    for edge, pins in group_bits(netlist, groups).items():
        zone = zones[edge]
        layers, track = EDGE_LAYERS[edge]
        span = abs(zone["to"] - zone["from"])
        tracks = min(MAX_TRACKS, int(span / max(len(pins) - 1, 1) / track + 1e-9))
        if tracks < 1:
            sys.exit(f"placement: {len(pins)} pins do not fit on the {edge} edge of {level}")
        if tracks >= MIN_TRACKS:
            layers = layers[:1]
        pitch = tracks * track
        direction = 1 if zone["to"] > zone["from"] else -1
        if level == "pimc_branch":
            start = zone["from"]
        else:
            start = (zone["from"] + zone["to"]) / 2 - direction * pitch * (len(pins) - 1) / 2
        start = round(start / track) * track
        size = f"{PIN_WIDTH} {PIN_LENGTH}" if edge in ("north", "south") else f"{PIN_LENGTH} {PIN_WIDTH}"
        lines.append(f"# {edge} edge, {len(pins)} pins on {' and '.join(layers)}, {pitch:.2f} um apart")
        for index, pin in enumerate(pins):
            layer = layers[index % len(layers)]
            along = start + direction * index * pitch
            if edge == "south":
                location = (along, die[1])
            elif edge == "north":
                location = (along, die[3])
            elif edge == "west":
                location = (die[0], along)
            else:
                location = (die[2], along)
            lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                         f"-pin_size {{{size}}} -force_to_die_boundary")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("pimc_branch", "pimc"))
    parser.add_argument("--outline", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    with open(args.outline) as text:
        outline = json.load(text)
    masters = design.read_lef(args.lef)
    netlist = design.read_netlist(args.netlist, args.level)
    graph = design.Graph(netlist, masters)
    if args.level == "pimc_branch":
        binding = bind_partition_macros(outline, netlist, graph)
    else:
        binding = bind_top_macros(outline, netlist, graph)
    for role, name in binding.items():
        print(f"{args.level}: {role} is {name}")

    with open(args.macros, "w") as output:
        output.write(macro_tcl(args.level, outline, binding))
    with open(args.pins, "w") as output:
        output.write(pin_tcl(args.level, outline, netlist))


if __name__ == "__main__":
    main()
