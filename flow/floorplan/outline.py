#!/usr/bin/env python3
"""Size the die, the partitions and the central cross from synthesized cell areas."""

import argparse
import hashlib
import json
import math
import os
import sys

import design

# floorplan rules
PARTITION_UTILIZATION = 0.62
TOP_UTILIZATION = 0.64
ASPECT = 1.4
EDGE = 10.08
HALO = 5.0
ROW = 3.78
# four rows between the halos: the interface registers fill two, and with three the mouths of the stacked
# channels ran short of tracks
CHANNEL = 2 * HALO + 4 * ROW
PIN_REACH = 300.0
MIN_LOGIC_BAND = 40.0

# Scan flops, repair, the clock trees, hold buffers and antenna diodes add area after synthesis, so the
# synthesized area is grown by the ratio that the last finished layouts showed. Those of the gated netlists
# held 600,307 um2 of cells in a partition against 482,444 synthesized, and 385,624 um2 of top logic against
# 276,447. The utilization targets hold for the finished layout.
LAYOUT_GROWTH = {"pimc_branch": 0.2443, "pimc": 0.3949}
PARTITION_MARGIN = (4.8, 3.78)

# grids: sites of the cells, and a step that is on the Metal2 (0.48) and Metal3 (0.42) tracks
SITE = 0.48
STEP = 3.36

HISTORY = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ERROR = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TAPS = "RM_IHPSG13_1P_64x64_c2_bm_bist"


def floor_to(value, step):
    return math.floor(value / step + 1e-9) * step


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def box_area(boxes, clip):
    """Area of the union of boxes inside the clip box."""
    clipped = []
    for x0, y0, x1, y1 in boxes:
        x0, y0 = max(x0, clip[0]), max(y0, clip[1])
        x1, y1 = min(x1, clip[2]), min(y1, clip[3])
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def keepout(macro):
    """The macro with its halo and, on its pin edge, its channel."""
    x0, y0 = macro["x"], macro["y"]
    x1, y1 = x0 + macro["width"], y0 + macro["height"]
    if macro["pins"] == "south":
        return (x0 - HALO, y0 - CHANNEL, x1 + HALO, y1 + HALO)
    return (x0 - HALO, y0 - HALO, x1 + HALO, y1 + CHANNEL)


def partition_core(width, height):
    x0 = PARTITION_MARGIN[0]
    y0 = PARTITION_MARGIN[1]
    x1 = floor_to(width - PARTITION_MARGIN[0], SITE)
    y1 = y0 + floor_to(height - 2 * PARTITION_MARGIN[1], ROW)
    return [x0, y0, round(x1, 3), round(y1, 3)]


def partition_macros(core, masters):
    """Memories of one partition in its R0 frame: a row along the north edge, a column down the west edge."""
    history = masters[HISTORY]
    error = masters[ERROR]
    macros = {}
    top = core[1] + floor_to(core[3] - core[1] - history.height, ROW)
    macros["history_low"] = {"x": core[0], "y": top}
    macros["history_high"] = {"x": core[0] + ceil_to(history.width + 2 * HALO, SITE), "y": top}
    below = top
    for role, master in (("snapshot_low", history), ("snapshot_high", history), ("error", error)):
        below = core[1] + floor_to(below - CHANNEL - master.height - core[1], ROW)
        macros[role] = {"x": core[0], "y": below}
    for role, macro in macros.items():
        master = error if role == "error" else history
        macro.update({"master": master.name, "width": master.width, "height": master.height,
                      "orient": "R0", "pins": "south"})
        macro["x"] = round(macro["x"], 3)
        macro["y"] = round(macro["y"], 3)
    return macros


def partition_layout(width, height, masters):
    core = partition_core(width, height)
    macros = partition_macros(core, masters)
    blocked = box_area([keepout(macro) for macro in macros.values()], core)
    if min(keepout(macro)[1] for macro in macros.values()) < core[1]:
        return core, macros, 0.0
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core, macros, core_area - blocked


def top_core(width, height):
    x0 = ceil_to(EDGE, SITE)
    y0 = ceil_to(EDGE, ROW)
    x1 = x0 + floor_to(width - EDGE - x0, SITE)
    y1 = y0 + floor_to(height - EDGE - y0, ROW)
    return [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)]


def top_layout(width, height, partition, masters, partition_halo):
    """Core, partition places and tap tables of the top for a die and partition size."""
    core = top_core(width, height)
    part_width, part_height = partition
    arm_x = [core[0] + part_width, core[2] - part_width]
    arm_y = [core[1] + part_height, core[3] - part_height]
    places = {
        "north_west": {"x": core[0], "y": arm_y[1], "orient": "R0"},
        "north_east": {"x": arm_x[1], "y": arm_y[1], "orient": "MY"},
        "south_west": {"x": core[0], "y": core[1], "orient": "MX"},
        "south_east": {"x": arm_x[1], "y": core[1], "orient": "R180"},
    }
    taps = masters[TAPS]
    table_y = core[1] + floor_to(arm_y[1] - partition_halo - HALO - taps.height - core[1], ROW)
    west_end = floor_to(arm_x[0] - PIN_REACH - 2 * HALO, SITE)
    east_start = ceil_to(arm_x[1] + PIN_REACH + 2 * HALO, SITE)
    tables = {
        "taps_west": {"x": round(west_end - ceil_to(taps.width, SITE), 3), "y": round(table_y, 3)},
        "taps_east": {"x": round(east_start, 3), "y": round(table_y, 3)},
    }
    for table in tables.values():
        table.update({"master": taps.name, "width": taps.width, "height": taps.height,
                      "orient": "R0", "pins": "south"})
    boxes = [keepout(table) for table in tables.values()]
    for place in places.values():
        boxes.append((place["x"] - partition_halo, place["y"] - partition_halo,
                      place["x"] + part_width + partition_halo, place["y"] + part_height + partition_halo))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - box_area(boxes, core)
    return core, places, tables, arm_x, arm_y, free


def solve(branch_area, top_area, masters):
    """A 1.4:1 die, 62% in the partitions and 64% in the cross, with equal arms where the tap tables allow."""

    def partition_for(arm_x, arm_y):
        low, high = 400.0, 3000.0
        for _ in range(60):
            height = (low + high) / 2
            width = ASPECT * height + (ASPECT * (arm_y + 2 * EDGE) - arm_x - 2 * EDGE) / 2
            free = partition_layout(width, height, masters)[2]
            if free * PARTITION_UTILIZATION < branch_area:
                low = height
            else:
                high = height
        return width, high

    def top_utilization(arm_x, arm_y):
        width, height = partition_for(arm_x, arm_y)
        die = (2 * width + arm_x + 2 * EDGE, 2 * height + arm_y + 2 * EDGE)
        return top_area / top_layout(die[0], die[1], (width, height), masters, HALO)[5]

    def arm_for(utilization_of, low, high):
        for _ in range(60):
            arm = (low + high) / 2
            if utilization_of(arm) > TOP_UTILIZATION:
                low = arm
            else:
                high = arm
        return high

    # the horizontal arm holds a tap table, its channel and a band of logic under it, and where that bounds it
    # the vertical arm alone meets the utilization
    least = 2 * HALO + masters[TAPS].height + CHANNEL + MIN_LOGIC_BAND
    if top_utilization(least, least) > TOP_UTILIZATION:
        arm = arm_for(lambda arm: top_utilization(arm, arm), least, 2000.0)
        arm_x = arm_y = arm
    else:
        arm_y = least
        arm_x = arm_for(lambda arm: top_utilization(arm, arm_y), 20.0, 2000.0)
    width, height = partition_for(arm_x, arm_y)
    return arm_x, arm_y, width, height


def round_die(partition, top_area, masters):
    """The die on the step grid whose cross comes nearest the top's target, each arm wide enough for a tap table."""
    part_width, part_height = partition
    least = 2 * HALO + masters[TAPS].height + CHANNEL + MIN_LOGIC_BAND
    lowest = ceil_to(2 * part_height + least + 2 * EDGE, STEP)
    best = None
    for steps in range(40):
        height = lowest + steps * STEP
        width = ceil_to(max(ASPECT * height, 2 * part_width + least + 2 * EDGE), STEP)
        arm_x, arm_y, free = top_layout(width, height, partition, masters, HALO)[3:]
        if min(arm_x[1] - arm_x[0], arm_y[1] - arm_y[0]) < least:
            continue
        miss = abs(top_area / free - TOP_UTILIZATION)
        if best is None or miss < best[0]:
            best = (miss, width, height)
    return best[1], best[2]


def pin_zones_partition(width, height):
    """Inner edges in the R0 frame, whose inner corner is the south-east one."""
    reach = PIN_REACH - 2 * HALO
    return {
        "south": {"edge": "south", "from": round(width - 2 * HALO, 3), "to": round(width - reach, 3)},
        "east": {"edge": "east", "from": round(2 * HALO, 3), "to": round(reach, 3)},
    }


def pin_zones_top(width, height, arm_x, arm_y):
    inset = 2 * HALO
    return {
        "west": {"edge": "west", "from": round(arm_y[0] + inset, 3), "to": round(arm_y[1] - inset, 3)},
        "east": {"edge": "east", "from": round(arm_y[0] + inset, 3), "to": round(arm_y[1] - inset, 3)},
        "north": {"edge": "north", "from": round(arm_x[0] + inset, 3), "to": round(arm_x[1] - inset, 3)},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--branch", required=True, help="synthesized partition netlist")
    parser.add_argument("--top", required=True, help="synthesized top netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--make", required=True, help="folder for the make fragments")
    args = parser.parse_args()

    masters = design.read_lef(args.lef)
    inputs = {}
    for level, path in (("pimc_branch", args.branch), ("pimc", args.top)):
        netlist = design.read_netlist(path, level)
        area, missing = design.standard_cell_area(netlist, masters)
        missing.discard("pimc_branch")
        if missing:
            sys.exit(f"outline: no LEF for {sorted(missing)} in {path}")
        cells = sum(1 for master, _ in netlist.instances.values()
                    if master in masters and not masters[master].is_block)
        with open(path, "rb") as text:
            digest = hashlib.sha256(text.read()).hexdigest()
        root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
        inputs[level] = {"netlist": os.path.relpath(os.path.abspath(path), root), "sha256": digest,
                         "cell_area_um2": round(area, 1), "cells": cells}

    for level, entry in inputs.items():
        entry["layout_area_um2"] = round(entry["cell_area_um2"] * (1 + LAYOUT_GROWTH[level]), 1)
    arm_x, arm_y, width, height = solve(inputs["pimc_branch"]["layout_area_um2"], inputs["pimc"]["layout_area_um2"],
                                        masters)

    part_width = ceil_to(width, STEP)
    part_height = ceil_to(height, STEP)
    die_width, die_height = round_die((part_width, part_height), inputs["pimc"]["layout_area_um2"], masters)
    core, macros, free = partition_layout(part_width, part_height, masters)
    top_core, places, tables, arm_x, arm_y, top_free = top_layout(
        die_width, die_height, (part_width, part_height), masters, HALO)

    branch_area = inputs["pimc_branch"]["layout_area_um2"]
    top_area = inputs["pimc"]["layout_area_um2"]
    outline = {
        "generated": "by flow/floorplan/outline.py from the synthesized netlists; run make outline, do not edit",
        "inputs": inputs,
        "rules": {
            "partition_utilization": PARTITION_UTILIZATION, "top_utilization": TOP_UTILIZATION,
            "aspect": ASPECT, "edge": EDGE, "halo": HALO, "channel": CHANNEL, "pin_reach": PIN_REACH,
            "layout_growth": LAYOUT_GROWTH,
        },
        "pimc_branch": {
            "die": [0.0, 0.0, round(part_width, 3), round(part_height, 3)],
            "core": core,
            "macros": macros,
            "pin_zones": pin_zones_partition(part_width, part_height),
            "free_area_um2": round(free, 1),
            "utilization": round(branch_area / free, 4),
        },
        "pimc": {
            "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
            "core": [round(value, 3) for value in top_core],
            "arms": {"x": [round(value, 3) for value in arm_x], "y": [round(value, 3) for value in arm_y]},
            "partitions": {name: {**place, "x": round(place["x"], 3), "y": round(place["y"], 3)}
                           for name, place in places.items()},
            "macros": tables,
            "pin_zones": pin_zones_top(die_width, die_height, arm_x, arm_y),
            "free_area_um2": round(top_free, 1),
            "utilization": round(top_area / top_free, 4),
        },
    }
    with open(args.json, "w") as output:
        json.dump(outline, output, indent=2)
        output.write("\n")

    for level in ("pimc_branch", "pimc"):
        name = level.upper()
        die = " ".join(f"{value:g}" for value in outline[level]["die"])
        core_box = " ".join(f"{value:g}" for value in outline[level]["core"])
        with open(f"{args.make}/{level}.mk", "w") as output:
            output.write("# generated by flow/floorplan/outline.py; run make outline, do not edit\n")
            output.write(f"OUTLINE_HALO = {HALO:g}\nOUTLINE_CHANNEL = {CHANNEL:g}\n")
            output.write(f"{name}_DIE_AREA = {die}\n{name}_CORE_AREA = {core_box}\n")

    print(f"partition {part_width:.2f} x {part_height:.2f} um, cells {branch_area:.0f} um2, "
          f"free {free:.0f} um2, utilization {branch_area / free:.3f}")
    print(f"die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height / 1e6:.2f} mm2), "
          f"arms {arm_x[1] - arm_x[0]:.2f} x {arm_y[1] - arm_y[0]:.2f} um, top cells {top_area:.0f} um2, "
          f"free {top_free:.0f} um2, utilization {top_area / top_free:.3f}")


if __name__ == "__main__":
    main()
