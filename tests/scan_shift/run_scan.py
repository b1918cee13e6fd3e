#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist from its final layout (or another stage's DEF): every
chain's length, its integrity, its clock, and no partition reset while zeros pass the soft-reset flops."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBS = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
PLATFORM_LEF = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lef"

MEMORIES = {
    "pimc_branch": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
    "pimc": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
}

# chain, clock
CHAINS = {
    "pimc_branch": {c: "clk_br" for c in range(4)},
    "pimc": {**{c: "clk_core" for c in range(20)}, 20: "clk_tx", 21: "clk_rx", 22: "clk_reg"},
}


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def write_netlist(level, flow, out, edit, stage):
    lefs = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_stdcell.lef"]
    lefs += [LIBS / "sg13g2_sram" / "lef" / f"{memory}.lef" for memory in MEMORIES[level]]
    if level == "pimc":
        lefs.append(flow / "pimc_branch" / "views" / "pimc_branch.lef")
    definition = flow / level / "results" / f"{stage}.def"
    for path in lefs + [definition]:
        if not path.exists():
            fail(f"{path} is missing; the layout flow must have reached {stage} at {level}")
    netlist = out / f"{level}.v"
    environment = dict(os.environ, SCAN_LEFS=" ".join(map(str, lefs)), SCAN_DEF=str(definition),
                       SCAN_NETLIST=str(netlist), SCAN_EDIT=str(edit or ""))
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit",
               str(PROJECT / "tests" / "scan_shift" / "write_netlist.tcl")]
    with open(out / f"{level}.netlist.log", "w") as log:
        if subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"no netlist of {level}, see {out / f'{level}.netlist.log'}")
    return netlist


def scan_flops(netlist, module):
    text = netlist.read_text()
    found = re.search(rf"^module {module} \(.*?^endmodule", text, re.S | re.M)
    if not found:
        fail(f"{netlist} holds no module {module}")
    return len(re.findall(r"^\s*sg13g2_sdf\w+\s", found.group(0), re.M))


def reported_lengths(flow, level):
    """Chain lengths that the stitching step reported, where that report exists."""
    report = flow / level / "reports" / "scan_chains.rpt"
    if not report.exists():
        return {}
    lengths = {}
    for line in report.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--flow", default=str(PROJECT / "build" / "flow"))
    parser.add_argument("--out", default=str(PROJECT / "build" / "scan_shift"))
    parser.add_argument("--stage", default="6_final", help="the layout stage whose DEF gives the netlist")
    parser.add_argument("--edit", help="an odb script applied to the design before its netlist is written")
    arguments = parser.parse_args()
    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        fail("SIMULATOR is not set (the four-state simulator's command, which takes -f FILES and --top NAME)")

    flow = Path(arguments.flow).resolve()
    out = Path(arguments.out).resolve() / arguments.level
    out.mkdir(parents=True, exist_ok=True)
    level = arguments.level
    netlists = [write_netlist("pimc_branch", flow, out, arguments.edit if level == "pimc_branch" else None, arguments.stage)]
    if level == "pimc":
        netlists.append(write_netlist("pimc", flow, out, arguments.edit, arguments.stage))

    # cell and memory models of the kit, then the netlists and the testbench
    files = [LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             LIBS / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [LIBS / "sg13g2_sram" / "verilog" / f"{memory}.v" for memory in MEMORIES["pimc_branch"] + MEMORIES["pimc"]]
    top = "scan_top_tb" if level == "pimc" else "scan_branch_tb"
    files += netlists + [PROJECT / "tests" / "scan_shift" / f"{top}.sv"]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log_path = out / "simulation.log"
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(simulator) + ["-f", str(file_list), "--top", top],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    log = log_path.read_text()
    if status != 0:
        fail(f"the simulation ended with {status}, see {log_path}")

    measured = {}
    problems = []
    for chain, clock, length, mismatches in re.findall(r"SCAN CHAIN (\d+) (\w+) length (-?\d+) mismatches (\d+)", log):
        measured[int(chain)] = int(length)
        if clock != CHAINS[level][int(chain)]:
            problems.append(f"chain {chain} shifted on {clock}, not {CHAINS[level][int(chain)]}")
        if int(length) <= 0:
            problems.append(f"chain {chain} on {clock} shows no pattern")
        elif int(mismatches):
            problems.append(f"chain {chain} on {clock}: {mismatches} bits differ from the pattern shifted in")
    missing = sorted(set(CHAINS[level]) - set(measured))
    if missing:
        problems.append(f"no result for chains {missing}")
    resets = re.search(r"SCAN PARTITION RESETS (\d+)", log)
    if not resets:
        problems.append("the simulation did not finish")
    elif int(resets.group(1)):
        problems.append(f"a partition's rst_n fell {resets.group(1)} times while the chains shifted (design review R6)")

    # every scan flop sits in exactly one chain
    partition_flops = scan_flops(netlists[0], "pimc_branch")
    if level == "pimc_branch":
        expected_total = {"pimc_branch": partition_flops}
        groups = {"pimc_branch": range(4)}
    else:
        expected_total = {"partitions": 4 * partition_flops, "pimc": scan_flops(netlists[1], "pimc")}
        groups = {"partitions": range(16), "pimc": range(16, 23)}
    for name, chains in groups.items():
        total = sum(measured.get(c, 0) for c in chains)
        if total != expected_total[name]:
            problems.append(f"the chains of {name} hold {total} flops, the netlist {expected_total[name]}")
    reported = reported_lengths(flow, level)
    for chain, length in reported.items():
        if measured.get(chain) != length:
            problems.append(f"chain {chain} is {measured.get(chain)} long, the stitching reported {length}")

    for chain in sorted(measured):
        print(f"chain {chain:2d}  {CHAINS[level][chain]:8s}  {measured[chain]:4d} flops")
    if problems:
        fail("; ".join(problems))
    print(f"scan shift: PASS: {level}, {len(measured)} chains, {sum(measured.values())} flops, no partition reset")


if __name__ == "__main__":
    main()
