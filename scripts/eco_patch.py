"""Writes the logic patch that turns the routed base database into the changed netlist.

The change is made first at named signals whose definition the RTL change rewrites (points of kind signal from
scripts/eco_points.py). For each such signal bit, the base nets that compute its old function are found by
simulation and proved by SAT against the elaborated frozen RTL; a net of the changed netlist that computes its
new function, proved likewise against the changed RTL, is built from base nets; and every load of each old net
moves to that driver. The base nets that read the old nets then compute their new functions, so the registers
behind them need no patch of their own. A signal without such a base net leaves its registers to the patch below.

The base is the netlist written from the routed database. For every point that the RTL change touches, the gates
of the changed netlist behind it are compared with the base: a net that both build alike, or that a proof over a
cut of shared nets shows equal (or complementary) to a base net, is taken from the database, a base gate of the
same function that feeds only the point gets new inputs, and the other gates are copied. Candidates for the
proofs come from a simulation of both netlists on the same values at their registers, ports and macro outputs.
With --union-proof, a net whose proof over a cut fails is tried once more against the same candidates, each as one
miter over both whole cones. The equivalence check of the patched database against the changed netlist proves the
result.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

import eco_points
import eco_reference

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
FLOP = re.compile(r"^(DFF|SDF)")
# the layout copies a clock gate once for each group of its registers and names the copy after the gate
GATE_COPY = re.compile(r"^(.*)_leaf\d+$")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name


STATEMENT = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")


class Netlist:
    """A flat netlist of cells, as synthesis or the layout tool writes it."""

    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for line in text.splitlines():
            match = PORT_DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        if re.search(r"^\s*assign\s", text, re.M):
            raise ValueError(f"{path}: assignments are not handled")
        for master, name, body in STATEMENT.findall(text):
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            pins = {}
            for pin, connected in PIN.findall(body):
                connected = " ".join(connected.split())
                if connected.startswith("{"):
                    bits = [plain(bit) for bit in connected.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif connected:
                    pins[pin] = plain(connected)
            self.instances[plain(name)] = {"master": master, "pins": pins}


class Library:
    """Pin directions and output functions of the kit's cells, from the slow-corner Liberty files."""

    def __init__(self, paths, masters):
        self.cells = {}
        self.input_cache = {}
        wanted = {master for master in masters if not master.startswith("fakeram")}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                text = source.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name not in wanted or name in self.cells:
                    continue
                body = self.group_body(text, match.end())
                pins = {}
                for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                    pin_body = self.group_body(body, pin.end())
                    direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    pins[pin.group(1)] = (direction.group(1) if direction else None,
                                          function.group(1) if function else None)
                self.cells[name] = pins
        missing = wanted - set(self.cells)
        if missing:
            raise ValueError(f"no Liberty cell for {sorted(missing)[:5]}")

    @staticmethod
    def group_body(text, start):
        depth = 1
        position = start
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if closing < 0:
                raise ValueError("unbalanced Liberty group")
            if 0 <= opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        return text[start:position - 1]

    def is_output(self, master, pin):
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        return self.cells[master][pin][0] == "output"

    def is_input(self, master, pin):
        if master.startswith("fakeram"):
            return not pin.startswith("rd_out")
        return self.cells[master].get(pin, (None,))[0] == "input"

    def inputs(self, master):
        if master not in self.input_cache:
            self.input_cache[master] = frozenset(pin for pin, (direction, _) in self.cells[master].items()
                                                 if direction == "input")
        return self.input_cache[master]

    def function(self, master, pin):
        function = self.cells[master][pin][1]
        if function is None:
            if master.startswith("TIEHI"):
                return "1"
            if master.startswith("TIELO"):
                return "0"
            raise ValueError(f"{master}/{pin} has no function")
        return " ".join(function.split())


def expression(library, master, pin):
    """The output function as a Python expression over the input values in v."""
    function = library.function(master, pin)
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text == "1":
        return "MASK"
    return re.sub(r"\b([A-Za-z][A-Za-z0-9_]*)\b", r"v['\1']", text)


def plain_node(graph, index):
    """A node of a graph as its uncomplemented node and a sign."""
    if graph.nodes[index][0] == "not":
        return graph.nodes[index][1], -1
    return index, 1


class Model:
    """A netlist as nets with their drivers and loads."""

    def __init__(self, netlist, library, registers):
        self.netlist = netlist
        self.library = library
        self.registers = registers
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in netlist.instances.items():
            master = instance["master"]
            for pin, net in instance["pins"].items():
                if library.is_output(master, pin):
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ("", port)

    def leaf_key(self, net):
        """The name under which a register output, input port or macro output is shared by both netlists."""
        name, pin = self.driver[net]
        if name == "":
            return ("port", pin)
        master = self.netlist.instances[name]["master"]
        if FLOP.match(master):
            return ("register", self.registers.get(name, name), pin)
        if BOUNDARY.match(master):
            return ("instance", name, pin)
        return None

    def gate(self, net):
        """The driving gate of a net: its master, output pin and input pins with their nets."""
        name, pin = self.driver[net]
        instance = self.netlist.instances[name]
        inputs = self.library.inputs(instance["master"])
        return instance["master"], pin, [(input_pin, input_net) for input_pin, input_net in
                                         sorted(instance["pins"].items()) if input_pin in inputs]

    def evaluate(self, net, values, leaf_value, mask, compiled, stop=None):
        """The value of a net, from values already known, leaves and the gates between."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            key = stop(top) if stop else None
            if key is None:
                key = self.leaf_key(top)
            if key is not None:
                values[top] = leaf_value(key)
                stack.pop()
                continue
            master, pin, inputs = self.gate(top)
            pending = [input_net for _, input_net in inputs if input_net not in values]
            if pending:
                stack.extend(pending)
                continue
            code = compiled.get((master, pin))
            if code is None:
                code = compiled[(master, pin)] = compile(expression(self.library, master, pin), master, "eval")
            values[top] = eval(code, {"MASK": mask}, {"v": {input_pin: values[input_net]
                                                             for input_pin, input_net in inputs}}) & mask
            stack.pop()
        return values[net]

    def structure(self, table):
        """A number for every net, equal in both netlists exactly where the nets are built alike."""
        numbers = {}
        for net in self.driver:
            self.number(net, numbers, table)
        return numbers

    def number(self, net, numbers, table):
        if net in numbers:
            return numbers[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in numbers:
                stack.pop()
                continue
            if top not in self.driver:
                raise ValueError(f"net {top} has no driver")
            key = self.leaf_key(top)
            if key is not None:
                node = ("leaf",) + key
            else:
                name, pin = self.driver[top]
                instance = self.netlist.instances[name]
                inputs = self.library.inputs(instance["master"])
                pending = [input_net for input_pin, input_net in instance["pins"].items()
                           if input_pin in inputs and input_net not in numbers]
                if pending:
                    stack.extend(pending)
                    continue
                function = self.library.function(instance["master"], pin)
                node = (function,) + tuple(numbers[instance["pins"][input_pin]]
                                           for input_pin in sorted(instance["pins"]) if input_pin in inputs)
            numbers[top] = table.setdefault(node, len(table))
            stack.pop()
        return numbers[net]


def prime_cover(count, rows):
    """Cubes (care mask, values) that cover exactly the given rows of a function of count inputs."""
    cubes = {((1 << count) - 1, row) for row in rows}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for care, value in cubes:
            for index in range(count):
                bit = 1 << index
                if care & bit and not value & bit and (care, value | bit) in cubes:
                    merged.add((care & ~bit, value))
                    used.update({(care, value), (care, value | bit)})
        primes |= cubes - used
        cubes = merged
    cover = []
    left = set(rows)
    for care, value in sorted(primes, key=lambda cube: -bin(cube[0] ^ ((1 << count) - 1)).count("1")):
        covered = {row for row in left if row & care == value}
        if covered:
            cover.append((care, value))
            left -= covered
    return cover


class UnionProof:
    """Equality of a net of the changed netlist and a base net, by one SAT miter over both whole cones.

    Every base net is one variable wherever it appears: a net of the changed netlist that already stands for a
    base net is that base net's variable, and base cones are expanded through their gates down to registers,
    ports and macro outputs. A base gate input on an old net whose loads moved reads what those loads now read.
    Only an unsatisfiable miter proves; a satisfiable one, a time-out, an error or a cone over the gate limit
    leaves the pair unmatched."""

    def __init__(self, new, base, library, gate_limit, timeout):
        self.new = new
        self.base = base
        self.library = library
        self.gate_limit = gate_limit
        self.timeout = timeout
        self.covers = {}
        self.largest = 0
        self.seconds = 0.0

    def cover(self, master, pin, names):
        key = (master, pin, names)
        if key not in self.covers:
            code = compile(expression(self.library, master, pin), master, "eval")
            results = {row: eval(code, {"MASK": 1}, {"v": {name: (row >> index) & 1
                                                        for index, name in enumerate(names)}}) & 1
                       for row in range(1 << len(names))}
            self.covers[key] = [(care, value, output) for output in (0, 1)
                                for care, value in prime_cover(len(names), [row for row, result in results.items()
                                                                            if result == output])]
        return self.covers[key]

    def clauses(self, net, base_net, inverted, reused, root_constant, root_free):
        """The miter's clauses and variable count, or None where a cone passes the gate limit."""
        numbers = {}
        pending = []

        def variable(key):
            if key not in numbers:
                numbers[key] = len(numbers) + 1
            return numbers[key]

        def expanded(side, candidate):
            if (side, candidate) not in numbers:
                pending.append((side, candidate))
            return variable((side, candidate))

        zero = variable(("zero",))

        def base_value(candidate):
            key = self.base.leaf_key(candidate)
            if key is not None:
                return variable(("leaf", key))
            return expanded("base", candidate)

        def base_input(candidate):
            if candidate in root_constant:
                return -zero if root_constant[candidate] else zero
            if candidate in root_free:
                return variable(("free", candidate))
            return base_value(candidate)

        def new_value(candidate):
            if candidate in reused:
                kind, matched = reused[candidate]
                literal = base_value(matched)
                return -literal if kind == "complement" else literal
            key = self.new.leaf_key(candidate)
            if key is not None:
                return variable(("leaf", key))
            return expanded("new", candidate)

        first = new_value(net)
        second = base_value(base_net)
        if inverted:
            second = -second
        clauses = [[-zero], [first, second], [-first, -second]]
        gates = 0
        while pending:
            side, candidate = pending.pop()
            gates += 1
            if gates > self.gate_limit:
                return None
            model = self.base if side == "base" else self.new
            master, pin, inputs = model.gate(candidate)
            reader = base_input if side == "base" else new_value
            literals = [reader(input_net) for _, input_net in inputs]
            output = numbers[(side, candidate)]
            for care, value, result in self.cover(master, pin, tuple(input_pin for input_pin, _ in inputs)):
                clause = [-literal if value >> index & 1 else literal
                          for index, literal in enumerate(literals) if care >> index & 1]
                clause.append(output if result else -output)
                clauses.append(clause)
        return clauses, len(numbers), gates

    def equal(self, net, base_net, inverted, reused, root_constant, root_free):
        """'proved', 'differs', 'too large' or 'no answer'."""
        start = time.monotonic()
        try:
            return self.solve(net, base_net, inverted, reused, root_constant, root_free)
        finally:
            self.seconds += time.monotonic() - start

    def solve(self, net, base_net, inverted, reused, root_constant, root_free):
        try:
            built = self.clauses(net, base_net, inverted, reused, root_constant, root_free)
        except KeyError:
            # a net without a driver in either netlist
            return "no answer"
        if built is None:
            return "too large"
        clauses, count, gates = built
        self.largest = max(self.largest, gates)
        with tempfile.NamedTemporaryFile("w", suffix=".cnf") as cnf:
            cnf.write(f"p cnf {count} {len(clauses)}\n")
            cnf.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
            cnf.flush()
            try:
                answer = subprocess.run(["yices-sat", cnf.name], capture_output=True, text=True,
                                        timeout=self.timeout)
            except subprocess.TimeoutExpired:
                return "no answer"
        if answer.returncode == 0 and answer.stdout.strip() == "unsat":
            return "proved"
        if answer.returncode == 0 and answer.stdout.strip() == "sat":
            return "differs"
        return "no answer"


def make_stimuli(seed, words):
    """Random leaf values, half of them uniform and half close to one common value, so that wide compares of
    registers against each other are seen true too."""
    generator = random.Random(seed)
    mask = (1 << (64 * words)) - 1
    common = [generator.getrandbits(64) for _ in range(words)]
    rates = ([0] * (words // 2) + [3, 4, 5, 6, 8, 10] * words)[:words]
    cache = {}

    def stimulus(key):
        if key not in cache:
            local = random.Random(f"{seed}:{key}")
            value = 0
            for word, rate in enumerate(rates):
                if rate == 0:
                    bits = local.getrandbits(64)
                else:
                    flips = (1 << 64) - 1
                    for _ in range(rate):
                        flips &= local.getrandbits(64)
                    bits = common[word] ^ flips
                value |= bits << (64 * word)
            cache[key] = value
        return cache[key]

    return stimulus, mask


def read_registers(path):
    """Instance name to register name, from the synthesis register record."""
    registers = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                registers[fields[2]] = fields[0]
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist written from the routed database")
    parser.add_argument("--base-registers", action="append", required=True,
                        help="register record of the base synthesis, and of earlier changes that added registers")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--points", required=True, help="points that the RTL change touches (scripts/eco_points.py)")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--map", help="writes which base net or patch net stands for each net of the changed netlist")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--old-ref", help="elaborated JSON reference of the RTL before the change")
    parser.add_argument("--new-ref", help="elaborated JSON reference of the RTL after the change")
    parser.add_argument("--patterns", type=int, default=48, help="SAT-made simulation patterns per changed signal")
    parser.add_argument("--union-proof", action="store_true",
                        help="where the proof over cut nets fails for a net with base nets of equal values, "
                             "tries one SAT miter over both whole cones, every base net one shared variable")
    parser.add_argument("--union-gates", type=int, default=20000, help="gate limit of that miter")
    parser.add_argument("--union-seconds", type=float, default=15, help="time limit of each such proof")
    parser.add_argument("--reference-seconds", type=float, default=60,
                        help="time limit of the proof that a changed point's net computes the changed RTL's "
                             "function, before the point is built from base nets and gates of the changed RTL; a "
                             "point without an answer is patched from the changed netlist's cone instead, and 0 "
                             "builds every point from that cone")
    parser.add_argument("--held-term", action="append", default=[],
                        help="a changed signal bit that is patched only as a held term, never at base nets of its "
                             "whole old function (for a signal that synthesis merged into some of its readers)")
    arguments = parser.parse_args()

    base_netlist = Netlist(arguments.base)
    new_netlist = Netlist(arguments.new)
    if sorted(base_netlist.inputs) != sorted(new_netlist.inputs) or sorted(base_netlist.outputs) != sorted(new_netlist.outputs):
        print("FAIL the two netlists have different ports")
        return 1
    masters = {instance["master"] for netlist in (base_netlist, new_netlist) for instance in netlist.instances.values()}
    library = Library(arguments.lib, masters)
    base_registers = {}
    for path in arguments.base_registers:
        base_registers.update(read_registers(path))
    new_registers = read_registers(arguments.new_registers)
    base = Model(base_netlist, library, base_registers)
    new = Model(new_netlist, library, new_registers)

    table = {}
    base_values = base.structure(table)
    new_values = new.structure(table)

    # base nets by their structure, where the database still has their driver
    # The base is the routed database's own netlist, so a base net is taken exactly as the database computes
    # it. (The synthesized base netlist would not do: layout repairs move inverters and rebuild cones of logic,
    # and keep some gates under their old names with other functions.)
    in_database = set(base_netlist.instances)
    database_pins = {(name, pin): net for name, instance in base_netlist.instances.items()
                     for pin, net in instance["pins"].items()}
    database_reach = defaultdict(int)
    for net in database_pins.values():
        database_reach[net] += 1

    # base nets that read an old signal net change with it, so none of them stands for its old function
    excluded = set()

    def is_trusted(net):
        return net not in excluded

    # registers and macro pins of both netlists by name
    base_by_register = {register: name for name, register in base_registers.items()}
    new_by_register = {register: name for name, register in new_registers.items()}

    # Copies of a clock gate read the nets of its own inputs, and follow every change of the gate's pins.
    gate_copies = defaultdict(list)
    for name, instance in base_netlist.instances.items():
        match = GATE_COPY.match(name)
        if not match or not instance["master"].startswith("ICG"):
            continue
        original = base_netlist.instances.get(match.group(1))
        if original is None or not original["master"].startswith("ICG"):
            raise ValueError(f"clock gate {name} is named as a copy, but the base has no gate {match.group(1)}")
        gate_copies[match.group(1)].append(name)
    copy_names = {copy for copies in gate_copies.values() for copy in copies}

    def points(netlist, registers):
        found = {}
        for name, instance in netlist.instances.items():
            master = instance["master"]
            if not BOUNDARY.match(master) or (netlist is base_netlist and name in copy_names):
                continue
            key_name = registers.get(name, name) if FLOP.match(master) else name
            for pin, net in instance["pins"].items():
                if library.is_input(master, pin) and pin not in ("CLK", "clk", "SE", "SI"):
                    found[(key_name, pin)] = (name, net)
        return found

    base_points = points(base_netlist, base_registers)
    new_points = points(new_netlist, new_registers)

    # points that the RTL change touches, by their names in the netlists
    source_names = set(base_registers.values()) | set(new_registers.values())
    touched = set()
    unmapped = []
    signals = []
    through = defaultdict(set)
    point_lines = []

    def point_keys(fields):
        if fields[1] == "register":
            names = [fields[2]] + [alias for alias in fields[3].split("|") if alias] if fields[0] != "through" else [fields[2]]
            matches = [name for name in names if name in source_names]
            if not matches:
                # synthesis kept no flip-flop for this bit (constant, unread or joined with another)
                unmapped.append(fields[2])
            return {(name, "D") for name in matches}
        if fields[1] == "box":
            name, pin, index = fields[2], fields[3], int(fields[4])
            return {(name, pin), (name, f"{pin}[{index}]")}
        raise ValueError(f"output {fields[2]} changes, which a patch of register inputs can't mend")

    with open(arguments.points) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[1] == "signal":
                signals.append(fields[2])
            elif fields[0] == "through":
                for label in fields[-1].split("|"):
                    through[label] |= point_keys(fields)
            else:
                keys = point_keys(fields)
                touched |= keys
                point_lines.append((fields, keys))
    if signals and not (arguments.old_ref and arguments.new_ref):
        raise ValueError("changed signals need --old-ref and --new-ref")

    removed = sorted({key[0] for key in base_points if key not in new_points})
    compiled = {}
    truth_tables = {}

    def truth_table(master, pin, count):
        key = (master, pin)
        if key not in truth_tables:
            code = compile(expression(library, master, pin), master, "eval")
            truth_tables[key] = code
        return truth_tables[key]

    # SAT-made patterns
    # Random values seldom tell a wide stall term from its changed form, since nearly every sample stalls, so
    # each changed signal gets samples in which its old and new functions differ and samples of both old values.
    # Samples stay where neither reference bit may be x.
    references = {}
    patterns = []
    unchanged_signals = []
    proofs = {"tried": 0, "proved": 0, "too_large": 0, "by_sat": 0, "relieved": 0}
    union_outcomes = defaultdict(int)
    union_nets = 0
    union_matched = set()

    def signal_clauses(label, numbers):
        def variable(key):
            if key not in numbers:
                numbers[key] = len(numbers) + 1
            return numbers[key]
        clauses = []
        literals = []
        for side in ("old", "new"):
            reference = references[side]
            bit = reference.signal_bit(label)
            node, flag = reference.node(bit), reference.flag(bit)
            built, literal = reference.graph.clauses(
                [node], lambda key, side=side: variable((side,) + key if key[0] == "node" else key))
            flag_clauses, flag_literal = reference.graph.clauses(
                [flag], lambda key, side=side: variable((side, "flag") + key if key[0] == "node" else key))
            clauses += built + flag_clauses + [[-flag_literal(flag)]]
            literals.append(literal(node))
        return clauses, literals, variable

    if signals:
        for path in arguments.base_registers + [arguments.new_registers]:
            eco_points.read_record(path)
        register_pins = {}
        for path in arguments.base_registers + [arguments.new_registers]:
            register_pins.update(eco_reference.read_register_pins(path))
        references["old"] = eco_reference.Reference(arguments.old_ref, register_pins)
        references["new"] = eco_reference.Reference(arguments.new_ref, register_pins)
        generator = random.Random(7)
        for label in list(signals):
            if references["old"].signal_bit(label) is None or references["new"].signal_bit(label) is None:
                raise ValueError(f"no signal {label} in both references")
            numbers = {}
            clauses, (first, second), variable = signal_clauses(label, numbers)
            leaves = [key for key in numbers if key[0] == "leaf"]
            differ = [[first, second], [-first, -second]]
            if eco_reference.solve(clauses + differ, len(numbers)) is None:
                # written differently, computing the same
                unchanged_signals.append(label)
                signals.remove(label)
                continue
            goals = [differ, [[-first]], [[first]]]
            for index in range(arguments.patterns):
                goal = goals[index % 3]
                for share in (0.3, 0.1, 0.0):
                    fixed = [[variable(key) if generator.random() < 0.5 else -variable(key)]
                             for key in leaves if generator.random() < share]
                    model = eco_reference.solve(clauses + goal + fixed, len(numbers))
                    if model is not None:
                        patterns.append({key[1]: numbers[key] in model for key in leaves})
                        break
    random_stimulus, random_mask = make_stimuli(1, 32)
    random_bits = random_mask.bit_length()
    guided = {}
    for index, pattern in enumerate(patterns):
        for key, value in pattern.items():
            if value:
                guided[key] = guided.get(key, 0) | (1 << index)
    mask = random_mask | (((1 << len(patterns)) - 1) << random_bits)
    pattern_noise = random.Random(11)
    pattern_fill = {}

    def stimulus(key):
        # leaves outside every signal's cone take random values in the guided samples too
        if key not in pattern_fill:
            noise = pattern_noise.getrandbits(max(len(patterns), 1)) & ((1 << len(patterns)) - 1)
            seen = 0
            for index, pattern in enumerate(patterns):
                if key in pattern:
                    seen |= 1 << index
            pattern_fill[key] = (noise & ~seen) | guided.get(key, 0)
        return random_stimulus(key) | (pattern_fill[key] << random_bits)

    # simulation of both netlists from the same leaf values, for candidates of equal nets
    base_signature = {}
    new_signature = {}
    for net in base.driver:
        base.evaluate(net, base_signature, stimulus, mask, compiled)

    for original, copies in gate_copies.items():
        for copy in copies:
            for pin in ("ENA", "SE"):
                nets = [base_netlist.instances[name]["pins"].get(pin) for name in (original, copy)]
                if None in nets or base.evaluate(nets[0], base_signature, stimulus, mask, compiled) != \
                        base.evaluate(nets[1], base_signature, stimulus, mask, compiled):
                    raise ValueError(f"clock gate copy {copy} does not read what {original} reads at {pin}")

    def netlist_clauses(model, net, variable, side, gate_limit=60000, cut=None):
        """Clauses of a netlist cone down to its shared leaves (or to nets for which cut gives a literal);
        None where it is too large."""
        clauses = []
        seen = set()
        stack = [net]

        def literal(candidate):
            if cut is not None and candidate != net:
                found = cut(candidate)
                if found is not None:
                    return found
            key = model.leaf_key(candidate)
            if key is not None:
                return variable(("leaf", key))
            return variable((side, candidate))
        while stack:
            top = stack.pop()
            if top in seen or model.leaf_key(top) is not None:
                continue
            if cut is not None and top != net and cut(top) is not None:
                continue
            seen.add(top)
            if len(seen) > gate_limit:
                return None
            master, pin, inputs = model.gate(top)
            output = literal(top)
            input_literals = [literal(input_net) for _, input_net in inputs]
            code = truth_table(master, pin, len(inputs))
            names = [input_pin for input_pin, _ in inputs]
            for row in range(1 << len(names)):
                values = {name: (row >> index) & 1 for index, name in enumerate(names)}
                result = eval(code, {"MASK": 1}, {"v": values}) & 1
                clause = [-item if (row >> index) & 1 else item for index, item in enumerate(input_literals)]
                clause.append(output if result else -output)
                clauses.append(clause)
            stack.extend(input_net for _, input_net in inputs)
        return clauses, literal(net)

    proof_timeout = 20
    # old nets whose loads moved: to a constant, or to a new driver (a free value in a proof)
    root_constant = {}
    root_free = set()

    def proved_against(reference, node, flag, model, net, inverted, side, pairs=None, timeout=proof_timeout):
        """Whether a netlist net computes a reference node (or its complement), by SAT over the shared leaves
        and the pairs of reference nodes and nets already proved equal. None where the solver gave no answer."""
        numbers = {}

        def variable(key):
            if key not in numbers:
                numbers[key] = len(numbers) + 1
            return numbers[key]
        pairs = pairs or {}
        net_pairs = {pair_net: (index, pair_inverted) for index, (pair_net, pair_inverted) in pairs.items()}

        def reference_cut(index):
            return variable(("pair", index)) if index in pairs else None

        def netlist_cut(candidate):
            if candidate in net_pairs:
                index, pair_inverted = net_pairs[candidate]
                return -variable(("pair", index)) if pair_inverted else variable(("pair", index))
            # a base net behind an old net whose loads moved reads what those loads now read
            if model is base and candidate != net:
                if candidate in root_constant:
                    return -variable(("zero",)) if root_constant[candidate] else variable(("zero",))
                if candidate in root_free:
                    return variable(("free", candidate))
            return None
        reference_clauses, reference_literal = reference.graph.clauses(
            [node], lambda key: variable(("ref",) + key if key[0] == "node" else key), reference_cut)
        reference_clauses.append([-variable(("zero",))])
        flag_clauses, flag_literal = reference.graph.clauses(
            [flag], lambda key: variable(("flag",) + key if key[0] == "node" else key))
        reference_clauses += flag_clauses + [[-flag_literal(flag)]]
        built = netlist_clauses(model, net, variable, side, cut=netlist_cut)
        if built is None:
            proofs["too_large"] += 1
            return False
        clauses, literal = built
        first = reference_literal(node)
        second = -literal if inverted else literal
        proofs["tried"] += 1
        try:
            model_found = eco_reference.solve(reference_clauses + clauses + [[first, second], [-first, -second]],
                                              len(numbers), timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
        if model_found is None:
            proofs["proved"] += 1
            proofs["by_sat"] += 1
            return True
        if not pairs:
            return False
        # Over pairs of proved nets the solver may give values that no input gives, so a difference counts only
        # where the inputs of its answer, simulated, show it.
        def leaf_value(key):
            variable_number = numbers.get(("leaf", key))
            return 1 if variable_number is not None and variable_number in model_found else 0
        values = reference.graph.evaluate([node, flag], leaf_value, 1)
        netlist_value = model.evaluate(net, {}, leaf_value, 1, compiled) ^ (1 if inverted else 0)
        if values[flag] == 0 and values[node] != netlist_value:
            return False
        return None

    def proved_by_sweep(reference, node, flag, model, net, inverted, side, signatures, valid):
        """The proof above, first directly and, where that gives no answer, through the reference nodes of the
        cone that equal nets of the netlist's cone, proved one by one from the leaves."""
        direct = proved_against(reference, node, flag, model, net, inverted, side, timeout=10)
        if direct is not None:
            return direct
        cone = []
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen or model.leaf_key(top) is not None:
                continue
            seen.add(top)
            cone.append(top)
            stack.extend(input_net for _, input_net in model.gate(top)[2])
        by_value = {}
        for candidate in cone:
            value = signatures[candidate] & valid
            by_value.setdefault(value, (candidate, False))
            by_value.setdefault((mask ^ signatures[candidate]) & valid, (candidate, True))
        graph = reference.graph
        values = graph.evaluate([node], stimulus, mask, every=True)
        pairs = {}
        for index in graph.cone([node]):
            if graph.nodes[index][0] not in ("and", "xor") or index == node:
                continue
            match = by_value.get(values[index] & valid)
            if match is None or match[0] == net:
                continue
            if proved_against(reference, index, flag, model, match[0], match[1], side, pairs, timeout=5):
                pairs[index] = match
        return proved_against(reference, node, flag, model, net, inverted, side, pairs)

    # changed signals: the base nets of their old functions and the changed netlist's nets of their new ones
    fixes = []
    failed_signals = []
    outcomes = defaultdict(list)
    signal_candidate_limit = 48
    for net in new.driver:
        new.evaluate(net, new_signature, stimulus, mask, compiled)

    def matches(signatures, value, valid, model, limit):
        """Nets whose values agree with a reference value (or its complement) on the valid samples."""
        found = []
        for net, candidate in signatures.items():
            if model.leaf_key(net) is not None and model is base:
                continue
            masked = candidate & valid
            if masked == value & valid or masked == (mask ^ value) & valid:
                found.append((net, masked != value & valid))
                if len(found) >= limit:
                    break
        return found

    # A changed signal that no base net computes may still be the old signal with one of its own named terms held
    # at a constant (a term dropped from an OR or an AND). Where that term reaches nothing but the signal and base
    # nets compute it, their loads take the constant, and every net that read them computes its new function.
    old_readers = None

    def held_term(label, moved_labels):
        nonlocal old_readers
        reference = references["old"]
        design = reference.design
        module = reference.module
        start = reference.signal_bit(label)
        if not isinstance(start, int):
            return None
        if old_readers is None:
            old_readers = defaultdict(list)
            for name, cell in module["cells"].items():
                for pin, direction in cell["port_directions"].items():
                    if direction == "input":
                        for bit in cell["connections"][pin]:
                            if isinstance(bit, int):
                                old_readers[bit].append(name)
        output_bits = {bit for port in module["ports"].values() if port["direction"] == "output"
                       for bit in port["bits"] if isinstance(bit, int)}
        cone = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in cone or design.leaf(bit) is not None:
                continue
            cone.add(bit)
            _, name, _, _ = design.driver[bit]
            cell = module["cells"][name]
            stack.extend(input_bit for pin, direction in cell["port_directions"].items() if direction == "input"
                         for input_bit in cell["connections"][pin])

        def reaches_only_signal(bits):
            seen = set()
            stack = list(bits)
            while stack:
                bit = stack.pop()
                if bit in seen or bit == start:
                    continue
                seen.add(bit)
                if bit not in cone or bit in output_bits:
                    return False
                for name in old_readers.get(bit, []):
                    cell = module["cells"][name]
                    if not cell["type"].startswith("$") or cell["type"] in eco_reference.REGISTER_TYPES:
                        return False
                    stack.extend(output_bit for pin, direction in cell["port_directions"].items()
                                 if direction == "output" for output_bit in cell["connections"][pin]
                                 if isinstance(output_bit, int))
            return True

        # named terms of the old signal, by signal name, then the outputs of its unnamed cells: synthesis may
        # have merged every named term into the signal's readers, while a compare or a small AND of the cone
        # still stands as a net of its own
        groups = defaultdict(set)
        unnamed = defaultdict(set)
        for bit in cone:
            if bit == start:
                continue
            aliases = design.aliases.get(bit, [])
            for hidden, name in aliases:
                if not hidden:
                    groups[name.partition("[")[0]].add(bit)
            if aliases and all(hidden for hidden, _ in aliases):
                unnamed[aliases[0][1].partition("[")[0]].add(bit)
        order = sorted(groups, key=lambda item: (len(groups[item]), item))
        order += sorted((item for item in unnamed if item not in groups), key=lambda item: (len(unnamed[item]), item))
        groups.update({item: bits for item, bits in unnamed.items() if item not in groups})
        # Both references are built into one graph, so that what the change leaves alike is one node on both sides
        # and the proof below is short. The other changed signals whose loads move take their new functions on
        # the old side too.
        old_side = eco_reference.Reference(arguments.old_ref, register_pins)
        new_side = eco_reference.Reference(arguments.new_ref, register_pins)
        new_side.graph = old_side.graph
        graph = old_side.graph
        old_node, old_flag = old_side.node(start), old_side.flag(start)
        new_bit = new_side.signal_bit(label)
        new_node, new_flag = new_side.node(new_bit), new_side.flag(new_bit)
        new_cone = set(graph.cone([new_node]))
        substitutes = {}
        for other in moved_labels:
            old_other, new_other = old_side.signal_bit(other), new_side.signal_bit(other)
            if old_other is None or new_other is None:
                return None
            old_other_node, new_other_node = old_side.node(old_other), new_side.node(new_other)
            if old_other_node == new_other_node:
                continue
            # the graph folds a double complement, so a complement is held at its input
            old_other_node, sign = plain_node(graph, old_other_node)
            if old_other_node in new_cone or old_other_node < 2:
                return None
            substitutes[old_other_node] = (new_other_node, sign)
        for group in order:
            bits = sorted(groups[group])
            if not reaches_only_signal(bits):
                continue
            term_nodes = dict(plain_node(graph, old_side.node(bit)) for bit in bits)
            # the term is held on the old side alone
            if set(term_nodes) & new_cone or set(term_nodes) & {0, 1} or set(term_nodes) & set(substitutes):
                continue
            for constant in (0, 1):
                numbers = {}

                def variable(key):
                    if key not in numbers:
                        numbers[key] = len(numbers) + 1
                    return numbers[key]

                def node_literal(index):
                    node = graph.nodes[index]
                    if node[0] == "not":
                        return -node_literal(node[1])
                    if node[0] == "in":
                        return variable(("leaf", node[1]))
                    return variable(("node", index))
                held = variable(("held",))

                def cut(index):
                    if index in term_nodes:
                        return held * term_nodes[index]
                    if index in substitutes:
                        node, sign = substitutes[index]
                        return node_literal(node) * sign
                    return None
                value_clauses, value_literal = graph.clauses(
                    [old_node, new_node] + sorted({node for node, _ in substitutes.values()}), variable, cut)
                flag_clauses, flag_literal = graph.clauses(
                    [old_flag, new_flag], lambda key: variable(("flag",) + key if key[0] == "node" else key))
                first = value_literal(old_node)
                second = value_literal(new_node)
                clauses = value_clauses + flag_clauses + [[-flag_literal(old_flag)], [-flag_literal(new_flag)],
                                                          [held if constant else -held],
                                                          [first, second], [-first, -second]]
                try:
                    if eco_reference.solve(clauses, len(numbers), timeout=30) is not None:
                        continue
                except (subprocess.TimeoutExpired, RuntimeError):
                    continue
                print(f"  {label} is its old function with {group} held at {constant}")
                # base nets of the term's old function, each proved
                found = []
                for bit in bits:
                    node, flag = reference.node(bit), reference.flag(bit)
                    values = reference.graph.evaluate([node, flag], stimulus, mask)
                    value, valid = values[node], mask ^ values[flag]
                    proved = []
                    for net, inverted in [(net, inverted) for net, inverted in
                                          matches(base_signature, value, valid, base, 100000)
                                          if base.driver[net][0] in in_database][:signal_candidate_limit]:
                        outcome = proved_by_sweep(reference, node, flag, base, net, inverted, "base",
                                                  base_signature, valid)
                        outcomes[label].append((net, "term proved" if outcome else "term differs"
                                                if outcome is False else "term no answer"))
                        if outcome:
                            proved.append((net, inverted))
                    proved = [(net, inverted) for net, inverted in proved
                              if not (len(base.gate(net)[2]) == 1 and base.gate(net)[2][0][1] in
                                      {item for item, _ in proved})]
                    if not proved or any(net in base_netlist.outputs for net, _ in proved):
                        found = None
                        break
                    found.append((bit, proved))
                if not found:
                    print(f"  no base net for every bit of {group}")
                    continue
                held_value = mask if constant else 0
                held_terms.append((label, group, constant))
                held_bits.extend((bit, constant) for bit, _ in found)
                held_roots.update(net for _, roots in found for net, _ in roots)
                return [(f"{label} at {design.names.get(bit, group)}", roots, (("constant", constant), False),
                         held_value) for bit, roots in found]
        return None

    held_terms = []
    held_roots = set()
    held_bits = []
    unmatched = []

    def relieved_points():
        old_side = eco_reference.Reference(arguments.old_ref, register_pins)
        new_side = eco_reference.Reference(arguments.new_ref, register_pins)
        new_side.graph = old_side.graph
        graph = old_side.graph
        cuts = {}
        for label, _, _, _ in fixes:
            if label in signals:
                node, sign = plain_node(graph, old_side.node(old_side.signal_bit(label)))
                cuts[node] = ("node", new_side.node(new_side.signal_bit(label)), sign)
        for bit, constant in held_bits:
            node, sign = plain_node(graph, old_side.node(bit))
            cuts[node] = ("constant", constant, sign)
        targets = sorted({value[1] for value in cuts.values() if value[0] == "node"})

        def register_bits(side):
            found = {}
            for name, cell in side.module["cells"].items():
                if cell["type"] in eco_reference.REGISTER_TYPES:
                    for index, bit in enumerate(cell["connections"]["Q"]):
                        pins = {pin: bits[index] if len(bits) > 1 else bits[0]
                                for pin, bits in cell["connections"].items() if pin not in ("Q", "CLK")}
                        found[side.design.names.get(bit)] = (cell["type"], pins)
            return found
        old_registers, new_registers = register_bits(old_side), register_bits(new_side)

        def pairs_of(fields):
            if fields[1] == "register":
                old_entry, new_entry = old_registers.get(fields[2]), new_registers.get(fields[2])
                if old_entry is None or new_entry is None or old_entry[0] != new_entry[0] \
                        or set(old_entry[1]) != set(new_entry[1]):
                    return None
                return [(old_entry[1][pin], new_entry[1][pin]) for pin in sorted(old_entry[1])]
            if fields[1] == "box":
                name, pin, index = fields[2], fields[3], int(fields[4])
                old_cell, new_cell = old_side.module["cells"].get(name), new_side.module["cells"].get(name)
                if old_cell is None or new_cell is None:
                    return None
                return [(old_cell["connections"][pin][index], new_cell["connections"][pin][index])]
            return None

        def equal(old_bit, new_bit):
            old_node, old_flag = old_side.node(old_bit), old_side.flag(old_bit)
            new_node, new_flag = new_side.node(new_bit), new_side.flag(new_bit)
            if set(graph.cone([new_node])) & set(cuts):
                return False
            numbers = {}

            def variable(key):
                if key not in numbers:
                    numbers[key] = len(numbers) + 1
                return numbers[key]

            def node_literal(index):
                node = graph.nodes[index]
                if node[0] == "not":
                    return -node_literal(node[1])
                if node[0] == "in":
                    return variable(("leaf", node[1]))
                return variable(("node", index))
            zero = variable(("zero",))

            def cut(index):
                if index not in cuts:
                    return None
                kind, value, sign = cuts[index]
                if kind == "constant":
                    return (-zero if value else zero) * sign
                return node_literal(value) * sign
            value_clauses, value_literal = graph.clauses([old_node, new_node] + targets, variable, cut)
            flag_clauses, flag_literal = graph.clauses(
                [old_flag, new_flag], lambda key: variable(("flag",) + key if key[0] == "node" else key))
            first, second = value_literal(old_node), value_literal(new_node)
            clauses = value_clauses + flag_clauses + [[-zero], [-flag_literal(old_flag)], [-flag_literal(new_flag)],
                                                      [first, second], [-first, -second]]
            try:
                return eco_reference.solve(clauses, len(numbers), timeout=20) is None
            except (subprocess.TimeoutExpired, RuntimeError):
                return False

        found = set()
        for fields, _ in point_lines:
            if fields[0] != "changed":
                continue
            pairs = pairs_of(fields)
            if pairs is None:
                continue
            try:
                if all(equal(old_bit, new_bit) for old_bit, new_bit in pairs
                       if isinstance(old_bit, int) or isinstance(new_bit, int)):
                    found.add((fields[0], fields[1]) + tuple(fields[2:]))
            except ValueError:
                continue
        print(f"changed points relieved by the moved signals: {len(found)} of "
              f"{sum(1 for fields, _ in point_lines if fields[0] == 'changed')}")
        proofs["relieved"] = len(found)
        return found


    unknown = [label for label in arguments.held_term if label not in signals]
    if unknown:
        print(f"FAIL held terms that are no changed signal bit: {' '.join(unknown)}")
        return 1
    for label in signals:
        if label in arguments.held_term:
            print(f"signal {label}: patched as a held term only")
            unmatched.append((label, 0, False))
            continue
        sides = {}
        for side in ("old", "new"):
            reference = references[side]
            bit = reference.signal_bit(label)
            node, flag = reference.node(bit), reference.flag(bit)
            values = reference.graph.evaluate([node, flag], stimulus, mask)
            sides[side] = (node, flag, values[node], mask ^ values[flag])
        old_node, old_flag, old_value, old_valid = sides["old"]
        new_node, new_flag, new_value, new_valid = sides["new"]
        roots = []
        matched = set()
        candidates_old = [(net, inverted) for net, inverted in matches(base_signature, old_value, old_valid, base,
                                                                       100000)
                          if base.driver[net][0] in in_database]
        print(f"signal {label}: {len(candidates_old)} base nets of equal values")
        for net, inverted in candidates_old[:signal_candidate_limit]:
            outcome = proved_by_sweep(references["old"], old_node, old_flag, base, net, inverted, "base",
                                      base_signature, old_valid)
            outcomes[label].append((net, "proved" if outcome else "differs" if outcome is False else "no answer"))
            if outcome:
                matched.add(net)
                roots.append((net, inverted))
        # a buffer or inverter of a matched net follows its input
        roots = [(net, inverted) for net, inverted in roots
                 if not (len(base.gate(net)[2]) == 1 and base.gate(net)[2][0][1] in matched)]
        driver = None
        if new_value & new_valid in (0, new_valid):
            constant = 1 if new_value & new_valid else 0
            numbers = {}
            clauses, (_, second), _ = signal_clauses(label, numbers)
            if eco_reference.solve(clauses + [[-second] if constant else [second]], len(numbers)) is None:
                driver = (("constant", constant), False)
        else:
            for net, inverted in matches(new_signature, new_value, new_valid, new, signal_candidate_limit):
                if proved_by_sweep(references["new"], new_node, new_flag, new, net, inverted, "new",
                                   new_signature, new_valid):
                    driver = (net, inverted)
                    break
        print(f"  old nets {len(roots)}, new driver {driver}")
        if not roots or driver is None or any(net in base_netlist.outputs for net, _ in roots):
            unmatched.append((label, len(roots), driver is not None))
            continue
        fixes.append((label, roots, driver, new_value))

    # signals without a pair of nets: a held term, else the registers behind them
    # the signals named as held terms first, so that the others' proofs take their new functions
    unmatched.sort(key=lambda item: item[0] not in arguments.held_term)
    for label, root_count, driver_found in unmatched:
        held = held_term(label, [fix[0] for fix in fixes if fix[0] in signals]
                         + [term[0] for term in held_terms if term[0] != label])
        if held is not None:
            fixes.extend(held)
            continue
        failed_signals.append((label, root_count, driver_found))

    # A changed point whose new function is its old one once the moved signals have their new functions and
    # the held terms their constants needs no patch of its own (its logic was only written differently).
    relieved = relieved_points() if fixes else set()
    touched = set()
    for fields, keys in point_lines:
        if (fields[0], fields[1]) + tuple(fields[2:]) not in relieved:
            touched |= keys
    for label, _, _ in failed_signals:
        touched |= through.get(label, set())

    # the fan-out of every old net, which the move changes
    stack = [net for _, roots, _, _ in fixes for net, _ in roots]
    while stack:
        net = stack.pop()
        if net in excluded:
            continue
        excluded.add(net)
        for name, _ in base.loads.get(net, []):
            if BOUNDARY.match(base_netlist.instances[name]["master"]):
                continue
            stack.extend(output for pin, output in base_netlist.instances[name]["pins"].items()
                         if library.is_output(base_netlist.instances[name]["master"], pin))
    # An old net keeps its own function, since only its loads move, and the patch may read it where the changed
    # netlist needs that function elsewhere. The nets that read it compute their new functions, which the patch
    # may read too: their values below are those of the patched base, and a proof takes each old net as what
    # its loads now read (a constant, or a free value where it is a new driver).
    for _, roots, (driver_net, _), _ in fixes:
        for net, inverted in roots:
            if driver_net[0] == "constant":
                root_constant[net] = driver_net[1] ^ (1 if inverted else 0)
            else:
                root_free.add(net)
    held_roots.update(root_constant)
    held_roots.update(root_free)
    excluded -= held_roots

    # the base with the old nets carrying the new functions
    patched_signature = {}
    for _, roots, _, new_value in fixes:
        for net, inverted in roots:
            patched_signature[net] = new_value ^ (mask if inverted else 0)

    def patched(net):
        return base.evaluate(net, patched_signature, stimulus, mask, compiled)

    def current(net):
        """A base net's values once the loads of the old nets have moved."""
        return base_signature[net] if net in held_roots else patched(net)

    # points whose patched function still differs from the changed netlist's, and those that the RTL
    # change touches apart from the signals
    changed = []
    fixed_by_signals = 0
    unlisted = 0
    for key, (new_name, new_net) in sorted(new_points.items()):
        if key not in base_points:
            changed.append((key, "new"))
            continue
        base_net = base_points[key][1]
        if new_net not in new.driver or base_net not in base.driver:
            if key in touched:
                changed.append((key, "changed"))
            continue
        differs = new.evaluate(new_net, new_signature, stimulus, mask, compiled) != patched(base_net)
        # A touched point keeps its own patch: simulation alone cannot show that the moved signals mend it, since
        # a rare difference of the signal may seldom reach the point.
        if key in touched:
            if new_values.get(new_net) != base_values.get(base_net) or base_net in excluded or differs:
                changed.append((key, "changed"))
        elif differs:
            # A point that the RTL change does not touch may still differ where the RTL leaves a value open
            # (an index past the end of an array), since the two syntheses may choose differently there.
            changed.append((key, "changed"))
            if key not in touched:
                unlisted += 1

    for label in {label for label, _, _, _ in fixes} | {label for label, _, _ in held_terms}:
        fixed_by_signals += len(through.get(label, set()))

    # outputs of the netlist must keep their values, which simulation shows here and the equivalence check proves
    output_misses = []
    for port in new_netlist.outputs:
        if port.startswith("scan_out"):
            continue
        if port not in new.driver or port not in base.driver:
            output_misses.append(port)
        elif new.evaluate(port, new_signature, stimulus, mask, compiled) != patched(port):
            output_misses.append(port)

    by_value = {}
    for net, value in base_values.items():
        name, _ = base.driver[net]
        if (name != "" and name not in in_database) or not is_trusted(net):
            continue
        by_value.setdefault(value, net)

    candidates = defaultdict(list)
    for net in base_signature:
        name, _ = base.driver[net]
        if name != "" and name not in in_database:
            continue
        if base.leaf_key(net) is not None:
            continue
        value = current(net)
        for key in (value, mask ^ value):
            if len(candidates[key]) < 8:
                candidates[key].append(net)

    # base nets of the shared leaves, and the output nets of each base gate
    base_leaf_net = {}
    base_outputs = defaultdict(list)
    for net, (name, _) in base.driver.items():
        key = base.leaf_key(net)
        if key is not None:
            base_leaf_net[key] = net
        elif name:
            base_outputs[name].append(net)

    # the patch: gates of the new netlist behind nets that the base does not have
    patch_nets = {}
    reused = {}
    reuse_targets = set()
    repurposed = set()
    leaves = {}
    # cuts of up to 16 nets are compared exhaustively, larger ones up to 96 nets by a SAT solver
    truth_limit = 16
    sat_limit = 96
    cone_limit = 400

    def sat_equal(net, base_net, inverted, new_gates, base_gates, new_cut, base_cut):
        """A miter of the two cones over their shared cut nets, which a SAT solver must find unsatisfiable."""
        numbers = {}
        clauses = []

        def variable(key):
            if key not in numbers:
                numbers[key] = len(numbers) + 1
            return numbers[key]

        def literal(model, side, candidate, cut):
            found = cut(candidate)
            if found is not None:
                value = variable(("cut", found[0], found[1]))
                return -value if found[2] else value
            return variable((side, candidate))

        for model, side, gates, cut in ((new, "new", new_gates, new_cut), (base, "base", base_gates, base_cut)):
            for gate_net in gates:
                master, pin, inputs = model.gate(gate_net)
                output = variable((side, gate_net))
                inputs_literals = [literal(model, side, input_net, cut) for _, input_net in inputs]
                code = truth_table(master, pin, len(inputs))
                names = [input_pin for input_pin, _ in inputs]
                for row in range(1 << len(names)):
                    values = {name: (row >> index) & 1 for index, name in enumerate(names)}
                    result = eval(code, {"MASK": 1}, {"v": values}) & 1
                    clause = [-lit if (row >> index) & 1 else lit for index, lit in enumerate(inputs_literals)]
                    clause.append(output if result else -output)
                    clauses.append(clause)
        first = literal(new, "new", net, lambda candidate: None)
        second = literal(base, "base", base_net, lambda candidate: None)
        if inverted:
            second = -second
        for key, number in numbers.items():
            if key[:2] == ("cut", "const"):
                clauses.append([number] if key[2] else [-number])
        clauses.append([first, second])
        clauses.append([-first, -second])
        with tempfile.NamedTemporaryFile("w", suffix=".cnf") as cnf:
            cnf.write(f"p cnf {len(numbers)} {len(clauses)}\n")
            for clause in clauses:
                cnf.write(" ".join(str(item) for item in clause) + " 0\n")
            cnf.flush()
            try:
                answer = subprocess.run(["yices-sat", cnf.name], capture_output=True, text=True, timeout=60)
            except subprocess.TimeoutExpired:
                return False
        # anything but a clear unsat, an error included, leaves the nets unmatched
        return answer.returncode == 0 and answer.stdout.strip() == "unsat"

    def cut_cone(model, net, is_cut, gate_limit, cut_limit):
        """Gates from a net back to cut nets, and the cut nets reached; None where the cone is too large."""
        gates = []
        cuts = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            variable = is_cut(top)
            if variable is not None:
                cuts.add(variable)
                continue
            gates.append(top)
            if len(gates) > gate_limit or len(cuts) > cut_limit:
                return None, None
            _, _, inputs = model.gate(top)
            stack.extend(input_net for _, input_net in inputs)
        return gates, cuts

    def prove(net, base_net, inverted):
        """Exhaustive comparison of two cones over the cut nets that both reach."""
        def new_cut(candidate):
            if candidate in reused:
                kind, matched = reused[candidate]
                return ("base", matched, kind == "complement")
            if candidate in leaves:
                return ("leaf", leaves[candidate], False)
            return None
        new_gates, new_cuts = cut_cone(new, net, new_cut, cone_limit, sat_limit)
        if new_gates is None:
            return False
        wanted = {(kind, item) for kind, item, _ in new_cuts}

        def base_cut(candidate):
            if candidate != base_net and candidate in root_constant:
                return ("const", root_constant[candidate], False)
            if candidate != base_net and candidate in root_free:
                return ("free", candidate, False)
            if ("base", candidate) in wanted and candidate != base_net:
                return ("base", candidate, False)
            key = base.leaf_key(candidate)
            if key is not None:
                return ("leaf", key, False)
            return None
        base_gates, base_cuts = cut_cone(base, base_net, base_cut, cone_limit, sat_limit)
        if base_gates is None:
            return False
        variables = sorted({(kind, item) for kind, item, _ in new_cuts | base_cuts}, key=str)
        if len(variables) > sat_limit:
            proofs["too_large"] += 1
            return False
        if len(variables) > truth_limit:
            proofs["tried"] += 1
            if sat_equal(net, base_net, inverted, new_gates, base_gates, new_cut, base_cut):
                proofs["proved"] += 1
                proofs["by_sat"] += 1
                return True
            return False
        size = 1 << len(variables)
        full = (1 << size) - 1
        patterns = {}
        for index, variable in enumerate(variables):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, size, 2 << index):
                pattern |= block << start
            patterns[variable] = pattern
        for variable in variables:
            if variable[0] == "const":
                patterns[variable] = full if variable[1] else 0

        def new_leaf(candidate):
            cut = new_cut(candidate)
            if cut is None:
                return None
            value = patterns[(cut[0], cut[1])]
            return ("value", full ^ value if cut[2] else value)

        def base_leaf(candidate):
            cut = base_cut(candidate)
            if cut is None:
                return None
            return ("value", patterns[(cut[0], cut[1])])
        proofs["tried"] += 1
        new_value = new.evaluate(net, {}, lambda key: key[1], full, compiled, stop=new_leaf)
        base_value = base.evaluate(base_net, {}, lambda key: key[1], full, compiled, stop=base_leaf)
        if inverted:
            base_value ^= full
        if new_value == base_value:
            proofs["proved"] += 1
            return True
        return False

    union = UnionProof(new, base, library, arguments.union_gates, arguments.union_seconds) \
        if arguments.union_proof else None

    def union_match(net, value, tried):
        """The fallback proof over both whole cones, for the candidates of equal values that the proof over
        cut nets did not match."""
        nonlocal union_nets
        tried = [base_net for base_net in tried if base_net not in repurposed]
        if tried:
            union_nets += 1
        for base_net in tried:
            inverted = current(base_net) != value
            outcome = union.equal(net, base_net, inverted, reused, root_constant, root_free)
            union_outcomes[outcome] += 1
            if sum(union_outcomes.values()) % 250 == 0:
                print(f"  proofs over both whole cones: {dict(union_outcomes)}", flush=True)
            if outcome == "proved":
                reused[net] = ("complement" if inverted else "same", base_net)
                reuse_targets.add(base_net)
                union_matched.add(net)
                return True
        return False

    def resolve(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in reused or net in leaves or net in patch_nets:
                stack.pop()
                continue
            key = new.leaf_key(net)
            if key is not None:
                leaves[net] = key
                stack.pop()
                continue
            number = new_values[net]
            if number in by_value and by_value[number] not in repurposed:
                reused[net] = ("same", by_value[number])
                reuse_targets.add(by_value[number])
                stack.pop()
                continue
            _, _, inputs = new.gate(net)
            pending = [input_net for _, input_net in inputs
                       if not (input_net in reused or input_net in leaves or input_net in patch_nets)]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            value = new.evaluate(net, new_signature, stimulus, mask, compiled)
            matched = False
            # first the base gates that read what this gate's inputs became, then any net of equal values
            nearby = []
            for _, input_net in inputs:
                image = reused[input_net][1] if input_net in reused else base_leaf_net.get(leaves.get(input_net))
                if image is None:
                    continue
                for load_name, _ in base.loads.get(image, [])[:32]:
                    if load_name not in in_database:
                        continue
                    for output in base_outputs.get(load_name, []):
                        signature = current(output) if output in base_signature else None
                        if signature in (value, mask ^ value) and output not in nearby:
                            nearby.append(output)
            for base_net in nearby[:6] + [item for item in candidates.get(value, [])[:3] if item not in nearby]:
                if base_net in repurposed:
                    continue
                inverted = current(base_net) != value
                if prove(net, base_net, inverted):
                    reused[net] = ("complement" if inverted else "same", base_net)
                    reuse_targets.add(base_net)
                    matched = True
                    break
            if not matched and union is not None:
                matched = union_match(net, value, nearby[:6] + [item for item in candidates.get(value, [])[:3]
                                                                if item not in nearby])
            if not matched:
                patch_nets[net] = None

    # Where a changed net and the base net at the same place are driven by gates of one function, and the base
    # gate feeds nothing else, the base gate stays and only its inputs that differ are rewired.
    rewires = []
    kept_points = set()
    # A base gate that gets new inputs computes a new function, so its output can no longer stand for the old
    # one, and a net that already stands for an old function keeps its gate as it is.

    def descend(net, base_net, depth):
        if net in reused and reused[net] == ("same", base_net):
            return True
        if depth > 8 or net not in new.driver or new.leaf_key(net) is not None:
            return False
        if base_net not in base.driver or base.leaf_key(base_net) is not None:
            return False
        base_name, base_pin = base.driver[base_net]
        if base_name == "" or base_name not in in_database or len(base.loads.get(base_net, [])) != 1:
            return False
        if not all(is_trusted(base_input) for _, base_input in base.gate(base_net)[2]):
            return False
        # in the database too the gate must feed one pin, since layout repairs may have shared its output
        if database_reach.get(database_pins.get((base_name, base_pin)), 0) != 2:
            return False
        master, pin, inputs = new.gate(net)
        base_master, _, base_inputs = base.gate(base_net)
        if library.function(master, pin) != library.function(base_master, base_pin):
            return False
        if [input_pin for input_pin, _ in inputs] != [input_pin for input_pin, _ in base_inputs]:
            return False
        # Layout repairs swap the inputs of like pins and put buffers in front of them, so a pin is rewired
        # only where the database still connects it as synthesis did.
        for input_pin, base_input in base_inputs:
            driver_name, driver_pin = base.driver[base_input]
            expected = driver_pin if driver_name == "" else database_pins.get((driver_name, driver_pin))
            if expected is None or database_pins.get((base_name, input_pin)) != expected:
                return False
        if base_net in reuse_targets or base_net in held_roots or not is_trusted(base_net):
            return False
        repurposed.add(base_net)
        for (input_pin, input_net), (_, base_input) in zip(inputs, base_inputs):
            resolve(input_net)
            if input_net in reused and reused[input_net] == ("same", base_input):
                continue
            if descend(input_net, base_input, depth + 1):
                continue
            rewires.append((base_name, input_pin, input_net))
        return True

    for _, _, (driver_net, _), _ in fixes:
        if driver_net[0] != "constant":
            resolve(driver_net)

    # Changed points built from the changed RTL itself: the point's function as elaborated, taken from its top
    # down to the highest nodes that nets of the patched base compute (each proved), and the few gates between
    # written as new cells. A point whose logic would take more gates than the limit is left to the copy of the
    # changed netlist's gates below.
    reference_lines = []
    reference_points = {}
    reference_cells = []
    reference_nets = {}
    reference_limit = 200
    base_by_current = {}
    if references and arguments.new_ref:
        for net in base_signature:
            name, _ = base.driver[net]
            if name != "" and name not in in_database:
                continue
            value = current(net)
            base_by_current.setdefault(value, []).append((net, False))
            base_by_current.setdefault(mask ^ value, []).append((net, True))
        new_reference = references["new"]
        new_graph = new_reference.graph
        new_register_cells = {}
        for name, cell in new_reference.module["cells"].items():
            if cell["type"] in eco_reference.REGISTER_TYPES:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    new_register_cells[new_reference.design.names.get(bit)] = (cell, index)

    def register_function(label):
        """The next state of a register bit as a node, with enable and synchronous reset folded in."""
        entry = new_register_cells.get(label)
        if entry is None:
            return None
        cell, index = entry

        def pin_bit(pin):
            bits = cell["connections"][pin]
            return bits[index] if len(bits) > 1 else bits[0]
        kind = cell["type"]
        if kind not in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"):
            return None
        node = new_reference.node(pin_bit("D"))
        flags = [new_reference.flag(pin_bit("D"))]
        q_node = new_reference.node(cell["connections"]["Q"][index])
        if kind in ("$sdffce",):
            return None
        # the enable may sit in a clock gate of the netlist instead, so the data path alone is a second choice
        variants = [node]
        if kind in ("$dffe", "$sdffe"):
            enable = new_reference.node(pin_bit("EN"))
            flags.append(new_reference.flag(pin_bit("EN")))
            if not eco_reference.parameter(cell, "EN_POLARITY", 1):
                enable = new_graph.inv(enable)
            variants = [new_graph.mux(enable, q_node, node), node]
        if kind in ("$sdff", "$sdffe"):
            reset = new_reference.node(pin_bit("SRST"))
            flags.append(new_reference.flag(pin_bit("SRST")))
            if not eco_reference.parameter(cell, "SRST_POLARITY", 1):
                reset = new_graph.inv(reset)
            reset_value = (eco_reference.parameter(cell, "SRST_VALUE") >> index) & 1
            variants = [new_graph.mux(reset, variant, 1 if reset_value else 0) for variant in variants]
        return variants, new_graph.any_of(flags)

    def base_reference_item(net, inverted):
        name, pin = base.driver[net]
        item = ("port", pin) if name == "" else ("pin", name, pin)
        return ("inverted",) + item if inverted else item

    def reference_patch(key):
        """Tcl references of the point's new function built on base nets, or None."""
        key_name, pin = key
        point_node = None
        if (key_name, pin) in base_points and pin == "D" and FLOP.match(
                base_netlist.instances[base_points[key][0]]["master"]):
            made = register_function(key_name)
            if made is None:
                return None
            variants, point_flag = made
        elif pin in ("ENA",):
            cell = new_reference.module["cells"].get(key_name)
            if cell is None or pin not in cell["connections"] or len(cell["connections"][pin]) != 1:
                return None
            variants = [new_reference.node(cell["connections"][pin][0])]
            point_flag = new_reference.flag(cell["connections"][pin][0])
        else:
            return None
        # the point's function must be what the changed netlist computes there
        new_net = new_points[key][1]
        new_value = new.evaluate(new_net, new_signature, stimulus, mask, compiled)
        # The elaborated RTL reads an x as 0, and synthesis may have chosen otherwise there, so the point's
        # function must equal the changed netlist's on every sample and the nodes taken from the base are proved
        # equal on every input, an x of the RTL included.
        for point_node in variants:
            values = new_graph.evaluate([point_node], stimulus, mask)
            valid = mask
            if new_value == values[point_node]:
                break
        else:
            return None
        if not proved_against(new_reference, point_node, 0, new, new_net, False, "new",
                              timeout=arguments.reference_seconds):
            return None
        every = new_graph.evaluate([point_node], stimulus, mask, every=True)
        by_valid = {}
        for value, entries in base_by_current.items():
            by_valid.setdefault(value & valid, []).extend(entries)
        cuts = {}
        inner = []
        stack = [point_node]
        seen = set()
        while stack:
            index = stack.pop()
            if index in seen or index < 2:
                continue
            seen.add(index)
            node = new_graph.nodes[index]
            if node[0] == "not":
                stack.append(node[1])
                continue
            if node[0] == "in":
                leaf = node[1]
                if leaf[0] == "register" and leaf[1] in base_by_register:
                    cuts[index] = ("pin", base_by_register[leaf[1]], leaf[2])
                elif leaf[0] == "port":
                    cuts[index] = ("port", leaf[1])
                elif leaf[0] == "instance" and leaf[1] in base_netlist.instances:
                    cuts[index] = ("pin", leaf[1], leaf[2])
                else:
                    return None
                continue
            if index in reference_nets:
                continue
            value = every[index]
            found = None
            for net, inverted in by_valid.get(value & valid, [])[:4] if index != point_node else []:
                if net in base_netlist.outputs:
                    continue
                if proved_against(new_reference, index, 0, base, net, inverted, "base", timeout=10):
                    found = base_reference_item(net, inverted)
                    break
            if found is not None:
                cuts[index] = found
                continue
            if node[0] not in ("and", "xor"):
                return None
            inner.append(index)
            if len(inner) > reference_limit:
                return None
            stack.extend(node[1:])
        # gates from the leaves up
        made = []

        def item_of(index):
            if index == 0 or index == 1:
                return ("constant", index)
            node = new_graph.nodes[index]
            if node[0] == "not":
                inner_item = item_of(node[1])
                if inner_item[0] == "constant":
                    return ("constant", 1 - inner_item[1])
                if inner_item[0] == "inverted":
                    return inner_item[1:]
                return ("inverted",) + inner_item
            if index in cuts:
                return cuts[index]
            return ("patch", reference_nets[index])
        for index in sorted(inner):
            node = new_graph.nodes[index]
            name = f"{arguments.prefix}_ref_cell_{len(reference_cells)}"
            net_name = f"{arguments.prefix}_ref_net_{len(reference_cells)}"
            master = "AND2x2_ASAP7_75t_R" if node[0] == "and" else "XOR2xp5_ASAP7_75t_R"
            reference_cells.append(name)
            reference_nets[index] = net_name
            made.append((name, master, net_name, [(input_pin, item_of(child))
                                                  for input_pin, child in zip(("A", "B"), node[1:])]))
        reference_lines.extend(made)
        return item_of(point_node)

    for key, kind in changed:
        new_name, new_net = new_points[key]
        if new_net not in new.driver:
            continue
        if kind == "changed" and references and arguments.new_ref and arguments.reference_seconds > 0:
            made = reference_patch(key)
            if made is not None:
                reference_points[key] = made
                continue
        if kind == "changed" and key[0] not in gate_copies and descend(new_net, base_points[key][1], 0):
            kept_points.add(key)
            continue
        resolve(new_net)

    # gates that the points and rewires still need, in order from the leaves
    patch_cells = {}
    order = []
    needed = set()
    stack = [new_points[key][1] for key, _ in changed if new_points[key][1] in patch_nets and key not in kept_points]
    stack.extend(net for _, _, net in rewires if net in patch_nets)
    stack.extend(driver_net for _, _, (driver_net, _), _ in fixes if driver_net[0] != "constant" and driver_net in patch_nets)
    while stack:
        net = stack.pop()
        if net in needed or net not in patch_nets:
            continue
        needed.add(net)
        _, _, inputs = new.gate(net)
        stack.extend(input_net for _, input_net in inputs)
    for net in list(patch_nets):
        if net not in needed:
            del patch_nets[net]
    for index, net in enumerate(sorted(patch_nets, key=lambda item: new.driver[item])):
        patch_nets[net] = f"{arguments.prefix}_net_{index}"
    for net in sorted(patch_nets, key=lambda item: new.driver[item]):
        name, _ = new.driver[net]
        if name not in patch_cells:
            patch_cells[name] = f"{arguments.prefix}_cell_{len(patch_cells)}"
            order.append(name)

    # the database's net for a base net: the net on its driver's pin
    def base_driver_reference(net):
        name, pin = base.driver[net]
        if name == "":
            return ("port", pin)
        return ("pin", name, pin)

    def leaf_reference(key):
        if key[0] == "port":
            return ("port", key[1])
        if key[0] == "register":
            name = base_by_register.get(key[1])
            if name is None:
                return ("new_register", new_by_register[key[1]], key[2])
            return ("pin", name, key[2])
        return ("pin", key[1], key[2])

    def reference(net):
        if net in patch_nets:
            return ("patch", patch_nets[net])
        if net in leaves:
            return leaf_reference(leaves[net])
        kind, base_net = reused[net]
        if kind == "same":
            return base_driver_reference(base_net)
        return ("inverted",) + base_driver_reference(base_net)

    def tcl_reference(item):
        kind = item[0]
        if kind == "constant":
            return f"[eco_constant {item[1]}]"
        if kind == "patch":
            return f"[eco_net {{{item[1]}}}]"
        if kind == "port":
            return f"[eco_port_net {{{item[1]}}}]"
        if kind == "pin":
            return f"[eco_pin_net {{{item[1]}}} {item[2]}]"
        if kind == "new_register":
            return f"[eco_new_register_net {{{item[1]}}} {item[2]}]"
        if kind == "inverted":
            return f"[eco_inverted {tcl_reference(item[1:])}]"
        raise ValueError(item)

    lines = ["# generated by scripts/eco_patch.py: the logic patch of the changed netlist", ""]
    lines.append("# new registers")
    new_flops = []
    for (key_name, pin), kind in changed:
        if kind == "new" and pin == "D":
            new_name, _ = new_points[(key_name, pin)]
            instance = new_netlist.instances[new_name]
            clock = instance["pins"].get("CLK")
            new_flops.append(new_name)
            clock_source = new.driver.get(clock)
            lines.append(f"eco_add_register {{{new_name}}} {instance['master']} {{{clock_source[0]}}} {clock_source[1]}")
    lines.append("")
    lines.append("# gates")
    for name in order:
        lines.append(f"eco_add_cell {patch_cells[name]} {new_netlist.instances[name]['master']}")
    for net in sorted(patch_nets, key=lambda item: int(patch_nets[item].rsplit("_", 1)[1])):
        lines.append(f"eco_add_net {patch_nets[net]}")
    for name in order:
        instance = new_netlist.instances[name]
        for pin, net in instance["pins"].items():
            lines.append(f"eco_connect {tcl_reference(reference(net))} {patch_cells[name]} {pin}")
    for name, master, _, _ in reference_lines:
        lines.append(f"eco_add_cell {name} {master}")
    for _, _, net_name, _ in reference_lines:
        lines.append(f"eco_add_net {net_name}")
    for name, _, net_name, inputs in reference_lines:
        lines.append(f"eco_connect [eco_net {{{net_name}}}] {name} Y")
        for input_pin, item in inputs:
            lines.append(f"eco_connect {tcl_reference(item)} {name} {input_pin}")
    lines.append("")
    lines.append("# changed inputs of registers, clock gates and macros")
    lines.append("")
    lines.append("# loads of the old nets of changed signals, moved to their new drivers")
    moved_loads = 0
    for label, roots, (driver_net, driver_inverted), _ in fixes:
        lines.append(f"# {label}")
        for net, inverted in roots:
            if driver_net[0] == "constant":
                item = ("constant", driver_net[1] ^ (1 if inverted else 0))
            else:
                item = reference(driver_net)
                if inverted != driver_inverted:
                    item = ("inverted",) + item
            for load_name, load_pin in base.loads.get(net, []):
                lines.append(f"eco_reconnect {{{load_name}}} {load_pin} {tcl_reference(item)}")
                moved_loads += 1
    lines.append("")
    lines.append("# inputs of base gates that the change rewires")
    for base_name, input_pin, input_net in rewires:
        lines.append(f"eco_reconnect {{{base_name}}} {input_pin} {tcl_reference(reference(input_net))}")
    for (key_name, pin), kind in changed:
        if (key_name, pin) in kept_points:
            continue
        new_name, new_net = new_points[(key_name, pin)]
        target = new_name if kind == "new" else base_points[(key_name, pin)][0]
        for name in [target] + (gate_copies.get(target, []) if kind != "new" else []):
            if (key_name, pin) in reference_points:
                lines.append(f"eco_reconnect {{{name}}} {pin} {tcl_reference(reference_points[(key_name, pin)])}")
            elif new_net in new.driver:
                lines.append(f"eco_reconnect {{{name}}} {pin} {tcl_reference(reference(new_net))}")
            else:
                lines.append(f"eco_reconnect {{{name}}} {pin} {{}}")
    lines.append("")
    lines.append("# registers that the changed netlist no longer has")
    for name in removed:
        base_name = base_points[(name, "D")][0] if (name, "D") in base_points else name
        lines.append(f"eco_remove_register {{{base_name}}}")
    with open(arguments.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    if arguments.map:
        with open(arguments.map, "w") as out:
            for net, name in patch_nets.items():
                out.write(f"patch\t{net}\t{name}\n")
            for net, (kind, base_net) in reused.items():
                method = "\tunion" if net in union_matched else ""
                out.write(f"{kind}\t{net}\t{base_net}{method}\n")

    unmatched_signature = sum(1 for net in patch_nets if new_signature.get(net) not in candidates)
    with open(arguments.report, "w") as out:
        out.write(f"patch nets without any base net of equal values: {unmatched_signature} of {len(patch_nets)}\n")
        out.write(f"changed signals: {len(signals)}, moved at their base nets: {len(fixes)}, "
                  f"old nets: {sum(len(roots) for _, roots, _, _ in fixes)}, loads moved: {moved_loads}, "
                  f"SAT-made patterns: {len(patterns)}\n")
        out.write(f"points that read the moved signals and need no patch of their own: {fixed_by_signals}\n")
        out.write(f"changed points relieved by the moved signals: {proofs['relieved']}\n")
        out.write(f"changed inputs: {sum(1 for _, kind in changed if kind == 'changed')}\n")
        out.write(f"new registers: {len(new_flops)}\n")
        out.write(f"clock gate copies of the layout, following their gates: {len(copy_names)}\n")
        out.write(f"removed registers: {len(removed)}\n")
        out.write(f"patch cells: {len(patch_cells)}, and {len(reference_cells)} gates of the changed RTL for "
                  f"{len(reference_points)} points built from it\n")
        out.write(f"points kept on their base gates: {len(kept_points)}, base gate inputs rewired: {len(rewires)}\n")
        out.write(f"proofs: {proofs['proved']} of {proofs['tried']} tried ({proofs['by_sat']} by SAT), "
                  f"{proofs['too_large']} too large\n")
        out.write(f"reused base nets: {sum(1 for kind, _ in reused.values() if kind == 'same')}, "
                  f"inverted: {sum(1 for kind, _ in reused.values() if kind == 'complement')}\n")
        if union is not None:
            out.write(f"proofs over both whole cones (up to {arguments.union_gates} gates, "
                      f"{arguments.union_seconds:g} s): {union_outcomes['proved']} proved of "
                      f"{sum(union_outcomes.values())} tried for {union_nets} nets, "
                      f"{union_outcomes['differs']} differ, {union_outcomes['no answer']} without an answer, "
                      f"{union_outcomes['too large']} too large, largest miter {union.largest} gates, "
                      f"{union.seconds:.0f} s in all\n")
        out.write(f"outputs that differ: {len(output_misses)}\n")
        out.write(f"touched register bits without a flip-flop: {len(unmapped)}\n")
        out.write(f"points that the change does not touch but simulation shows differing: {unlisted}\n")
        for (key_name, pin), kind in changed:
            out.write(f"{kind}\t{key_name}\t{pin}\n")
        for name in removed:
            out.write(f"removed\t{name}\n")
        for label, roots, (driver_net, driver_inverted), _ in fixes:
            out.write(f"signal\t{label}\t{','.join(('~' if inverted else '') + net for net, inverted in roots)}"
                      f"\t{'~' if driver_inverted else ''}{driver_net}\n")
        for label, group, constant in held_terms:
            out.write(f"signal moved at a term held at a constant\t{label}\t{group}\t{constant}\n")
        for label in unchanged_signals:
            out.write(f"signal written anew with the same function\t{label}\n")
        for label, root_count, driver_found in failed_signals:
            out.write(f"signal without a base net\t{label}\told nets {root_count}\tnew driver "
                      f"{'found' if driver_found else 'not found'}\t"
                      f"{' '.join(net + ':' + outcome.replace(' ', '_') for net, outcome in outcomes[label])}\n")
        for port in output_misses:
            out.write(f"output\t{port}\n")
    print("".join(open(arguments.report).readlines()[:6]), end="")
    print(f"database instances read: {len(in_database)}")
    if output_misses:
        print("FAIL outputs of the changed netlist differ, which a patch of register inputs can't mend")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
