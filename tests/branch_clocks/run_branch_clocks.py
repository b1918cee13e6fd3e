#!/usr/bin/env python3
"""Every run of the testbench under the top that checks the branch clocks at the partitions' ports, on the RTL or
with synthesized netlists in place of the RTL of either level or both."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]


def fail(message):
    print(f"branch clocks: FAIL: {message}")
    sys.exit(1)


def level_netlist(level, synth, out):
    """The level's netlist with its own modules renamed after the level, so that none meets a module of the same name
    from the RTL or from the other level's netlist."""
    text = (Path(synth) / level / "synth.v").read_text()
    names = set(re.findall(r"^module (\S+?) ?\(", text, re.M)) - {level}
    if not re.search(rf"^module {level} ?\(", text, re.M):
        fail(f"{synth}/{level}/synth.v holds no module {level}")

    def rename(match):
        name = match.group(2)
        return f"{match.group(1)}{name}__{level}{match.group(3)}" if name in names else match.group(0)

    # the synthesized netlist gives each shared module its own ports (a tied input of reset_sync), so it must not
    # take the place of the RTL module
    text = re.sub(r"^(module |  )(\S+?)(\(| )", rename, text, flags=re.M)
    path = out / f"{level}.v"
    path.write_text(text)
    return path


def source_files(design, pdk, levels, synth, out):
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

    # a netlist replaces the RTL of its level, and the common modules stay for the level that remains RTL
    if "pimc" in levels:
        rtl = [path for path in rtl if path.parent.name != "top"]
    if "pimc_branch" in levels:
        rtl = [path for path in rtl if path.parent.name != "branch"]
    for level in levels:
        if not (Path(synth) / level / "synth.v").exists():
            fail(f"{synth}/{level}/synth.v is missing")
        rtl.append(level_netlist(level, synth, out))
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
    parser.add_argument("--netlist", nargs="+", choices=["pimc", "pimc_branch"], default=[],
                        help="the levels whose synthesized netlists are run")
    parser.add_argument("--synth", default=str(PROJECT / "build" / "synth"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="runs by test name")
    parser.add_argument("--design", default="design.json", help="the design's description, from the project's root")
    arguments = parser.parse_args()
    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        fail("SIMULATOR is not set (the four-state simulator's command, which takes -f FILES and --top NAME)")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    design = json.loads((PROJECT / arguments.design).read_text())

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in source_files(design, pdk, arguments.netlist, arguments.synth, out)))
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
