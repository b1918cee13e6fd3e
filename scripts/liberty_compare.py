#!/usr/bin/env python3
"""Time both levels' finished layouts with two revisions of the standard cells' Liberty and write the comparison as
an RST include for the integration notes.

Each session is OpenSTA (scripts/liberty_compare.tcl) on a level's final netlist with the flow's extracted SPEF
scaled for the corner as sign-off reads it, under the project's constraints of one mode, at one corner. Setup is
taken at the slow corner and hold at the fast one. The partition is read as its netlist; the top once with the
partitions as the hand-off views that its flow and sign-off read, and once flat with the partition's netlist and
SPEF in every copy. The figures are information for the chip team: no limit is judged."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

CORNER_SUFFIX = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CELL_SUFFIX = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = (("setup", "slow"), ("hold", "fast"))
LINE = re.compile(r"^liberty: (\S+) (\S+) (\S+) (\S+) setup_wns=(\S+) setup_tns=(\S+) hold_wns=(\S+) hold_tns=(\S+) "
                  r"cells=(\S+) partitions=(\d+)$", re.M)


def revision(path):
    """The revision that a Liberty file gives in its header."""
    head = Path(path).read_text(errors="replace")[:4000]
    found = re.search(r'revision\s*:\s*"\$Revision:\s*([^ $"]+)', head)
    if not found:
        sys.exit(f"liberty compare: no revision in the header of {path}")
    return found.group(1)


def digest(paths):
    """The content of the layouts' files, to tell whether they changed while the sessions ran."""
    sums = {}
    for path in paths:
        value = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 22), b""):
                value.update(block)
        sums[str(path)] = value.hexdigest()
    return sums


def scale_spef(spef, corner, folder, corner_spef):
    """The flow's SPEF with its capacitance scaled for the corner, by the project's own scaler."""
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / f"{Path(spef).stem}_{corner}.spef"
    if target.exists() and target.stat().st_mtime >= Path(spef).stat().st_mtime:
        return target
    script = f"source {corner_spef}\nputs [corner_spef {spef} {corner} {folder}]\n"
    subprocess.run(["tclsh"], input=script, text=True, check=True, stdout=subprocess.DEVNULL)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs=2, required=True, metavar=("REFERENCE", "OTHER"),
                        help="folders of the cells' Liberty: the one that the flow and sign-off read, and the other")
    parser.add_argument("--memories", nargs="+", required=True, help="Liberty files of the memories, by name stem")
    parser.add_argument("--sram-lib", required=True, help="folder of the memories' Liberty")
    parser.add_argument("--partition", default="pimc_branch")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--results", nargs=2, required=True, metavar=("PARTITION", "TOP"),
                        help="results folders of the two levels, with 6_final.v and 6_final.spef")
    parser.add_argument("--partition-views", required=True, help="folder of the partition's Liberty views")
    parser.add_argument("--constraints", required=True, help="folder of the project's constraints")
    parser.add_argument("--corner-spef", required=True, help="the project's SPEF scaler")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True, help="folder of the sessions' logs and reports")
    parser.add_argument("--include", required=True, help="the RST include to write")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().with_suffix(".tcl")
    partition_results, top_results = Path(args.results[0]), Path(args.results[1])
    for path in (partition_results / "6_final.v", partition_results / "6_final.spef", top_results / "6_final.v",
                 top_results / "6_final.spef", Path(args.partition_views) / f"{args.partition}_slow.lib",
                 Path(args.partition_views) / f"{args.partition}_fast.lib"):
        if not path.is_file():
            sys.exit(f"liberty compare: no {path}; the finished layouts and the partition's views are needed")

    layouts = [partition_results / "6_final.v", partition_results / "6_final.spef", top_results / "6_final.v",
               top_results / "6_final.spef"]
    layouts += [Path(args.partition_views) / f"{args.partition}_{corner}.lib" for corner in CORNER_SUFFIX]
    before = digest(layouts)

    # the revisions, from the files' headers, one for each folder at both corners
    revisions = []
    for folder in args.cells:
        found = {revision(Path(folder) / f"sg13g2_stdcell_{CELL_SUFFIX[corner]}.lib") for corner in CELL_SUFFIX}
        if len(found) != 1:
            sys.exit(f"liberty compare: {folder} holds revisions {sorted(found)} at the two corners")
        revisions.append(found.pop())
    if revisions[0] == revisions[1]:
        sys.exit(f"liberty compare: both folders hold revision {revisions[0]}")
    print(f"liberty compare: revision {revisions[0]} in {args.cells[0]}, revision {revisions[1]} in {args.cells[1]}")

    spef = {}
    for level, results in ((args.partition, partition_results), (args.top, top_results)):
        for corner in CORNER_SUFFIX:
            spef[level, corner] = scale_spef(results / "6_final.spef", corner, out / "spef" / level, args.corner_spef)

    def libraries(folder, corner):
        return [str(Path(folder) / f"sg13g2_stdcell_{CELL_SUFFIX[corner]}.lib")] + \
            [str(Path(args.sram_lib) / f"{memory}_{CORNER_SUFFIX[corner]}.lib") for memory in args.memories]

    # readings: (name, level, its netlists, its partition, the partition's views or none)
    readings = (
        (args.partition, args.partition, [partition_results / "6_final.v"], None, False),
        (f"{args.top}_views", args.top, [top_results / "6_final.v"], None, True),
        (f"{args.top}_flat", args.top, [partition_results / "6_final.v", top_results / "6_final.v"], args.partition,
         False),
    )
    sessions = []
    for reading, level, netlists, partition, views in readings:
        for mode in args.modes:
            for corner in CORNER_SUFFIX:
                for index, folder in enumerate(args.cells):
                    libs = libraries(folder, corner)
                    if views:
                        libs.append(str(Path(args.partition_views) / f"{args.partition}_{corner}.lib"))
                    stem = f"{reading}_{mode}_{corner}_{revisions[index]}"
                    env = dict(os.environ, LC_LABEL=f"{reading} {mode} {corner} {revisions[index]}", LC_TOP=level,
                               LC_LIBS=" ".join(libs), LC_NETLISTS=" ".join(str(path) for path in netlists),
                               LC_SPEF=str(spef[level, corner]),
                               LC_CONSTRAINTS=str(Path(args.constraints) / f"{level}.{mode}.sdc"),
                               LC_REPORT=str(out / f"{stem}.rpt"))
                    if partition:
                        env.update(LC_PARTITION=partition, LC_PARTITION_SPEF=str(spef[partition, corner]))
                    sessions.append((stem, env))

    def run(session):
        stem, env = session
        log = out / f"{stem}.log"
        with open(log, "w") as output:
            status = subprocess.run([args.sta, "-no_init", "-threads", "1", "-exit", str(script)], env=env,
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        found = LINE.search(text)
        if status or not found:
            tail = "\n".join(text.splitlines()[-10:])
            raise RuntimeError(f"session {stem} failed (exit {status}), log {log}:\n{tail}")
        print(f"liberty compare: {found.group(0)[len('liberty: '):]}", flush=True)
        return found

    # the longest sessions first
    sessions.sort(key=lambda session: "_flat_" not in session[0])
    figures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for found in pool.map(run, sessions):
            reading, mode, corner, rev = found.group(1, 2, 3, 4)
            if found.group(9) != rev:
                sys.exit(f"liberty compare: {reading} {mode} {corner} read cells of revision {found.group(9)}, "
                         f"not {rev}")
            figures[reading, mode, corner, rev] = {
                "setup_wns": float(found.group(5)), "setup_tns": float(found.group(6)),
                "hold_wns": float(found.group(7)), "hold_tns": float(found.group(8))}

    changed = [path for path, value in digest(layouts).items() if before[path] != value]
    if changed:
        sys.exit(f"liberty compare: {', '.join(changed)} changed while the sessions ran; run again")

    titles = {
        args.partition: f"``{args.partition}``",
        f"{args.top}_views": f"``{args.top}``, partitions as their views",
        f"{args.top}_flat": f"``{args.top}`` flat, both netlists",
    }

    def slack(values, check):
        text = f"{values[f'{check}_wns']:+.3f}"
        if values[f"{check}_tns"] < 0:
            text += f" (TNS {values[f'{check}_tns']:.3f})"
        return text

    rows, summary = [], []
    for reading, *_ in readings:
        for mode in args.modes:
            for check, corner in CHECKS:
                old, new = (figures[reading, mode, corner, rev] for rev in revisions)
                change = new[f"{check}_wns"] - old[f"{check}_wns"]
                rows.append((titles[reading], f"``{mode}``", f"{check}, {corner}", slack(old, check),
                             slack(new, check), f"{change:+.3f}"))
                summary.append(f"{reading:<16} {mode:<6} {check} {corner:<5} {old[f'{check}_wns']:+8.4f} "
                               f"{new[f'{check}_wns']:+8.4f} {change:+8.4f}")

    header = ("level and reading", "mode", "check, corner", f"revision {revisions[0]} (ns)",
              f"revision {revisions[1]} (ns)", "change (ns)")
    lines = [f".. generated by scripts/liberty_compare.py (make liberty-compare) from OpenSTA sessions of "
             f"scripts/liberty_compare.tcl; do not edit", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in (header, *rows):
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    Path(args.include).write_text("\n".join(lines) + "\n")
    text = [f"{'reading':<16} {'mode':<6} check corner {revisions[0]:>8} {revisions[1]:>8} {'change':>8}", *summary]
    (out / "liberty_compare.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"liberty compare: wrote {args.include}; logs and reports in {out}")


if __name__ == "__main__":
    main()
