#!/usr/bin/env python3
"""Every kind of reset from random register and memory contents, once for each seed of the seed list, under the top
that draws each partition's state again as its soft reset asserts, on the RTL or with synthesized netlists."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(PROJECT / "tests" / "branch_clocks"))

import run_branch_clocks  # noqa: E402

# the run of each kind, and the soft resets that each must draw, by branch
CASES = {
    "power_on": "chip reset, every clock running",
    "reset": "chip reset, then chip resets in mid-traffic",
    "power_on_tx": "clk_tx held through the reset",
    "power_on_rx": "clk_rx held through the reset",
    "power_on_reg": "clk_reg held through the reset",
    "power_on_core": "clk_core held through the reset",
    "softreset": "soft reset of each branch",
}
LEAST_DRAWS = {"softreset": [1, 1, 1, 1]}
MINIMUM_SEEDS = 4
# the partition's draws take 16 * seed + 4 * count + branch, which must stay a positive 32-bit integer
LARGEST_SEED = 2**26


def fail(message):
    print(f"reset random: FAIL: {message}")
    sys.exit(1)


def read_seeds(path):
    if not path.exists():
        fail(f"{path} is missing")
    seeds = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.fullmatch(r"[0-9]+", line.strip()):
            fail(f"{path} line {number} holds no seed: '{line}'")
        seed = int(line)
        if seed >= LARGEST_SEED:
            fail(f"{path} line {number}: seed {seed} is not below {LARGEST_SEED}")
        if seed in seeds:
            fail(f"{path} line {number}: seed {seed} is given twice")
        seeds.append(seed)
    if len(seeds) < MINIMUM_SEEDS:
        fail(f"{path} gives {len(seeds)} seeds, fewer than {MINIMUM_SEEDS}")
    return seeds


def judge(name, seed, status, text):
    problems = []
    if status != 0:
        problems.append(f"the simulator exited {status}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append("no BENCH PASS")
    printed = re.findall(r"^random start from seed (-?\d+)$", text, re.M)
    if printed != [str(seed)]:
        problems.append(f"the run printed seeds {printed or 'none'}, not {seed}")
    drawn = re.search(rf"^{name}: partition states drawn at soft resets of branches 0 to 3: (\d+) (\d+) (\d+) (\d+)$",
                      text, re.M)
    if not drawn:
        problems.append("no count of the partition states drawn")
    else:
        counts = [int(value) for value in drawn.groups()]
        least = LEAST_DRAWS.get(name, [0, 0, 0, 0])
        if any(count < bound for count, bound in zip(counts, least)):
            problems.append(f"partition states drawn {counts}, fewer than {least}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", default=str(PROJECT / "tests" / "cases" / "reset_random" / "seeds.txt"))
    parser.add_argument("--out", default=str(PROJECT / "build" / "reset_random"))
    parser.add_argument("--netlist", nargs="+", choices=["pimc", "pimc_branch"], default=[],
                        help="the levels whose synthesized netlists are run")
    parser.add_argument("--synth", default=str(PROJECT / "build" / "synth"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*", choices=sorted(CASES), help="runs by test name")
    parser.add_argument("--design", default="design.json", help="the design's description, from the project's root")
    arguments = parser.parse_args()
    seeds = read_seeds(Path(arguments.seeds))
    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        fail("SIMULATOR is not set (the four-state simulator's command, which takes -f FILES and --top NAME)")
    random_start = os.environ.get("RANDOM_START", "")
    if "SEED" not in random_start:
        fail("RANDOM_START is not set or has no SEED (the simulator's options for a random start from a seed)")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    design = json.loads((PROJECT / arguments.design).read_text())

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    files = run_branch_clocks.source_files(design, pdk, arguments.netlist, arguments.synth, out)
    files.append(PROJECT / "tb" / "pimc_random_tb.sv")
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    period = design["clocks"][0]["period_ns"]
    for name in CASES:
        if not (PROJECT / "tests" / "cases" / name / "script.hex").exists():
            fail(f"tests/cases/{name} holds no script")

    # the top sets synchronizer stages by name only in a level that is RTL
    gate_level = [f"-D{'TOP' if level == 'pimc' else 'PARTITION'}_NETLIST" for level in arguments.netlist]
    runs = [(name, seed) for seed in seeds for name in CASES if not arguments.only or name in arguments.only]

    def one(run):
        name, seed = run
        command = shlex.split(simulator) + shlex.split(random_start.replace("SEED", str(seed)))
        command += ["-f", str(file_list), "--top", "pimc_random_tb"]
        command += [f"-D{define}" for define in design.get("defines", [])] + gate_level
        command += [f"+test={name}", f"+period_ns={period}", f"+seed={seed}"]
        log_path = out / f"{name}_{seed}.log"
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT).returncode
        text = log_path.read_text()
        problems = judge(name, seed, status, text)
        lines = [line for line in text.splitlines() if line.startswith("ERROR") or ": error" in line]
        return name, seed, problems, lines

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, seed, problems, lines in pool.map(one, runs):
            print(f"{name} seed {seed} ({CASES[name]}): {'FAIL' if problems else 'PASS'}")
            for line in problems + lines[:6]:
                print("  " + line)
            if problems:
                failed.append(f"{name} seed {seed}")
    if failed:
        fail(f"{', '.join(failed)}; see {out}")
    print(f"reset random: PASS, {len(runs)} runs from {len(seeds)} seeds")


if __name__ == "__main__":
    main()
