#!/usr/bin/env python3
"""Every run of the testbench under the top that checks the branch clocks at the partitions' ports, on the RTL or
with one level's synthesized netlist in place of its RTL."""

import argparse
import concurrent.futures
import glob
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]


def fail(message):
    print(f"branch clocks: FAIL: {message}")
    sys.exit(1)


def source_files(design, pdk, netlist, synth):
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    files = [libs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", libs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             libs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for macro in design["macros"]:
        models = macro["model"] if isinstance(macro["model"], list) else [macro["model"]]
        files += [Path(model.replace("$PDK_ROOT", pdk)) for model in models if "sg13g2_sram" in model]
    rtl = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(str(PROJECT / pattern)))
        if not matches:
            fail(f"{pattern} matches no file")
        rtl += [Path(match) for match in matches]

    # a netlist replaces the RTL of its level; the modules that both keep come from the netlist
    if netlist == "pimc":
        rtl = [path for path in rtl if path.parent.name == "branch" or path.name in ("pimc_pkg.sv", "sram_sp_256x48.sv",
                                                                                      "sram_sp_256x32.sv")]
        rtl.append(Path(synth) / "pimc" / "synth.v")
    elif netlist == "pimc_branch":
        rtl = [path for path in rtl if path.parent.name != "branch" and path.name not in ("sram_sp_256x48.sv",
                                                                                          "sram_sp_256x32.sv")]
        rtl.append(Path(synth) / "pimc_branch" / "synth.v")
    files += rtl
    files += [PROJECT / path for path in design["bench"]["files"]]
    files.append(PROJECT / "tb" / "pimc_clock_tb.sv")
    for path in files:
        if not path.exists():
            fail(f"{path} is missing")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(PROJECT / "build" / "branch_clocks"))
    parser.add_argument("--netlist", choices=["pimc", "pimc_branch"], help="the level whose synthesized netlist is run")
    parser.add_argument("--synth", default=str(PROJECT / "build" / "synth"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="runs by test name")
    arguments = parser.parse_args()
    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        fail("SIMULATOR is not set (the four-state simulator's command, which takes -f FILES and --top NAME)")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    design = json.loads((PROJECT / "design.json").read_text())

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in source_files(design, pdk, arguments.netlist, arguments.synth)))
    period = design["clocks"][0]["period_ns"]

    # the simulator's own options of the sign-off runs are dropped
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = [word for word in entry.split() if not word.startswith("+verilator+")]
        name = words[0].split("=", 1)[1]
        if not arguments.only or name in arguments.only:
            runs.append((name, words))

    def one(run):
        name, words = run
        command = shlex.split(simulator) + ["-f", str(file_list), "--top", "pimc_clock_tb"]
        command += [f"-D{define}" for define in design.get("defines", [])] + words + [f"+period_ns={period}"]
        log_path = out / f"{name}.log"
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT).returncode
        text = log_path.read_text()
        passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
        return name, passed, [line for line in text.splitlines() if "clock closed" in line or line.startswith("ERROR")]

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, passed, lines in pool.map(one, runs):
            print(f"{name}: {'PASS' if passed else 'FAIL'}")
            for line in lines[:8]:
                print("  " + line)
            if not passed:
                failed.append(name)
    if failed:
        fail(f"{', '.join(failed)}; see {out}")
    print("branch clocks: PASS")


if __name__ == "__main__":
    main()
