#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
SUMMARY = re.compile(r"^LATENCY tx_to_subtractor worst (\d+) clk_core over (\d+) samples, bound (\d+)$")


def fail(message):
    print(f"latency: FAIL: {message}")
    sys.exit(1)


def file_list(pdk):
    design = json.loads((PROJECT / "design.json").read_text())

    # cell and memory models from the kit, then the listed RTL
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    files = [libs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", libs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             libs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for macro in design["macros"]:
        models = macro["model"] if isinstance(macro["model"], list) else [macro["model"]]
        for model in models:
            path = Path(model.replace("$PDK_ROOT", pdk))
            if path.suffix == ".v" and "sg13g2_sram" in str(path):
                files.append(path)
    for pattern in design["files"]:
        matches = sorted(glob.glob(str(PROJECT / pattern)))
        if not matches:
            fail(f"{pattern} matches no file")
        files += [Path(match) for match in matches]
    files.append(PROJECT / "tests" / "latency" / "latency_tb.sv")
    for path in files:
        if not path.exists():
            fail(f"{path} is missing")
    return files, design.get("defines", [])


def main():
    parser = argparse.ArgumentParser(description="transmit pin to subtractor latency at zero programmed delay")
    parser.add_argument("--out", default=str(PROJECT / "build" / "latency"))
    parser.add_argument("--bound", type=int, default=48, help="limit in clk_core cycles")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()
    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        fail("SIMULATOR is not set (the four-state simulator's command, which takes -f FILES and --top NAME)")
    files, defines = file_list(os.environ.get("PDK_ROOT", "/opt/pdk"))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    list_path = out / "files.f"
    list_path.write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(simulator) + ["-f", str(list_path), "--top", "latency_tb"]
    command += [f"-D{define}" for define in defines]
    command.append(f"+bound={arguments.bound}")

    # run
    log_path = out / "simulation.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s, see {log_path}")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    seconds = time.monotonic() - start

    # verdict
    summary = None
    errors = []
    for line in log_path.read_text(errors="replace").splitlines():
        if line.startswith("LATENCY"):
            print(line)
        if line.startswith("LATENCY ERROR"):
            errors.append(line)
        match = SUMMARY.match(line.strip())
        if match:
            summary = [int(value) for value in match.groups()]
    print(f"latency: simulation took {seconds:.1f} s")
    if summary is None:
        fail(f"no latency figure (simulator exit {status}), see {log_path}")
    worst, samples, bound = summary
    if bound != arguments.bound:
        fail(f"the testbench took the bound as {bound}, not {arguments.bound}")
    if samples == 0:
        fail("no transmit sample was measured")
    if errors:
        fail(f"{len(errors)} faults in the measurement, see {log_path}")
    if worst > arguments.bound:
        fail(f"worst latency {worst} clk_core is above the bound {arguments.bound}")
    if status != 0:
        fail(f"the simulator exited with {status}, see {log_path}")
    print(f"latency: PASS, worst {worst} clk_core over {samples} samples, bound {arguments.bound}")


if __name__ == "__main__":
    main()
