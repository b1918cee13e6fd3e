#!/usr/bin/env python3
"""Time both levels' finished layouts with two revisions of the standard cells' Liberty, judge every figure and
write the comparison as an RST include for the integration notes.

Each session is OpenSTA (scripts/liberty_compare.tcl) on a level's final netlist with the flow's extracted SPEF
scaled for the corner as sign-off reads it, under the project's constraints of one mode, at one corner. Setup is
taken at the slow corner and hold at the fast one. The partition is read as its netlist; the top once with the
partitions as the hand-off views that its flow and sign-off read, and once flat with the partition's netlist and
SPEF in every copy. A row fails on negative slack with either revision, and on a session that gave no figure.
With --judge-only, the logs of an earlier run are judged and no session is run."""

import argparse
import concurrent.futures
import hashlib
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CORNER_SUFFIX = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CELL_SUFFIX = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = (("setup", "slow"), ("hold", "fast"))
NUMBER = r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)"
LINE = re.compile(rf"liberty: (\S+) (\S+) (\S+) (\S+) setup_wns={NUMBER} setup_tns={NUMBER} hold_wns={NUMBER} "
                  rf"hold_tns={NUMBER} cells=(\S+) partitions=(\d+)")

# OpenSTA gives 1e30 as the slack of a design with no constrained path
NO_PATH = 1e29


def revision(path):
    """The revision that a Liberty file gives in its header."""
    head = Path(path).read_text(errors="replace")[:4000]
    found = re.search(r'revision\s*:\s*"\$Revision:\s*([^ $"]+)', head)
    if not found:
        sys.exit(f"liberty compare: FAIL, no revision in the header of {path}")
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


def read_session(log, reading, mode, corner, expected, status):
    """The figures of one session's log, or the reason that it gave none."""
    if status is not None and status != 0:
        return None, f"session exited with {status}, log {log.name}"
    try:
        text = log.read_text()
    except OSError as error:
        return None, f"no readable log {log.name} ({error.strerror})"
    except UnicodeDecodeError:
        return None, f"log {log.name} is not text"

    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        return None, f"session stopped in {log.name}: {errors[0]}"
    lines = [line for line in text.splitlines() if line.startswith("liberty:")]
    if not lines:
        return None, f"no liberty line in {log.name}, the session did not finish"
    if len(lines) > 1:
        return None, f"{len(lines)} liberty lines in {log.name}"

    found = LINE.fullmatch(lines[0].rstrip())
    if not found:
        return None, f"cannot parse the liberty line of {log.name}: {lines[0].strip()}"
    label = found.group(1, 2, 3, 4)
    if label != (reading, mode, corner, expected):
        return None, f"{log.name} holds the line of {' '.join(label)}"
    if found.group(9) != expected:
        return None, f"{log.name} read cells of revision {found.group(9)}, not {expected}"
    partitions = int(found.group(10))
    if reading.endswith("_flat") != (partitions > 0):
        return None, f"{log.name} read {partitions} partition netlists"

    values = dict(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"), map(float, found.group(5, 6, 7, 8))))
    for name, value in values.items():
        if not math.isfinite(value) or abs(value) >= NO_PATH:
            return None, f"{log.name} gives {name}={value}, no path was timed"
    return values, None


def judge(folder, readings, modes, revisions, statuses):
    """Every row of the table with both revisions' figures and its failures."""
    rows, figures = [], {}
    for reading in readings:
        for mode in modes:
            for check, corner in CHECKS:
                slacks, failures = {}, []
                for rev in revisions:
                    stem = f"{reading}_{mode}_{corner}_{rev}"
                    values, problem = read_session(folder / f"{stem}.log", reading, mode, corner, rev,
                                                   statuses.get(stem) if statuses is not None else None)
                    if problem:
                        failures.append(problem)
                        continue
                    figures[reading, mode, corner, rev] = values
                    slacks[rev] = values[f"{check}_wns"]
                    if slacks[rev] < 0:
                        failures.append(f"negative {check} slack {slacks[rev]:+.4f} with revision {rev}")
                rows.append({"reading": reading, "mode": mode, "check": check, "corner": corner, "slacks": slacks,
                             "failures": failures})
    return rows, figures


def verdict_lines(rows, revisions):
    lines = []
    for row in rows:
        figures = "  ".join(f"{rev} " + (f"{row['slacks'][rev]:+8.4f}" if rev in row["slacks"] else f"{'-':>8}")
                            for rev in revisions)
        text = f"{'FAIL' if row['failures'] else 'PASS'} {row['reading']:<16} {row['mode']:<6} {row['check']:<5} " \
               f"{row['corner']:<5} {figures}"
        if row["failures"]:
            text += ": " + "; ".join(row["failures"])
        lines.append(text)
    failed = sum(1 for row in rows if row["failures"])
    lines.append(f"liberty compare: FAIL ({failed} rows)" if failed else "liberty compare: PASS")
    return lines, failed


def write_include(path, rows, figures, titles, revisions):
    def slack(values, check):
        text = f"{values[f'{check}_wns']:+.3f}"
        if values[f"{check}_tns"] < 0:
            text += f" (TNS {values[f'{check}_tns']:.3f})"
        return text

    header = ("level and reading", "mode", "check, corner", f"revision {revisions[0]} (ns)",
              f"revision {revisions[1]} (ns)", "change (ns)", "verdict")
    table = []
    for row in rows:
        old, new = (figures[row["reading"], row["mode"], row["corner"], rev] for rev in revisions)
        check = row["check"]
        change = new[f"{check}_wns"] - old[f"{check}_wns"]
        table.append((titles[row["reading"]], f"``{row['mode']}``", f"{check}, {row['corner']}", slack(old, check),
                      slack(new, check), f"{change:+.3f}", "fail" if row["failures"] else "pass"))
    lines = [f".. generated by scripts/liberty_compare.py (make liberty-compare) from OpenSTA sessions of "
             f"scripts/liberty_compare.tcl; do not edit", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in (header, *table):
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    Path(path).write_text("\n".join(lines) + "\n")


def run_sessions(args, out, revisions):
    """Run every session into out and return each one's exit status, or exit when the inputs are not there."""
    script = Path(__file__).resolve().with_suffix(".tcl")
    partition_results, top_results = Path(args.results[0]), Path(args.results[1])
    layouts = [partition_results / "6_final.v", partition_results / "6_final.spef", top_results / "6_final.v",
               top_results / "6_final.spef"]
    layouts += [Path(args.partition_views) / f"{args.partition}_{corner}.lib" for corner in CORNER_SUFFIX]
    for path in layouts:
        if not path.is_file():
            sys.exit(f"liberty compare: FAIL, no {path}; the finished layouts and the partition's views are needed")
    before = digest(layouts)

    # each folder must hold its expected revision at both corners
    for folder, expected in zip(args.cells, revisions):
        found = {revision(Path(folder) / f"sg13g2_stdcell_{CELL_SUFFIX[corner]}.lib") for corner in CELL_SUFFIX}
        if found != {expected}:
            sys.exit(f"liberty compare: FAIL, {folder} holds revisions {sorted(found)}, not {expected}")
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
                for folder, rev in zip(args.cells, revisions):
                    libs = libraries(folder, corner)
                    if views:
                        libs.append(str(Path(args.partition_views) / f"{args.partition}_{corner}.lib"))
                    stem = f"{reading}_{mode}_{corner}_{rev}"
                    env = dict(os.environ, LC_LABEL=f"{reading} {mode} {corner} {rev}", LC_TOP=level,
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
        try:
            with open(log, "w") as output:
                status = subprocess.run([args.sta, "-no_init", "-threads", "1", "-exit", str(script)], env=env,
                                        stdout=output, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            status = f"no session ({error.strerror})"
        print(f"liberty compare: session {stem} exited with {status}", flush=True)
        return stem, status

    # the longest sessions first
    sessions.sort(key=lambda session: "_flat_" not in session[0])
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        statuses = dict(pool.map(run, sessions))

    changed = [path for path, value in digest(layouts).items() if before[path] != value]
    if changed:
        sys.exit(f"liberty compare: FAIL, {', '.join(changed)} changed while the sessions ran; run again")
    return statuses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revisions", nargs=2, required=True, metavar=("REFERENCE", "OTHER"),
                        help="the revisions that the two folders of --cells must hold")
    parser.add_argument("--judge-only", metavar="DIR", help="judge the session logs in DIR and run no session")
    parser.add_argument("--cells", nargs=2, metavar=("REFERENCE", "OTHER"),
                        help="folders of the cells' Liberty: the one that the flow and sign-off read, and the other")
    parser.add_argument("--memories", nargs="+", help="Liberty files of the memories, by name stem")
    parser.add_argument("--sram-lib", help="folder of the memories' Liberty")
    parser.add_argument("--partition", default="pimc_branch")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--results", nargs=2, metavar=("PARTITION", "TOP"),
                        help="results folders of the two levels, with 6_final.v and 6_final.spef")
    parser.add_argument("--partition-views", help="folder of the partition's Liberty views")
    parser.add_argument("--constraints", help="folder of the project's constraints")
    parser.add_argument("--corner-spef", help="the project's SPEF scaler")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", help="folder of the sessions' logs and reports")
    parser.add_argument("--include", help="the RST include to write")
    args = parser.parse_args()

    revisions = args.revisions
    if revisions[0] == revisions[1]:
        parser.error("the two revisions must differ")
    if args.judge_only:
        folder, statuses = Path(args.judge_only), None
        if not folder.is_dir():
            sys.exit(f"liberty compare: FAIL, no folder {folder}")
    else:
        needed = ("cells", "memories", "sram_lib", "results", "partition_views", "constraints", "corner_spef", "out",
                  "include")
        missing = [f"--{name.replace('_', '-')}" for name in needed if getattr(args, name) is None]
        if missing:
            parser.error(f"{', '.join(missing)} needed unless --judge-only is given")
        folder = Path(args.out)
        folder.mkdir(parents=True, exist_ok=True)
        statuses = run_sessions(args, folder, revisions)

    readings = (args.partition, f"{args.top}_views", f"{args.top}_flat")
    rows, figures = judge(folder, readings, args.modes, revisions, statuses)
    lines, failed = verdict_lines(rows, revisions)

    if args.include:
        expected = len(readings) * len(args.modes) * len(CORNER_SUFFIX) * len(revisions)
        if len(figures) == expected:
            titles = {
                readings[0]: f"``{args.partition}``",
                readings[1]: f"``{args.top}``, partitions as their views",
                readings[2]: f"``{args.top}`` flat, both netlists",
            }
            write_include(args.include, rows, figures, titles, revisions)
            lines.insert(-1, f"liberty compare: wrote {args.include}")
        else:
            lines.insert(-1, f"liberty compare: {args.include} not written, {expected - len(figures)} of "
                             f"{expected} sessions gave no figures")
    if not args.judge_only:
        (folder / "liberty_compare.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
