#!/usr/bin/env python3
"""Register banks and clock gates of both levels and their activity on the testbench's workload run.

The bench's workload run (the plusargs entry named *workload*, as sign-off's power run takes it) is simulated on
the RTL with the project's simulator, which dumps every variable with unpacked arrays into a VCD; the simulator's
command and its dump options come from the tool include (tools/activity.mk), so nothing here names a tool. The
RTL, the bench and its data are those of design.json (the top) and designs/pimc_branch.json (the partition, whose
bench names its instance), the models of the kit's cells and memories with them.

A register bank is a group of the synthesis register record (build/synth/LEVEL/registers.tsv): the source name
with its indices taken out, the last one (the bit) dropped, e.g. u_fir/g_tap[].k1. Its clock is that of its
flip-flops in the synthesized netlist, traced back through buffers and clock gates, and its cycles are the rising
edges of that clock in the simulation: the partition's clk_br (the stop-gated clock) at the partition, each
domain's clock at the top, or a gate's gated_clk for banks behind a functional gate. A bank changes in a cycle when
any of its kept bits ends the time step of that edge with another value. A word is one RTL variable of the bank
(one element of an array or a generate loop); 'per word' is the mean of their change fractions.

Every instance of the clock-gate wrapper module in the synthesized hierarchy is listed with its clock, the fraction
of its clock's rising edges at which enable is high (sampled before the edge), and the flip-flops behind it, also
those inside partitions that it clocks.

The window runs from the release of each level's reset pin to the end of the run, unless --from-ns or --to-ns
narrow it (as sign-off's [power] from_ns and to_ns would).
"""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_clocks  # noqa: E402

PROJECT = Path(__file__).resolve().parents[1]
GENERATOR = "scripts/bank_activity.py"
INDEX_RE = re.compile(r"\[\d+\]")


def fail(message):
    print(f"bank activity: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------------------------------------------
# simulation


def resolve(path, pdk):
    return Path(path.replace("$PDK_ROOT", pdk))


def simulation_inputs(design, partition, pdk):
    """Files, defines and plusargs of the workload run: kit models, macro models, RTL, bench."""
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    files = [libs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", libs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             libs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    patterns = []
    for config in (design, partition):
        for macro in config.get("macros", []):
            models = macro["model"] if isinstance(macro["model"], list) else [macro["model"]]
            patterns += [model for model in models if model.endswith(".v")]
    patterns += design["files"] + design["bench"]["files"] + partition["bench"]["files"]
    seen = {path.resolve() for path in files}
    for pattern in patterns:
        matches = sorted(glob.glob(str(PROJECT / resolve(pattern, pdk)))) if not pattern.startswith("$") else \
            sorted(glob.glob(str(resolve(pattern, pdk))))
        if not matches:
            fail(f"{pattern} matches no file")
        for match in matches:
            path = Path(match).resolve()
            if path not in seen:
                seen.add(path)
                files.append(path)
    # the bench last, after the RTL it instantiates
    bench = [PROJECT / path for path in design["bench"]["files"]]
    files = [path for path in files if path not in [b.resolve() for b in bench]] + [b.resolve() for b in bench]
    runs = design["bench"]["plusargs"]
    workload = next((run for run in runs if "workload" in run), runs[0])
    plusargs = workload.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    return files, design.get("defines", []), plusargs, workload


def simulate(arguments, design, partition, out):
    files, defines, plusargs, workload = simulation_inputs(design, partition, arguments.pdk_root)
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    vcd = out / "workload.vcd"
    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", design["bench"]["top"]]
    command += [f"-D{define}" for define in defines]
    command += [word.replace("{vcd}", str(vcd)) for word in shlex.split(arguments.dump)]
    command += plusargs
    (out / "simulation.cmd").write_text(shlex.join(command) + "\n")
    log_path = out / "simulation.log"
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT).returncode
    text = log_path.read_text()
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload run failed (exit {status}), see {log_path}")
    print(f"bank activity: workload run ({workload}) simulated in {time.time() - start:.0f} s, {vcd}")
    return vcd, workload


# ---------------------------------------------------------------------------------------------------------------
# VCD


def read_header(handle):
    """Variables of a VCD: full dotted path -> (code, width, msb, lsb, ranged)."""
    variables = {}
    scopes = []
    tokens = []
    for line in handle:
        tokens.extend(line.split())
        while "$end" in tokens:
            index = tokens.index("$end")
            command, tokens = tokens[:index], tokens[index + 1:]
            if not command:
                continue
            if command[0] == "$scope":
                scopes.append(command[2])
            elif command[0] == "$upscope":
                scopes.pop()
            elif command[0] == "$var":
                width, code, reference = int(command[2]), command[3], command[4]
                msb, lsb, ranged = width - 1, 0, False
                if len(command) > 5:
                    match = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", command[5])
                    if match:
                        msb = int(match.group(1))
                        lsb = int(match.group(2)) if match.group(2) is not None else msb
                        ranged = True
                variables[".".join(scopes + [reference])] = (code, width, msb, lsb, ranged)
            elif command[0] == "$enddefinitions":
                return variables
    fail("the VCD has no $enddefinitions")


def rtl_path(name):
    """Scopes and last name of a register record's source name: u_a/g_b[0].c[3] -> [u_a, g_b[0]], c[3]."""
    parts = []
    for level in name.split("/"):
        parts += level.split(".")
    return parts[:-1], parts[-1]


def find_bit(variables, prefix, name):
    """(var path, code, position in the value string) of one register bit, or None."""
    scopes, last = rtl_path(name)
    base = ".".join([prefix] + scopes)
    match = re.match(r"^(.*)\[(-?\d+)\]$", last)
    if match:
        path = f"{base}.{match.group(1)}"
        entry = variables.get(path)
        if entry and entry[4]:
            code, width, msb, lsb, _ = entry
            index = int(match.group(2))
            position = msb - index if msb >= lsb else index - msb
            if 0 <= position < width:
                return path, code, position
    path = f"{base}.{last}"
    entry = variables.get(path)
    if entry and entry[1] == 1:
        return path, entry[0], 0
    return None


def find_signal(variables, path):
    """(code, position) of a one-bit signal given as a.b.c or a.b.c[3], or None."""
    entry = variables.get(path)
    if entry and entry[1] == 1:
        return entry[0], 0
    match = re.match(r"^(.*)\[(-?\d+)\]$", path)
    if match:
        entry = variables.get(match.group(1))
        if entry and entry[4]:
            code, width, msb, lsb, _ = entry
            index = int(match.group(2))
            position = msb - index if msb >= lsb else index - msb
            if 0 <= position < width:
                return code, position
    return None


class Level:
    """What one level watches in the VCD and what it counted."""

    def __init__(self, name, prefix, reset, reset_active):
        self.name = name
        self.prefix = prefix
        self.reset = reset                  # (code, position) of the level's reset pin
        self.reset_inactive = "1" if reset_active == "low" else "0"
        self.start = None                   # window start, ps
        self.banks = {}                     # key -> bank dict
        self.words = {}                     # var path -> word dict
        self.clocks = {}                    # clock key -> {signal, edges}
        self.gates = []                     # gate dicts
        self.unresolved = []


class Watch:
    """Streams a VCD once for all levels."""

    def __init__(self, variables, width_of):
        self.variables = variables
        self.width_of = width_of
        self.register_codes = defaultdict(list)   # code -> [(level, word, positions or None)]
        self.clock_codes = defaultdict(list)      # code -> [(level, clock key, position)]
        self.gate_codes = defaultdict(list)       # clock code -> [(level, gate, clock position)]
        self.reset_codes = defaultdict(list)      # code -> [(level, position)]
        self.needed = set()

    def add_register(self, level, word, code, positions):
        self.register_codes[code].append((level, word, positions))
        self.needed.add(code)

    def add_clock(self, level, key, code, position):
        self.clock_codes[code].append((level, key, position))
        self.needed.add(code)

    def add_gate(self, level, gate):
        self.gate_codes[gate["clk"][0]].append((level, gate))
        for signal in ("clk", "enable", "gated_clk"):
            self.needed.add(gate[signal][0])

    def add_reset(self, level, code, position):
        self.reset_codes[code].append((level, position))
        self.needed.add(code)

    def run(self, handle, from_ns, to_ns):
        """Reads the value changes after the header."""
        width_of = self.width_of
        needed = self.needed
        current = {code: "x" * width_of[code] for code in needed}
        pending = {}
        time_ps = 0
        last_time = 0
        register_codes = self.register_codes
        from_ps = None if from_ns is None else from_ns * 1000.0
        to_ps = None if to_ns is None else to_ns * 1000.0

        def in_window(level, moment):
            if from_ps is not None:
                return moment > from_ps and (to_ps is None or moment <= to_ps)
            return level.start is not None and moment > level.start and (to_ps is None or moment <= to_ps)

        def flush(moment):
            if not pending:
                return
            changed = [(code, current[code], value) for code, value in pending.items() if current[code] != value]
            new_of = {code: new for code, _, new in changed}
            pending.clear()
            # resets first: the window opens at the release and counts nothing of its own time step
            for code, old, new in changed:
                for level, position in self.reset_codes.get(code, ()):
                    if level.start is None and old[position] != level.reset_inactive and new[position] == level.reset_inactive \
                            and old[position] in "01":
                        level.start = moment
            # clock edges, with gate enables sampled before the edge
            for code, old, new in changed:
                for level, key, position in self.clock_codes.get(code, ()):
                    if old[position] == "0" and new[position] == "1" and in_window(level, moment):
                        level.clocks[key]["edges"] += 1
                for level, gate in self.gate_codes.get(code, ()):
                    position = gate["clk"][1]
                    if old[position] == "0" and new[position] == "1" and in_window(level, moment):
                        gate["edges"] += 1
                        enable_code, enable_position = gate["enable"]
                        if current[enable_code][enable_position] == "1":
                            gate["enabled"] += 1
                        out_code, out_position = gate["gated_clk"]
                        out_new = new_of.get(out_code, current[out_code])
                        if current[out_code][out_position] == "0" and out_new[out_position] == "1":
                            gate["passed"] += 1
            # register changes
            for code, old, new in changed:
                for level, word, positions in register_codes.get(code, ()):
                    if not in_window(level, moment):
                        continue
                    if positions is None:
                        differs = True
                    else:
                        differs = any(old[p] != new[p] for p in positions)
                    if differs and word["last"] != moment:
                        word["last"] = moment
                        word["changes"] += 1
                        bank = word["bank"]
                        if bank["last"] != moment:
                            bank["last"] = moment
                            bank["changes"] += 1
            for code, old, new in changed:
                current[code] = new

        for line in handle:
            if not line:
                continue
            first = line[0]
            if first == "#":
                flush(time_ps)
                time_ps = int(line[1:])
                last_time = time_ps
                continue
            if first in "01xzXZ":
                code = line[1:].strip()
                if code in needed:
                    pending[code] = first.lower() * width_of[code]
            elif first in "bB":
                value, _, code = line[1:].partition(" ")
                code = code.strip()
                if code in needed:
                    value = value.lower()
                    width = width_of[code]
                    if len(value) < width:
                        pad = value[0] if value[0] in "xz" else "0"
                        value = pad * (width - len(value)) + value
                    elif len(value) > width:
                        value = value[-width:]
                    pending[code] = value
        flush(time_ps)
        return last_time


# ---------------------------------------------------------------------------------------------------------------
# banks and gates of a level


def bank_name(source):
    """u_fir/g_tap[0].k1[5] -> u_fir/g_tap[].k1; count[2][7] -> count[]."""
    name = re.sub(r"\[\d+\]$", "", source)
    return INDEX_RE.sub("[]", name)


def read_registers(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            continue
        rows.append({"source": fields[0], "fate": fields[1], "instance": fields[2]})
    return rows


def clock_of(loads, instance, prefix):
    """(clock key for the table, VCD path of the clock signal) of a register's flip-flop."""
    sink = loads.by_path.get(instance)
    if sink is None:
        return None, None
    root, gates, note = sink[2], sink[3], sink[4]
    if root is None:
        return f"({note})", None
    if not gates:
        return root, f"{prefix}.{root}"
    gate = gates[-1]
    wrapper = wrapper_of(loads, gate)
    if wrapper:
        return f"{root} via {wrapper}", vcd_scope(prefix, wrapper) + ".gated_clk"
    cell = loads.design.cells[gate.cell]
    return f"{root} via {gate.path}", vcd_scope(prefix, gate.path) + f".{cell.gate_out}"


def wrapper_of(loads, gate_leaf):
    for path, _, _, inner in loads.wrappers:
        if gate_leaf in inner:
            return path
    return None


def vcd_scope(prefix, path):
    scopes, last = rtl_path(path)
    return ".".join([prefix] + scopes + [last])


def prepare_level(level, loads, registers, variables, watch):
    width_of = watch.width_of
    words_positions = defaultdict(set)
    word_of_path = {}
    removed = defaultdict(int)
    for row in registers:
        name = bank_name(row["source"])
        if row["fate"] != "kept":
            removed[name] += 1
            continue
        clock_key, clock_signal = clock_of(loads, row["instance"], level.prefix)
        if clock_key is None:
            level.unresolved.append(f"{row['source']} (flip-flop {row['instance']} not in the netlist)")
            continue
        key = (name, clock_key)
        bank = level.banks.get(key)
        if bank is None:
            bank = level.banks[key] = {"name": name, "clock": clock_key, "width": 0, "changes": 0, "last": None,
                                       "words": [], "removed": 0}
            if clock_key not in level.clocks:
                signal = find_signal(variables, clock_signal) if clock_signal else None
                level.clocks[clock_key] = {"signal": signal, "edges": 0, "path": clock_signal}
                if signal:
                    watch.add_clock(level, clock_key, *signal)
        bank["width"] += 1
        found = find_bit(variables, level.prefix, row["source"])
        if found is None:
            level.unresolved.append(row["source"])
            continue
        path, code, position = found
        word = level.words.get(path)
        if word is None:
            word = level.words[path] = {"path": path, "code": code, "bank": bank, "changes": 0, "last": None}
            bank["words"].append(word)
        words_positions[path].add(position)
    for key, bank in level.banks.items():
        bank["removed"] = removed.pop(bank["name"], 0)
    level.removed_only = dict(removed)
    for path, positions in words_positions.items():
        word = level.words[path]
        code = word["code"]
        full = len(positions) == width_of[code]
        watch.add_register(level, word, code, None if full else sorted(positions))
    # the clock-gate wrappers
    for path, module, ports, inner in loads.wrappers:
        for leaf in inner:
            (flops, memories), (direct, _) = loads.gate_loads(leaf)
            root, gates, note = loads.gate_root(leaf)
            clock = root or f"({note})"
            if gates:
                clock += " via " + " and ".join(wrapper_of(loads, gate) or gate.path for gate in gates)
            scope = vcd_scope(level.prefix, path)
            gate = {"path": path, "module": module, "clock": clock, "flops": flops, "memories": memories,
                    "direct": direct, "edges": 0, "enabled": 0, "passed": 0, "partitions": []}
            for sink in loads.sinks:
                if leaf in sink[3] and loads.design.kind(sink[0]) == "black":
                    gate["partitions"].append(sink[0].path)
            signals = {signal: find_signal(variables, f"{scope}.{signal}") for signal in ("clk", "enable", "gated_clk")}
            missing = [signal for signal, found in signals.items() if found is None]
            if missing:
                gate["missing"] = ", ".join(f"{scope}.{signal}" for signal in missing)
            else:
                gate.update(signals)
                watch.add_gate(level, gate)
            level.gates.append(gate)
    level.bare_gates = [leaf.path for leaf in loads.bare_gates]


# ---------------------------------------------------------------------------------------------------------------
# tables


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def literal(text):
    return f"``{text}``"


def bank_rows(level):
    rows = []
    for bank in level.banks.values():
        clock = level.clocks[bank["clock"]]
        edges = clock["edges"]
        fraction = bank["changes"] / edges if edges else 0.0
        words = bank["words"]
        word_fraction = sum(word["changes"] for word in words) / len(words) / edges if words and edges else 0.0
        rows.append({"name": bank["name"], "clock": bank["clock"], "width": bank["width"], "removed": bank["removed"],
                     "words": len(words), "changes": bank["changes"], "edges": edges, "fraction": fraction,
                     "word_fraction": word_fraction, "idle": bank["width"] * (1.0 - fraction)})
    return rows


def window_text(level, end_ps, arguments, config):
    if arguments.from_ns is not None or arguments.to_ns is not None:
        start = arguments.from_ns if arguments.from_ns is not None else 0.0
        end = arguments.to_ns if arguments.to_ns is not None else end_ps / 1000.0
        return f"from {start:,.1f} ns to {end:,.1f} ns (the power window given)"
    start = level.start / 1000.0 if level.start is not None else float("nan")
    return (f"from the release of ``{level.reset_name}`` at {start:,.1f} ns to the end of the run at "
            f"{end_ps / 1000.0:,.1f} ns; ``{config}`` sets no [power] window, so sign-off's power takes the whole run")


def clock_text(level):
    parts = []
    for key, clock in sorted(level.clocks.items()):
        if clock["signal"] is None:
            parts.append(f"``{key}``: no clock signal in the simulation")
        else:
            parts.append(f"``{key}``: {clock['edges']:,} rising edges")
    return "; ".join(parts)


def write_bank_table(level, rows, end_ps, arguments, config, workload, path):
    rows = sorted(rows, key=lambda row: (row["name"], row["clock"]))
    kept = sum(row["width"] for row in rows)
    text = [f".. generated by {GENERATOR} from the workload run and build/synth/{level.name}/registers.tsv; "
            "do not edit", ""]
    text.append(f"Register banks of ``{level.name}`` ({len(rows)} banks, {kept:,} flip-flops), grouped as the "
                f"synthesis register record groups them, with their activity in the bench's workload run "
                f"(``{workload}``, RTL simulation, ``{level.prefix.split('.', 1)[1]}``). The window runs "
                f"{window_text(level, end_ps, arguments, config)}. Cycles are the rising edges of each bank's own "
                f"clock in the window ({clock_text(level)}). *changes* is the fraction of those cycles in which the "
                f"bank's value changes, *per word* the mean over its words (array elements and generate copies), "
                f"and *idle bits* is width x (1 - changes).")
    text.append("")
    removed = sum(row["removed"] for row in rows) + sum(level.removed_only.values())
    if removed:
        gone = ", ".join(f"``{name}``" for name in sorted(level.removed_only))
        text.append(f"Synthesis removed {removed} unused register bits; they are not counted"
                    + (f" (whole banks: {gone})." if gone else "."))
        text.append("")
    if level.unresolved:
        text.append(f"{len(level.unresolved)} register bits were not found in the simulation and are counted as "
                    f"width without activity, such as ``{level.unresolved[0]}``.")
        text.append("")
    table = []
    for row in rows:
        table.append([literal(row["name"]), literal(row["clock"]), row["width"], row["words"],
                      f"{100 * row['fraction']:.2f} %", f"{100 * row['word_fraction']:.2f} %", f"{row['idle']:.1f}"])
    text.append(rst_table(["bank", "clock", "width", "words", "changes", "per word", "idle bits"], table,
                          [40, 14, 8, 8, 10, 10, 10]))
    Path(path).write_text("\n".join(text))


def write_idle_table(levels_rows, count, path, workload):
    text = [f".. generated by {GENERATOR} from the workload run and the synthesis register records; do not edit", ""]
    text.append(f"The {count} register banks of each level with the most idle bits (width x (1 - changes)) in the "
                f"workload run (``{workload}``): the first candidates for functional clock gates.")
    text.append("")
    table = []
    for level, rows in levels_rows:
        for row in sorted(rows, key=lambda row: -row["idle"])[:count]:
            table.append([literal(level.name), literal(row["name"]), literal(row["clock"]), row["width"],
                          f"{100 * row['fraction']:.2f} %", f"{100 * row['word_fraction']:.2f} %",
                          f"{row['idle']:.1f}"])
    text.append(rst_table(["level", "bank", "clock", "width", "changes", "per word", "idle bits"], table,
                          [10, 36, 14, 8, 10, 10, 10]))
    Path(path).write_text("\n".join(text))


def write_gate_table(levels, end_ps, arguments, configs, workload, path):
    text = [f".. generated by {GENERATOR} from the workload run and the synthesized netlists; do not edit", ""]
    total = sum(len(level.gates) for level in levels)
    text.append(f"Every instance of the clock-gate wrapper ``{netlist_clocks.GATE_WRAPPER}`` in the synthesized "
                f"hierarchy of each level ({total} in all), with the clock it gates, the fraction of that clock's "
                f"rising edges at which ``enable`` is high (sampled before the edge) in the workload run "
                f"(``{workload}``, RTL simulation), and the flip-flops behind it in the synthesized netlists, those "
                f"of the partitions that it clocks included.")
    for level in levels:
        text.append(f"At ``{level.name}`` the window runs {window_text(level, end_ps, arguments, configs[level.name])}.")
    text.append("")
    table = []
    notes = []
    for level in levels:
        for gate in sorted(level.gates, key=lambda gate: gate["path"]):
            if "missing" in gate:
                enabled = "not simulated"
                notes.append(f"``{gate['path']}``: {gate['missing']} not found in the simulation")
            else:
                enabled = f"{100 * gate['enabled'] / gate['edges']:.2f} %" if gate["edges"] else "no edge"
            flops = f"{gate['flops']:,}"
            if gate["partitions"]:
                flops += " (in " + ", ".join(f"``{partition}``" for partition in gate["partitions"]) + ")"
            if gate["memories"]:
                flops += f", {gate['memories']} memories"
            table.append([literal(level.name), literal(gate["path"]), literal(gate["clock"]),
                          f"{gate['edges']:,}", enabled, flops])
        for bare in level.bare_gates:
            notes.append(f"``{level.name}``: gate cell ``{bare}`` stands outside any ``clock_gate`` wrapper")
    if table:
        text.append(rst_table(["level", "instance", "clock", "clock edges", "enable high", "flip-flops"], table,
                              [10, 26, 12, 10, 10, 20]))
    else:
        text.append("No instance of the wrapper was found.\n")
    if notes:
        text.append("")
        text += [f"* {note}" for note in notes]
        text.append("")
    Path(path).write_text("\n".join(text))


def write_tsv(levels_rows, levels, out):
    with open(out / "banks.tsv", "w") as handle:
        handle.write("level\tbank\tclock\twidth\tremoved\twords\tchanges\tedges\tfraction\tword_fraction\tidle\n")
        for level, rows in levels_rows:
            for row in sorted(rows, key=lambda row: row["name"]):
                handle.write(f"{level.name}\t{row['name']}\t{row['clock']}\t{row['width']}\t{row['removed']}\t"
                             f"{row['words']}\t{row['changes']}\t{row['edges']}\t{row['fraction']:.6f}\t"
                             f"{row['word_fraction']:.6f}\t{row['idle']:.2f}\n")
    with open(out / "gates.tsv", "w") as handle:
        handle.write("level\tinstance\tmodule\tclock\tedges\tenabled\tgated_edges\tflops\tdirect_flops\tmemories\n")
        for level in levels:
            for gate in level.gates:
                handle.write(f"{level.name}\t{gate['path']}\t{gate['module']}\t{gate['clock']}\t{gate['edges']}\t"
                             f"{gate['enabled']}\t{gate['passed']}\t{gate['flops']}\t{gate['direct']}\t"
                             f"{gate['memories']}\n")


# ---------------------------------------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default=str(PROJECT / "design.json"), help="the top's design file")
    parser.add_argument("--partition", default=str(PROJECT / "designs" / "pimc_branch.json"),
                        help="the partition's design file, whose bench names its instance")
    parser.add_argument("--synth", default=str(PROJECT / "build" / "synth"), help="synthesis output, LEVEL/synth.v")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="the simulator's command, which takes -f FILES, --top NAME and -DNAME")
    parser.add_argument("--dump", default=os.environ.get("ACTIVITY_DUMP"),
                        help="the simulator's options that dump a VCD with arrays, {vcd} standing for its path")
    parser.add_argument("--vcd", help="take this dump of the workload run instead of simulating")
    parser.add_argument("--out", default=str(PROJECT / "build" / "activity"))
    parser.add_argument("--doc", default=str(PROJECT / "doc"), help="folder of the generated tables")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--from-ns", type=float, help="window start, as sign-off's [power] from_ns")
    parser.add_argument("--to-ns", type=float, help="window end, as sign-off's [power] to_ns")
    parser.add_argument("--top-banks", type=int, default=20, help="banks of each level in the idle-bits table")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    partition = json.loads(Path(arguments.partition).read_text())
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    doc = Path(arguments.doc)
    doc.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # netlists first, so that a missing synthesis fails before the simulation
    memories = [macro["name"] for config in (design, partition) for macro in config.get("macros", [])]
    cells = netlist_clocks.read_liberty(netlist_clocks.default_liberty(arguments.pdk_root, memories))
    synth = Path(arguments.synth)
    names = [partition["top"], design["top"]]
    loads = {}
    for name in names:
        netlist = synth / name / "synth.v"
        if not netlist.exists():
            fail(f"{netlist} is missing: synthesize the level first")
        loads[name] = netlist_clocks.ClockLoads(netlist_clocks.read_design(netlist, name, cells),
                                                {other: loads[other] for other in loads})

    if arguments.vcd:
        vcd = Path(arguments.vcd)
        runs = design["bench"]["plusargs"]
        workload = next((run for run in runs if "workload" in run), runs[0])
    else:
        if not arguments.simulator or not arguments.dump:
            fail("the simulator's command and dump options are not set (SIMULATOR, ACTIVITY_DUMP)")
        vcd, workload = simulate(arguments, design, partition, out)
    parse_start = time.time()

    with open(vcd, errors="replace") as handle:
        variables = read_header(handle)
        width_of = {entry[0]: entry[1] for entry in variables.values()}
        watch = Watch(variables, width_of)
        bench_top = design["bench"]["top"]
        instances = {design["top"]: f"{bench_top}.dut",
                     partition["top"]: f"{bench_top}." + partition["bench"].get("instance", "dut")}
        configs = {design["top"]: f"signoff/{design['top']}.toml", partition["top"]: f"signoff/{partition['top']}.toml"}
        levels = []
        for name, config in ((partition["top"], partition), (design["top"], design)):
            reset = config["reset"]
            level = Level(name, instances[name], None, reset["active"])
            level.reset_name = f"{instances[name].split('.', 1)[1]}.{reset['port']}"
            signal = find_signal(variables, f"{instances[name]}.{reset['port']}")
            if signal is None:
                fail(f"reset {instances[name]}.{reset['port']} is not in the dump")
            watch.add_reset(level, *signal)
            prepare_level(level, loads[name], read_registers(synth / name / "registers.tsv"), variables, watch)
            levels.append(level)
        end_ps = watch.run(handle, arguments.from_ns, arguments.to_ns)
    if arguments.to_ns is not None:
        end_ps = min(end_ps, arguments.to_ns * 1000.0)
    print(f"bank activity: dump read in {time.time() - parse_start:.0f} s")

    levels_rows = []
    for level in levels:
        if level.start is None and arguments.from_ns is None:
            fail(f"{level.reset_name} is never released in the run")
        for key, clock in level.clocks.items():
            if clock["signal"] is None:
                print(f"bank activity: {level.name}: clock {key} ({clock['path']}) not found in the dump")
        rows = bank_rows(level)
        levels_rows.append((level, rows))
        write_bank_table(level, rows, end_ps, arguments, configs[level.name], workload,
                         doc / f"bank_activity_{level.name}.inc")
        print(f"bank activity: {level.name}: {len(rows)} banks, {sum(row['width'] for row in rows)} flip-flops, "
              f"{len(level.gates)} clock gates, {len(level.unresolved)} bits not found")
    write_gate_table(levels, end_ps, arguments, configs, workload, doc / "gate_activity.inc")
    write_idle_table(levels_rows, arguments.top_banks, doc / "bank_idle.inc", workload)
    write_tsv(levels_rows, levels, out)
    print(f"bank activity: tables in {doc} (bank_activity_*.inc, gate_activity.inc, bank_idle.inc), "
          f"figures in {out}, {time.time() - started:.0f} s in all")


if __name__ == "__main__":
    main()
