"""Readers for LEF masters, gate netlists and placed DEF files."""

import re
from collections import defaultdict


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    master.pins[pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    master.pins[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Netlist:
    """A flat gate netlist: ports, instances and bit-level nets."""

    def __init__(self):
        self.top = ""
        self.ports = []
        self.instances = {}
        self.buses = {}

    def port_bits(self, direction=None):
        found = []
        for name, port_direction, msb, lsb in self.ports:
            if direction is None or port_direction == direction:
                found.extend(bits(name, msb, lsb))
        return found


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[{}(),;.\[\]:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        else:
            word = re.sub(r"\s+", "", word)
        yield word


def read_netlist(path, top=None):
    """The top module, with every module below it flattened under names joined by '/'."""
    with open(path) as verilog:
        words = list(tokens(verilog.read()))
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Netlist()
        module.top = words[position + 1]
        position = _read_module(words, position + 2, module)
        modules[module.top] = module
    if top is None:
        used = {master for module in modules.values() for master, _ in module.instances.values()}
        top = [name for name in modules if name not in used][-1]
    flat = Netlist()
    flat.top = top
    flat.ports = modules[top].ports
    flat.buses = modules[top].buses
    _inline(modules, modules[top], "", {}, flat)
    return flat


def _inline(modules, module, prefix, nets, flat):
    def outer(net):
        if net.startswith("1'b"):
            return net
        return nets.get(net, prefix + net)

    for name, (master, pins) in module.instances.items():
        if master == "assign":
            flat.instances[prefix + name] = (master, {pin: [outer(net) for net in connection]
                                                      for pin, connection in pins.items()})
            continue
        if master not in modules:
            flat.instances[prefix + name] = (master, {pin: [outer(net) for net in connection]
                                                      for pin, connection in pins.items()})
            continue
        child = modules[master]
        inner = {}
        for port, _, msb, lsb in child.ports:
            port_bits = bits(port, msb, lsb)
            connection = [outer(net) for net in pins.get(port, [])]
            for bit, net in zip(port_bits, connection):
                inner[bit] = net
        _inline(modules, child, prefix + name + "/", inner, flat)


def _read_range(words, position):
    if words[position] != "[":
        return None, None, position
    msb = int(words[position + 1])
    lsb = int(words[position + 3])
    return msb, lsb, position + 5


def _read_expression(words, position, netlist):
    """Return the bit nets of one connection, most significant first."""
    word = words[position]
    if word == "{":
        found = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = _read_expression(words, position, netlist)
            found.extend(part)
        return found, position + 1
    if word == ")":
        return [], position
    if "'" in word:
        width, value = word.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base]) if not re.search("[xXzZ]", digits) else 0
        width = int(width)
        return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
    position += 1
    if words[position] == "[" and words[position + 2] == ":":
        msb = int(words[position + 1])
        lsb = int(words[position + 3])
        return bits(word, msb, lsb), position + 5
    if "[" not in word and word in netlist.buses:
        msb, lsb = netlist.buses[word]
        return bits(word, msb, lsb), position
    return [word], position


def _read_module(words, position, netlist):
    while words[position] != ";":
        position += 1
    position += 1
    while words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            msb, lsb, position = _read_range(words, position)
            while True:
                name = words[position]
                if msb is not None:
                    netlist.buses[name] = (msb, lsb)
                if word != "wire":
                    netlist.ports.append((name, word, msb, lsb))
                position += 1
                if words[position] == ",":
                    position += 1
                    continue
                break
            position += 1
        elif word == "assign":
            target, position = _read_expression(words, position + 1, netlist)
            source, position = _read_expression(words, position + 1, netlist)
            netlist.instances[f"assign:{target[0]}"] = ("assign", {"A": source, "X": target})
            position += 1
        else:
            master = word
            name = words[position + 1]
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                pin = words[position + 1]
                connection, position = _read_expression(words, position + 3, netlist)
                pins[pin] = connection
                position += 1
            netlist.instances[name] = (master, pins)
            position += 2
    return position + 1


class Graph:
    """Drivers and loads of every bit net, with ports as pseudo instances."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        for bit in netlist.port_bits("input"):
            self.driver[bit] = ("port", bit)
        for bit in netlist.port_bits("output"):
            self.loads[bit].append(("port", bit))
        for name, (master_name, pins) in netlist.instances.items():
            if master_name == "assign":
                for source, target in zip(pins["A"], pins["X"]):
                    self.driver.setdefault(target, ("assign", source))
                    self.loads[source].append(("assign", target))
                continue
            master = masters.get(master_name)
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                count = len(nets)
                for index, net in enumerate(nets):
                    pin_bit = pin if count == 1 else f"{pin}[{count - 1 - index}]"
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

    @staticmethod
    def direction(master, pin):
        if master is None:
            return "INPUT"
        info = master.pins.get(pin) or master.pins.get(f"{pin}[0]")
        if info is None:
            bus = [value for key, value in master.pins.items() if key.startswith(pin + "[")]
            info = bus[0] if bus else {"direction": "INPUT"}
        return info["direction"]

    def master_of(self, instance):
        entry = self.netlist.instances.get(instance)
        return entry[0] if entry else None

    def input_nets(self, instance, prefix=""):
        master_name, pins = self.netlist.instances[instance]
        master = self.masters.get(master_name)
        found = []
        for pin, nets in pins.items():
            if pin.startswith(prefix) and self.direction(master, pin) != "OUTPUT":
                found.extend(nets)
        return found

    def output_nets(self, instance, prefix=""):
        master_name, pins = self.netlist.instances[instance]
        master = self.masters.get(master_name)
        found = []
        for pin, nets in pins.items():
            if pin.startswith(prefix) and self.direction(master, pin) == "OUTPUT":
                found.extend(nets)
        return found

    def distance_from_ports(self, start_nets, port_pattern, stop_masters):
        """Cells between the nets and the nearest input port matching the pattern, going back."""
        pattern = re.compile(port_pattern)
        frontier = list(set(start_nets))
        seen = set(frontier)
        depth = 0
        while frontier and depth < 64:
            next_frontier = []
            for net in frontier:
                driver = self.driver.get(net)
                if driver is None:
                    continue
                kind, pin = driver
                if kind == "port":
                    if pattern.match(pin):
                        return depth
                    continue
                if kind == "assign":
                    sources = [pin]
                else:
                    if stop_masters.match(self.master_of(kind) or ""):
                        continue
                    sources = self.input_nets(kind)
                for source in sources:
                    if source not in seen:
                        seen.add(source)
                        next_frontier.append(source)
            frontier = next_frontier
            depth += 1
        return None

    def nearest_instance(self, start_nets, candidates, stop_masters):
        """The candidate instance whose outputs reach the nets in the fewest cells, going back."""
        frontier = list(set(start_nets))
        seen = set(frontier)
        depth = 0
        while frontier and depth < 256:
            reached = set()
            next_frontier = []
            for net in frontier:
                driver = self.driver.get(net)
                if driver is None or driver[0] == "port":
                    continue
                kind, pin = driver
                if kind in candidates:
                    reached.add(kind)
                    continue
                if kind == "assign":
                    sources = [pin]
                else:
                    if stop_masters.match(self.master_of(kind) or ""):
                        continue
                    sources = self.input_nets(kind)
                for source in sources:
                    if source not in seen:
                        seen.add(source)
                        next_frontier.append(source)
            if reached:
                return sorted(reached)
            frontier = next_frontier
            depth += 1
        return []

    def reaches(self, start_nets, targets, stop_masters, limit=256):
        """Target instance pins reached going forward from the nets."""
        frontier = list(set(start_nets))
        seen = set(frontier)
        found = set()
        depth = 0
        while frontier and depth < limit:
            next_frontier = []
            for net in frontier:
                for instance, pin in self.loads.get(net, []):
                    if instance in targets:
                        found.add((instance, pin))
                        continue
                    if instance in ("port", "assign"):
                        if instance == "assign" and pin not in seen:
                            seen.add(pin)
                            next_frontier.append(pin)
                        continue
                    if stop_masters.match(self.master_of(instance) or ""):
                        continue
                    for output in self.output_nets(instance):
                        if output not in seen:
                            seen.add(output)
                            next_frontier.append(output)
            frontier = next_frontier
            depth += 1
        return found


def standard_cell_area(netlist, masters, replacements=None):
    """Area of the netlist's standard cells, counting each flop as its scan twin where given."""
    replacements = replacements or {}
    area = 0.0
    missing = set()
    for master_name, _ in netlist.instances.values():
        if master_name == "assign":
            continue
        master = masters.get(replacements.get(master_name, master_name))
        if master is None:
            missing.add(master_name)
            continue
        if not master.is_block:
            area += master.area
    return area, missing


class Def:
    """The parts of a placed DEF that the floorplan check reads."""

    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.blockages = []


def read_def(path):
    design = Def()
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    design.die = [n / design.units for n in numbers[:4]]
                elif words[0] == "ROW":
                    design.rows.append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            _def_statement(design, section, statement)
            statement = []
    return design


def _def_statement(design, section, words):
    units = design.units
    if section == "COMPONENTS" and words[0] == "-":
        name = words[1].replace("\\", "")
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5], word)
        design.components[name] = (master, place)
    elif section == "PINS" and words[0] == "-":
        name = words[1].replace("\\", "")
        pin = {"net": None, "direction": None, "layer": None, "place": None, "rect": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1].replace("\\", "")
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                numbers = [float(w) / units for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)]
                pin["rect"] = numbers[:4]
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        design.pins[name] = pin
    elif section == "NETS" and words[0] == "-":
        name = words[1].replace("\\", "")
        connections = []
        index = 2
        while index < len(words) and words[index] != "+" and words[index] != ";":
            if words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            else:
                index += 1
        design.nets[name] = connections
    elif section == "SPECIALNETS" and words[0] == "-":
        name = words[1]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design.special_layers[name].add(words[index + 1])
    elif section == "BLOCKAGES" and words[0] == "-":
        design.blockages.append(words)
