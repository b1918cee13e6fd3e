#!/usr/bin/env python3
"""Clock structure of a gate-level netlist: which clock reaches every flip-flop, memory and partition pin, through
which clock gates, and which instances of the clock-gate wrapper there are.

The cells are classed from Liberty alone (flip-flop, latch, clock gate, buffer, inverter, memory, other), so any
netlist of the kit's cells can be read: the synthesized netlist with its hierarchy kept, or the flat netlist of a
finished layout. An instance of a module that neither the netlist nor Liberty defines is a black box; when it is a
level whose own netlist is given (``--level NAME=NETLIST``), its loads on each clock pin count through it.

Used by scripts/bank_activity.py and scripts/power_groups.py; run alone it prints a summary of a netlist.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[1]
PDK_LIBS = "ihp-sg13g2/libs.ref"
STDCELL_LIB = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# name of the clock-gate wrapper module; synthesis may add a suffix when it makes a copy unique
GATE_WRAPPER = "clock_gate"
GATE_WRAPPER_RE = re.compile(r"^clock_gate(\$\d+|__[0-9a-fA-F]+)*$")


# ---------------------------------------------------------------------------------------------------------------
# Liberty


class Cell:
    """What a Liberty cell is for clock tracing and power grouping."""

    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin or bus name -> direction
        self.clock_pins = set()
        self.functions = {}     # output pin -> function
        self.kind = "other"     # flop, latch, gate, buffer, inverter, delay, memory, block, tie, physical, other
        self.gate_clock = None  # clock gate: clock pin, enable pin, output pin
        self.gate_enable = None
        self.gate_out = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def _liberty_groups(text):
    """Yields (cell name, body) for every cell group of a Liberty text."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[start:index - 1]


def _pin_groups(body):
    """Yields (kind, name, body) of the pin and bus groups at the first level of a cell body."""
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{", body):
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(body):
            char = body[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2), body[start:index - 1]


def _attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    """Cells of the given Liberty files, by name."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        for name, body in _liberty_groups(text):
            cell = Cell(name)
            seen_pins = set()
            for kind, pin, pin_body in _pin_groups(body):
                if pin in seen_pins:
                    continue  # a bus's own pin groups
                seen_pins.add(pin)
                direction = _attribute(pin_body, "direction") or "input"
                cell.pins[pin] = direction
                if _attribute(pin_body, "clock") == "true":
                    cell.clock_pins.add(pin)
                if _attribute(pin_body, "clock_gate_clock_pin") == "true":
                    cell.gate_clock = pin
                if _attribute(pin_body, "clock_gate_enable_pin") == "true":
                    cell.gate_enable = pin
                if _attribute(pin_body, "clock_gate_out_pin") == "true":
                    cell.gate_out = pin
                function = _attribute(pin_body, "function")
                if function and direction == "output":
                    cell.functions[pin] = function
            cell.kind = _classify(cell, body)
            cells[name] = cell
    return cells


def _classify(cell, body):
    inputs = [pin for pin in cell.inputs()]
    outputs = cell.outputs()
    if _attribute(body, "clock_gating_integrated_cell"):
        if cell.gate_clock is None:
            cell.gate_clock = next(iter(cell.clock_pins), "CLK")
        if cell.gate_out is None and outputs:
            cell.gate_out = outputs[0]
        if cell.gate_enable is None:
            others = [pin for pin in inputs if pin != cell.gate_clock]
            cell.gate_enable = others[0] if others else None
        return "gate"
    if re.search(r"\bmemory\s*\(", body) or cell.name.startswith("RM_"):
        return "memory"
    if re.search(r"\bff\s*\(", body) or re.search(r"\bff_bank\s*\(", body):
        return "flop"
    if re.search(r"\blatch\s*\(", body):
        return "latch"
    if cell.clock_pins:
        return "block"  # a hardened block's timing model
    if not outputs:
        return "physical"  # fill, decap, antenna diodes and other cells with no output
    if not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell.functions.get(outputs[0], "").replace(" ", "")
        single = inputs[0]
        if function in (single, f"({single})"):
            return "delay" if "dly" in cell.name else "buffer"
        if function in (f"!{single}", f"(!{single})", f"{single}'", f"({single}')", f"!({single})"):
            return "inverter"
    return "other"


def default_liberty(pdk_root, memories=()):
    """The kit's standard cells and the named memories' Liberty at the typical corner."""
    base = Path(pdk_root) / PDK_LIBS
    paths = [base / STDCELL_LIB]
    for memory in memories:
        path = base / "sg13g2_sram" / "lib" / f"{memory}_typ_1p20V_25C.lib"
        if path.exists():
            paths.append(path)
    return paths


# ---------------------------------------------------------------------------------------------------------------
# structural Verilog

TOKEN_RE = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []       # port names in order
        self.ranges = {}      # net or port name -> (msb, lsb), absent for scalars
        self.directions = {}  # port name -> input, output, inout
        self.instances = []   # (module or cell, instance name, {pin: [bits]})
        self.assigns = []     # ([lhs bits], [rhs bits])

    def bits(self, name):
        """Bits of a whole net, most significant first; a bit is (name, index) or (name, None)."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN_RE.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            yield "name", value[1:]
        elif kind == "number":
            yield "number", value.replace(" ", "")
        else:
            yield kind, value


def _constant_bits(number):
    """Bits of a constant, most significant first, as ('', '0') and the like."""
    if "'" not in number:
        value = int(number)
        return [("", str((value >> index) & 1)) for index in range(31, -1, -1)]
    size, _, rest = number.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d in "xX" else "zzz" if d in "zZ?" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    bits = bits[-width:].rjust(width, "0")
    return [("", bit) for bit in bits]


class _Parser:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise ValueError(f"expected {value!r}, found {text!r} at token {self.index}")

    def skip_to(self, value):
        while self.index < len(self.tokens) and self.tokens[self.index][1] != value:
            self.index += 1
        self.index += 1

    def range(self):
        self.expect("[")
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            kind, text = self.take()
            if text == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self._balanced("(", ")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, text = self.take()
                if text in ("input", "output", "inout"):
                    direction = text
                    if self.peek()[1] in ("wire", "reg", "logic"):
                        self.take()
                    if self.peek()[1] == "[":
                        rng = self.range()
                    else:
                        rng = None
                    name = self.take()[1]
                    module.directions[name] = direction
                    if rng:
                        module.ranges[name] = rng
                    module.ports.append(name)
                elif kind == "name":
                    module.ports.append(text)
            self.take()
        self.expect(";")
        while True:
            kind, text = self.peek()
            if text is None:
                raise ValueError(f"module {module.name} has no end")
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.take()
                direction = text if text in ("input", "output", "inout") else None
                while self.peek()[1] in ("wire", "reg", "logic", "signed"):
                    self.take()
                rng = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if rng:
                        module.ranges[name] = rng
                    if direction:
                        module.directions[name] = direction
                    if self.peek()[1] == "=":
                        self.skip_to(";")
                        break
                    separator = self.take()[1]
                    if separator == ";":
                        break
            elif text == "assign":
                self.take()
                lhs = self.expression(module)
                self.expect("=")
                rhs = self.expression(module)
                self.expect(";")
                module.assigns.append((lhs, rhs))
            elif kind == "name":
                self.instance(module)
            else:
                self.take()

    def _balanced(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            text = self.take()[1]
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self._balanced("(", ")")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self._balanced("[", "]")
        self.expect("(")
        pins = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()[1]
                self.expect("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.expect(")")
                pins[pin] = bits
            else:
                pins[position] = self.expression(module)
                position += 1
        self.take()
        self.expect(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = []
            while self.peek()[1] != "}":
                if self.peek()[1] == ",":
                    self.take()
                    continue
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    inner = self.expression(module)
                    bits += inner * count
                    continue
                bits += self.expression(module)
            self.take()
            return bits
        if kind == "number":
            self.take()
            return _constant_bits(text)
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take()[1])
                self.expect("]")
                step = -1 if first >= second else 1
                return [(name, index) for index in range(first, second + step, step)]
            self.expect("]")
            return [(name, first)]
        return module.bits(name)


def read_netlist(path):
    return _Parser(Path(path).read_text(errors="replace")).modules()


# ---------------------------------------------------------------------------------------------------------------
# flattening


class Leaf:
    __slots__ = ("path", "cell", "pins", "parent")

    def __init__(self, path, cell, pins, parent):
        self.path = path      # hierarchical name, levels joined by /
        self.cell = cell      # Liberty cell or black-box module name
        self.pins = pins      # pin -> [net ids]
        self.parent = parent  # module name of the instance that holds it


class Design:
    """A netlist flattened below its top: leaf instances on global nets."""

    def __init__(self, modules, top, cells):
        self.modules = modules
        self.top = top
        self.cells = cells
        self.parent = []              # union-find over net ids
        self.const = {}
        self.leaves = []
        self.wrappers = []            # (path, module name, {port: [net ids]}) of every hierarchical instance
        self.ports = {}               # top port bit name -> net id
        self.port_directions = {}
        top_module = modules[top]
        port_map = {}
        for port in top_module.ports:
            direction = top_module.directions.get(port, "input")
            for bit in top_module.bits(port):
                net = self._new()
                port_map[bit] = net
                name = _bit_name(bit)
                self.ports[name] = net
                self.port_directions[name] = direction
        self._flatten(top_module, "", port_map)
        self._finish()

    def _new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        parent = self.parent
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def _net(self, nets, bit):
        if bit[0] == "":
            key = ("const", bit[1])
            if key not in self.const:
                self.const[key] = self._new()
            return self.const[key]
        net = nets.get(bit)
        if net is None:
            net = nets[bit] = self._new()
        return net

    def _flatten(self, module, prefix, nets):
        for cell, name, pins in module.instances:
            path = prefix + name
            connected = {pin: [self._net(nets, bit) for bit in bits] for pin, bits in pins.items()}
            child = self.modules.get(cell)
            if child is not None and cell not in self.cells:
                child_nets = {}
                ports = {}
                for pin, ids in connected.items():
                    port = child.ports[pin] if isinstance(pin, int) else pin
                    bits = child.bits(port)
                    for bit, net in zip(bits, ids):
                        child_nets[bit] = net
                    ports[port] = ids
                self.wrappers.append((path, cell, ports))
                self._flatten(child, path + "/", child_nets)
            else:
                self.leaves.append(Leaf(path, cell, connected, module.name))
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(self._net(nets, left), self._net(nets, right))

    def _finish(self):
        find = self.find
        for leaf in self.leaves:
            for pin in leaf.pins:
                leaf.pins[pin] = [find(net) for net in leaf.pins[pin]]
        self.ports = {name: find(net) for name, net in self.ports.items()}
        self.wrappers = [(path, cell, {port: [find(net) for net in ids] for port, ids in ports.items()})
                         for path, cell, ports in self.wrappers]
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for leaf in self.leaves:
            cell = self.cells.get(leaf.cell)
            for pin, ids in leaf.pins.items():
                direction = cell.pins.get(pin, "input") if cell else "black"
                for position, net in enumerate(ids):
                    if direction == "output":
                        self.drivers[net].append((leaf, pin, position))
                    elif direction == "black":
                        self.drivers[net].append((leaf, pin, position))
                        self.loads[net].append((leaf, pin, position))
                    else:
                        self.loads[net].append((leaf, pin, position))
        self.port_of_net = {}
        for name, net in self.ports.items():
            self.port_of_net.setdefault(net, name)

    def kind(self, leaf):
        cell = self.cells.get(leaf.cell)
        return cell.kind if cell else "black"

    def clock_pins(self, leaf):
        """Clock pins of a sequential leaf: flip-flop and latch clocks, memory clocks."""
        cell = self.cells.get(leaf.cell)
        if cell is None:
            return []
        return [pin for pin in cell.clock_pins if pin in leaf.pins and cell.kind in ("flop", "latch", "memory", "block")]

    def clock_network(self):
        """Clock tree and gate leaves: every buffer, inverter, delay cell and clock gate that a clock reaches from
        its source, the sources being found back from every clock pin of a flip-flop, latch, memory or block.
        Returns (tree leaves, gate leaves, source names)."""
        roots = set()
        names = set()
        for leaf in self.leaves:
            for pin in self.clock_pins(leaf):
                net = leaf.pins[pin][0]
                root, gates, note = self.trace(net)
                if root is not None:
                    roots.add(self.ports[root])
                    names.add(root)
        tree, gates = [], []
        seen = set(roots)
        queue = list(roots)
        while queue:
            net = queue.pop()
            for leaf, pin, _ in self.loads.get(net, ()):
                cell = self.cells.get(leaf.cell)
                if cell is None:
                    continue
                if cell.kind in ("buffer", "inverter", "delay"):
                    tree.append(leaf)
                    outputs = [leaf.pins[out][0] for out in cell.outputs() if out in leaf.pins and leaf.pins[out]]
                elif cell.kind == "gate" and pin == cell.gate_clock:
                    gates.append(leaf)
                    outputs = [leaf.pins[cell.gate_out][0]] if leaf.pins.get(cell.gate_out) else []
                else:
                    continue
                for out in outputs:
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return tree, gates, sorted(names)

    def trace(self, net):
        """Source of a clock net, back through buffers, inverters, delay cells and clock gates: (root, gates, note)
        with root a top port name (or None), gates the gate leaves from the root outward."""
        gates = []
        seen = set()
        while True:
            if net in seen:
                return None, gates, "loop"
            seen.add(net)
            port = self.port_of_net.get(net)
            if port is not None and self.port_directions.get(port) != "output":
                return port, list(reversed(gates)), ""
            drivers = [driver for driver in self.drivers.get(net, []) if self.kind(driver[0]) != "black"]
            if not drivers:
                blacks = self.drivers.get(net, [])
                if blacks:
                    return None, list(reversed(gates)), f"black box {blacks[0][0].path}"
                return None, list(reversed(gates)), "undriven"
            leaf, pin, _ = drivers[0]
            cell = self.cells[leaf.cell]
            if cell.kind in ("buffer", "inverter", "delay"):
                net = leaf.pins[cell.inputs()[0]][0]
            elif cell.kind == "gate":
                gates.append(leaf)
                net = leaf.pins[cell.gate_clock][0]
            else:
                return None, list(reversed(gates)), f"{cell.kind} cell {leaf.path} ({leaf.cell})"


def _bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def read_design(netlist, top, cells):
    modules = read_netlist(netlist)
    if top not in modules:
        raise SystemExit(f"netlist {netlist} has no module {top}")
    return Design(modules, top, cells)


# ---------------------------------------------------------------------------------------------------------------
# clock loads


class ClockLoads:
    """Each sequential leaf's clock, each wrapper instance of the clock gate and what every gate drives.

    levels: {module name: ClockLoads of that level}, counted through black boxes of those names."""

    def __init__(self, design, levels=None):
        self.design = design
        levels = levels or {}
        self.sinks = []       # (leaf, pin, root, gates, note, flops, memories)
        for leaf in design.leaves:
            kind = design.kind(leaf)
            if kind in ("flop", "latch", "memory"):
                for pin in design.clock_pins(leaf):
                    root, gates, note = design.trace(leaf.pins[pin][0])
                    if root is None and note.startswith("tie "):
                        continue  # a memory's test clock, tied off
                    self.sinks.append((leaf, pin, root, gates, note, 1 if kind != "memory" else 0,
                                       1 if kind == "memory" else 0))
            elif kind == "black" and leaf.cell in levels:
                inner = levels[leaf.cell]
                for pin, ids in leaf.pins.items():
                    flops, memories = inner.port_loads(pin)
                    if flops or memories:
                        root, gates, note = design.trace(ids[0])
                        self.sinks.append((leaf, pin, root, gates, note, flops, memories))
        self.by_path = {}
        for sink in self.sinks:
            self.by_path.setdefault(sink[0].path, sink)
        # the wrapper instances, found by module name, and the gate cell inside each
        self.wrappers = []
        gate_leaves = {leaf.path: leaf for leaf in design.leaves if design.kind(leaf) == "gate"}
        for path, module, ports in design.wrappers:
            if GATE_WRAPPER_RE.match(module):
                inner = [leaf for leaf_path, leaf in gate_leaves.items() if leaf_path.startswith(path + "/")]
                self.wrappers.append((path, module, ports, inner))
        wrapped = {leaf.path for _, _, _, inner in self.wrappers for leaf in inner}
        self.bare_gates = [leaf for path, leaf in gate_leaves.items() if path not in wrapped]

    def port_loads(self, port):
        """Flip-flops and memories whose clock comes from a top port (a partition's clock pin)."""
        flops = sum(sink[5] for sink in self.sinks if sink[2] == port)
        memories = sum(sink[6] for sink in self.sinks if sink[2] == port)
        return flops, memories

    def gate_loads(self, gate_leaf):
        """Flip-flops and memories behind a gate cell, also through gates behind it; and those directly behind."""
        total = [0, 0]
        direct = [0, 0]
        for sink in self.sinks:
            if gate_leaf in sink[3]:
                total[0] += sink[5]
                total[1] += sink[6]
                if sink[3][-1] is gate_leaf:
                    direct[0] += sink[5]
                    direct[1] += sink[6]
        return tuple(total), tuple(direct)

    def gate_root(self, gate_leaf):
        cell = self.design.cells[gate_leaf.cell]
        return self.design.trace(gate_leaf.pins[cell.gate_clock][0])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--pdk-root", default="/opt/pdk")
    parser.add_argument("--level", action="append", default=[], help="NAME=NETLIST of a black box to count through")
    arguments = parser.parse_args()
    memories = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
    cells = read_liberty(arguments.liberty or default_liberty(arguments.pdk_root, memories))
    levels = {}
    for entry in arguments.level:
        name, _, path = entry.partition("=")
        levels[name] = ClockLoads(read_design(path, name, cells))
    loads = ClockLoads(read_design(arguments.netlist, arguments.top, cells), levels)
    roots = defaultdict(lambda: [0, 0])
    for sink in loads.sinks:
        key = sink[2] or sink[4]
        roots[key][0] += sink[5]
        roots[key][1] += sink[6]
    for root, (flops, memories) in sorted(roots.items()):
        print(f"clock {root}: {flops} flops, {memories} memories")
    for path, module, ports, inner in loads.wrappers:
        for leaf in inner:
            (flops, memories), _ = loads.gate_loads(leaf)
            root, gates, note = loads.gate_root(leaf)
            print(f"gate {path} ({module}): clock {root or note}, {flops} flops, {memories} memories")
    for leaf in loads.bare_gates:
        print(f"gate cell outside a {GATE_WRAPPER} wrapper: {leaf.path} ({leaf.cell})")


if __name__ == "__main__":
    sys.exit(main())
