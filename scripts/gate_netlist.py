"""Reader of the flat gate-level netlists that the layout writes, with the cells' pin directions from LEF."""

import collections
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{macro}.lef")
              for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[().,;{}]")


class NetlistError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"missing LEF {path}")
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
                elif words[0] == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}

    def driver(self, net):
        return self.drivers.get(net)


def read_connections(tokens, master, number, name):
    pins = {}
    position = 3
    while position < len(tokens) and tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." and not tokens[position].startswith("."):
            raise NetlistError(f"statement {number}: unparsed connection in {name}")
        pin = tokens[position + 1]
        if tokens[position + 2] != "(":
            raise NetlistError(f"statement {number}: unparsed connection in {name}")
        position += 3
        nets = []
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                if tokens[position] != ",":
                    nets.append(clean(tokens[position]))
                position += 1
            position += 1
        elif tokens[position] != ")":
            nets.append(clean(tokens[position]))
            position += 1
        if tokens[position] != ")":
            raise NetlistError(f"statement {number}: unparsed connection {pin} in {name}")
        position += 1
        if len(nets) == 1 and pin in master.pins:
            pins[pin] = nets[0]
            continue
        # a bus pin takes a concatenation, most significant bit first
        for bit, net in enumerate(reversed(nets)):
            if f"{pin}[{bit}]" not in master.pins:
                raise NetlistError(f"statement {number}: {master.name} has no pin {pin}[{bit}]")
            pins[f"{pin}[{bit}]"] = net
    return pins


def read_netlist(path, masters):
    """Reads one flat module. Every statement must be a port, wire or cell, or the read fails."""
    if not os.path.exists(path):
        raise NetlistError(f"missing netlist {path}")
    netlist = Netlist()
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = text.split(";")
    ended = False
    for number, statement in enumerate(statements):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            netlist.module = clean(tokens[1])
            continue
        if head == "endmodule":
            ended = True
            break
        if head in ("input", "output", "inout"):
            match = re.match(r"\s*\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in match.group(4).split(","):
                name = clean(name.strip())
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = head
                else:
                    netlist.ports[name] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            raise NetlistError(f"statement {number}: assign is not read: {statement.strip()[:80]}")
        master_name = head
        master = masters.get(master_name)
        if master is None:
            raise NetlistError(f"statement {number}: unknown cell {master_name}")
        if len(tokens) < 3 or tokens[2] != "(":
            raise NetlistError(f"statement {number}: unparsed: {statement.strip()[:80]}")
        name = clean(tokens[1])
        try:
            pins = read_connections(tokens, master, number, name)
        except IndexError:
            raise NetlistError(f"statement {number}: unparsed connections of {name}")
        netlist.cells[name] = (master, pins)
        for pin, net in pins.items():
            if master.pins[pin] == "OUTPUT":
                if net in netlist.drivers:
                    raise NetlistError(f"net {net} has two drivers")
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    if netlist.module is None or not netlist.cells or not ended:
        raise NetlistError(f"no whole module with cells in {path}")
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = (None, port)
    return netlist


def unit_of(name):
    """Top-level instance of a hierarchical name, or None for a name that synthesis or the layout made up."""
    if "." not in name:
        return None
    return name.split(".", 1)[0].split("[", 1)[0]


def is_register(master):
    return "CLK" in master.pins and ("Q" in master.pins or "QN" in master.pins)


def is_clock_gate(master):
    return master.name.startswith("ICG")


def is_physical(master):
    return bool(PHYSICAL_ONLY.match(master.name))


# ports belong to the unit whose registers take or drive them; clocks, resets and scan reach every unit
PORT_UNITS = (("xbar_", "u_port"), ("mem_", "u_fill"), ("ring_in", "u_ring"), ("ring_out", "u_ring"))
CLOCK_TREE_UNIT = "clock tree"
OTHER_UNIT = "other"
MIXED = "mixed"


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


def depth_first(starts, neighbours, done, finish):
    """Calls finish on every cell after its neighbours, without recursion; a neighbour already on the
    path would close a loop and is passed by."""
    on_path = set()
    for start in starts:
        if start in done:
            continue
        stack = [(start, iter(neighbours(start)))]
        on_path.add(start)
        while stack:
            name, pending = stack[-1]
            for neighbour in pending:
                if neighbour not in done and neighbour not in on_path:
                    on_path.add(neighbour)
                    stack.append((neighbour, iter(neighbours(neighbour))))
                    break
            else:
                stack.pop()
                on_path.discard(name)
                done[name] = finish(name)


def cell_units(netlist):
    """Unit of every cell. A cell whose name has no unit takes the unit of the registers, macros and input ports
    that drive it, where these all belong to one unit, and otherwise the unit that most of its loads belong to.
    Clock buffers are a group of their own, and physical-only cells have none."""
    named = {}
    for name, (master, pins) in netlist.cells.items():
        unit = unit_of(name)
        if unit is not None:
            named[name] = unit
        elif CLOCK_TREE.match(name) or master.name.startswith("CKINV"):
            named[name] = CLOCK_TREE_UNIT
        elif is_physical(master):
            named[name] = None

    def inputs(name):
        master, pins = netlist.cells[name]
        return [pins[pin] for pin, direction in master.pins.items()
                if direction != "OUTPUT" and pin in pins and pin != "CLK"]

    def outputs(name):
        master, pins = netlist.cells[name]
        return [pins[pin] for pin in master.outputs() if pin in pins]

    def drivers(name):
        found = []
        for net in inputs(name):
            driver = netlist.driver(net)
            if driver is not None and driver[0] is not None:
                found.append(driver[0])
        return found

    def loads(name):
        return [load for net in outputs(name) for load, _ in netlist.loads.get(net, [])]

    # units of the registers, macros and ports that drive a cell, through unnamed logic
    sources = {name: unit for name, unit in named.items() if unit != CLOCK_TREE_UNIT}

    def source(name):
        found = set()
        for net in inputs(name):
            driver = netlist.driver(net)
            if driver is None:
                continue
            unit = port_unit(driver[1]) if driver[0] is None else sources.get(driver[0])
            if unit == MIXED:
                return MIXED
            if unit is not None:
                found.add(unit)
        if len(found) > 1:
            return MIXED
        return found.pop() if found else None

    depth_first(netlist.cells, drivers, sources, source)

    # the unit that most loads belong to, through unnamed logic
    units = dict(named)

    def destination(name):
        counts = collections.Counter()
        for net in outputs(name):
            if netlist.ports.get(net) == "output" and port_unit(net):
                counts[port_unit(net)] += 1
            for load, _ in netlist.loads.get(net, []):
                unit = units.get(load)
                if unit not in (None, CLOCK_TREE_UNIT):
                    counts[unit] += 1
        return counts.most_common(1)[0][0] if counts else OTHER_UNIT

    def label(name):
        unit = sources.get(name)
        if unit not in (None, MIXED):
            return unit
        return destination(name)

    depth_first(netlist.cells, loads, units, label)
    return units
