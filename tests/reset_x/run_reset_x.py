#!/usr/bin/env python3
"""Four-state simulation of the RTL from unknown registers: after a reset of the minimum length no control
output of the top, and no strobe between the top and the partitions, may be unknown."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]


def fail(message):
    print(f"reset x: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(PROJECT / "build" / "reset_x"))
    parser.add_argument("--case", help="a folder whose file plusargs changes the stimulus")
    arguments = parser.parse_args()
    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        fail("SIMULATOR is not set (the four-state simulator's command, which takes -f FILES and --top NAME)")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")

    # the kit's models of the clock-gate cell and the memories, then the RTL as the design lists it
    design = json.loads((PROJECT / "design.json").read_text())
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
    files.append(PROJECT / "tests" / "reset_x" / "reset_x_tb.sv")
    for path in files:
        if not path.exists():
            fail(f"{path} is missing")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", "reset_x_tb"]
    command += [f"-D{define}" for define in design.get("defines", [])]
    if arguments.case:
        command += (Path(arguments.case) / "plusargs").read_text().split()
    log_path = out / "simulation.log"
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT).returncode
    log = log_path.read_text()
    for line in log.splitlines():
        if line.startswith("RESET_X"):
            print(line)
    if status != 0 or "RESET_X PASS" not in log:
        fail(f"unknown control outputs after reset, or no verdict (exit {status}), see {log_path}")
    print("reset x: PASS")


if __name__ == "__main__":
    main()
