"""Bit-level cones of named signals of an elaborated RTL reference, for simulation and for SAT.

A cone is built from the signal back to the leaves that the netlists share: register outputs (named as synthesis
records them, read at the flip-flop's inverted output), input ports and macro outputs. Word-level cells are
split into gates of one or two inputs, with constants folded.

The reference holds x where an index passes the end of an array and where a case has no value, and synthesis
may give any value there. Every bit therefore carries a second node that is true where the bit may be x, and a
comparison with a netlist counts only where the reference bit is not x.
"""

import subprocess
import tempfile

import eco_points

REGISTER_TYPES = ("$dff", "$dffe", "$adff", "$sdff", "$sdffe", "$aldff", "$dlatch")


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if isinstance(value, str) else int(value)


class Graph:
    """Gates of one or two inputs over leaf inputs. Node 0 is constant 0 and node 1 constant 1."""

    def __init__(self):
        self.nodes = [("const", 0), ("const", 1)]
        self.inputs = {}
        self.shared = {}

    def add(self, node):
        if node not in self.shared:
            self.shared[node] = len(self.nodes)
            self.nodes.append(node)
        return self.shared[node]

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = self.add(("in", key))
        return self.inputs[key]

    def inv(self, a):
        if a < 2:
            return 1 - a
        node = self.nodes[a]
        if node[0] == "not":
            return node[1]
        return self.add(("not", a))

    def and2(self, a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        return self.add(("and",) + tuple(sorted((a, b))))

    def or2(self, a, b):
        return self.inv(self.and2(self.inv(a), self.inv(b)))

    def xor2(self, a, b):
        if a == 0:
            return b
        if b == 0:
            return a
        if a == 1:
            return self.inv(b)
        if b == 1:
            return self.inv(a)
        if a == b:
            return 0
        return self.add(("xor",) + tuple(sorted((a, b))))

    def mux(self, select, low, high):
        if select == 0 or low == high:
            return low
        if select == 1:
            return high
        return self.or2(self.and2(self.inv(select), low), self.and2(select, high))

    def all_of(self, items):
        result = 1
        for item in items:
            result = self.and2(result, item)
        return result

    def any_of(self, items):
        result = 0
        for item in items:
            result = self.or2(result, item)
        return result

    def add_words(self, a, b, carry):
        out = []
        for x, y in zip(a, b):
            total = self.xor2(self.xor2(x, y), carry)
            carry = self.or2(self.and2(x, y), self.and2(carry, self.xor2(x, y)))
            out.append(total)
        return out, carry

    def less_than(self, a, b):
        # a < b unsigned: the borrow out of a - b
        _, carry = self.add_words(a, [self.inv(bit) for bit in b], 1)
        return self.inv(carry)

    def cone(self, roots):
        """The nodes of the cones of roots, leaves included, in order from the leaves."""
        seen = set()
        stack = list(roots)
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            node = self.nodes[top]
            if node[0] in ("not", "and", "xor"):
                stack.extend(node[1:])
        return sorted(seen)

    def evaluate(self, roots, leaf_value, mask, every=False):
        """Values of the given nodes (or of their whole cones) as integers of parallel samples."""
        values = {0: 0, 1: mask}
        order = []
        stack = list(roots)
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            order.append(top)
            node = self.nodes[top]
            if node[0] in ("not", "and", "xor"):
                stack.extend(node[1:])
        for index in sorted(order):
            node = self.nodes[index]
            kind = node[0]
            if kind == "const":
                continue
            if kind == "in":
                values[index] = leaf_value(node[1]) & mask
            elif kind == "not":
                values[index] = mask ^ values[node[1]]
            elif kind == "and":
                values[index] = values[node[1]] & values[node[2]]
            else:
                values[index] = values[node[1]] ^ values[node[2]]
        if every:
            return values
        return {root: values[root] for root in roots}

    def clauses(self, roots, variable, cut=None):
        """Tseitin clauses of the cones of roots; variable(("node", index)) or (("leaf", key)) numbers them. A node
        for which cut gives a literal stands as that literal, below the roots."""
        clauses = []
        stack = list(roots)
        seen = set()
        top_nodes = set(roots)

        def literal(index):
            if cut is not None and index not in top_nodes:
                found = cut(index)
                if found is not None:
                    return found
            node = self.nodes[index]
            if node[0] == "in":
                return variable(("leaf", node[1]))
            if node[0] == "not":
                return -literal(node[1])
            return variable(("node", index))

        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if cut is not None and top not in top_nodes and cut(top) is not None:
                continue
            node = self.nodes[top]
            kind = node[0]
            if kind == "const":
                output = variable(("node", top))
                clauses.append([output] if node[1] else [-output])
            elif kind == "not":
                stack.append(node[1])
            elif kind == "and":
                output = variable(("node", top))
                a, b = literal(node[1]), literal(node[2])
                clauses += [[-output, a], [-output, b], [output, -a, -b]]
                stack.extend(node[1:])
            elif kind == "xor":
                output = variable(("node", top))
                a, b = literal(node[1]), literal(node[2])
                clauses += [[-output, a, b], [-output, -a, -b], [output, -a, b], [output, a, -b]]
                stack.extend(node[1:])
        return clauses, literal


class Reference:
    """An elaborated reference (the JSON of synthesis's reference writer) as bit-level cones."""

    def __init__(self, json_path, register_pins):
        module = eco_points.load(json_path)
        self.design = eco_points.Design(module, eco_points.read_ranges(json_path[:-len(".json")] + ".v"))
        self.module = module
        self.register_pins = register_pins
        self.graph = Graph()
        self.bits = {}
        self.flags = {}
        self.labels = {}
        for bit, names in self.design.aliases.items():
            for _, label in names:
                self.labels.setdefault(label, bit)

    def signal_bit(self, label):
        """The bit of a named signal, or its constant where the RTL ties it off."""
        if label in self.labels:
            return self.labels[label]
        name, _, index = label.partition("[")
        net = self.module["netnames"].get(name)
        if net is None:
            return None
        position = int(index.rstrip("]")) if index else 0
        return net["bits"][position] if position < len(net["bits"]) else None

    def leaf_node(self, bit):
        leaf = self.design.leaf(bit)
        if leaf is None:
            return None
        graph = self.graph
        kind = leaf[0]
        if kind == "port":
            return graph.input(("port", leaf[1]))
        if kind == "register":
            pin, inverted = self.register_pins.get(leaf[1], ("QN", True))
            node = graph.input(("register", leaf[1], pin))
            return graph.inv(node) if inverted else node
        if kind == "box":
            _, name, pin, index = leaf
            width = len(self.module["cells"][name]["connections"][pin])
            return graph.input(("instance", name, f"{pin}[{index}]" if width > 1 else pin))
        # undriven bits are free
        return graph.input(("undriven", leaf[1]))

    def node(self, bit):
        """The graph node of a bit, building its cone as needed."""
        if not isinstance(bit, int):
            return 1 if bit == "1" else 0
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.bits:
                stack.pop()
                continue
            leaf = self.leaf_node(top)
            if leaf is not None:
                self.bits[top] = leaf
                self.flags[top] = 0
                stack.pop()
                continue
            _, name, _, _ = self.design.driver[top]
            cell = self.module["cells"][name]
            pending = [input_bit for pin, direction in cell["port_directions"].items() if direction == "input"
                       for input_bit in cell["connections"][pin]
                       if isinstance(input_bit, int) and input_bit not in self.bits]
            if pending:
                stack.extend(pending)
                continue
            self.blast(cell)
            stack.pop()
        return self.bits[bit]

    def flag(self, bit):
        """The node that is true where a bit may be x."""
        if not isinstance(bit, int):
            return 1 if bit == "x" else 0
        self.node(bit)
        return self.flags[bit]

    def word(self, cell, pin, width=None, signed=False):
        bits = [self.bits[bit] if isinstance(bit, int) else (1 if bit == "1" else 0)
                for bit in cell["connections"].get(pin, [])]
        if width is not None:
            fill = bits[-1] if signed and bits else 0
            bits = (bits + [fill] * width)[:width]
        return bits

    def input_flags(self, cell, pin):
        return [self.flags[bit] if isinstance(bit, int) else (1 if bit == "x" else 0)
                for bit in cell["connections"].get(pin, [])]

    def blast(self, cell):
        graph = self.graph
        kind = cell["type"]
        outputs = cell["connections"]["Y"]
        width = len(outputs)
        # x at any input may reach every output, except through the select of a multiplexer
        any_x = graph.any_of(flag for pin, direction in cell["port_directions"].items() if direction == "input"
                             for flag in self.input_flags(cell, pin))
        flags = [any_x] * width
        signed = bool(parameter(cell, "A_SIGNED")) and bool(parameter(cell, "B_SIGNED", 1))
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a = self.word(cell, "A", width, signed)
            b = self.word(cell, "B", width, signed)
            operation = {"$and": graph.and2, "$or": graph.or2, "$xor": graph.xor2,
                         "$xnor": lambda x, y: graph.inv(graph.xor2(x, y))}[kind]
            result = [operation(x, y) for x, y in zip(a, b)]
        elif kind == "$not":
            result = [graph.inv(x) for x in self.word(cell, "A", width, signed)]
        elif kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not", "$reduce_xor"):
            a = self.word(cell, "A")
            if kind == "$reduce_and":
                value = graph.all_of(a)
            elif kind == "$reduce_xor":
                value = 0
                for item in a:
                    value = graph.xor2(value, item)
            else:
                value = graph.any_of(a)
                if kind == "$logic_not":
                    value = graph.inv(value)
            result = [value] + [0] * (width - 1)
        elif kind in ("$logic_and", "$logic_or"):
            a = graph.any_of(self.word(cell, "A"))
            b = graph.any_of(self.word(cell, "B"))
            value = graph.and2(a, b) if kind == "$logic_and" else graph.or2(a, b)
            result = [value] + [0] * (width - 1)
        elif kind in ("$eq", "$ne", "$lt", "$le", "$gt", "$ge"):
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            a = self.word(cell, "A", size, signed)
            b = self.word(cell, "B", size, signed)
            if signed and kind not in ("$eq", "$ne"):
                # an order of two's complement words is the unsigned order with both sign bits inverted
                a = a[:-1] + [graph.inv(a[-1])]
                b = b[:-1] + [graph.inv(b[-1])]
            if kind in ("$eq", "$ne"):
                value = graph.all_of(graph.inv(graph.xor2(x, y)) for x, y in zip(a, b))
                if kind == "$ne":
                    value = graph.inv(value)
            elif kind == "$lt":
                value = graph.less_than(a, b)
            elif kind == "$ge":
                value = graph.inv(graph.less_than(a, b))
            elif kind == "$gt":
                value = graph.less_than(b, a)
            else:
                value = graph.inv(graph.less_than(b, a))
            result = [value] + [0] * (width - 1)
        elif kind in ("$add", "$sub"):
            a = self.word(cell, "A", width, signed)
            b = self.word(cell, "B", width, signed)
            if kind == "$sub":
                result, _ = graph.add_words(a, [graph.inv(bit) for bit in b], 1)
            else:
                result, _ = graph.add_words(a, b, 0)
        elif kind == "$mul":
            a = self.word(cell, "A", width, signed)
            b = self.word(cell, "B", width, signed)
            result = [0] * width
            for shift, select in enumerate(b):
                if select == 0:
                    continue
                partial = [0] * shift + [graph.and2(select, bit) for bit in a[:width - shift]]
                result, _ = graph.add_words(result, partial, 0)
        elif kind == "$mux":
            a = self.word(cell, "A")
            b = self.word(cell, "B")
            select = self.word(cell, "S")[0]
            result = [graph.mux(select, x, y) for x, y in zip(a, b)]
            select_flag = self.input_flags(cell, "S")[0]
            flags = [graph.or2(select_flag, graph.mux(select, x, y))
                     for x, y in zip(self.input_flags(cell, "A"), self.input_flags(cell, "B"))]
        elif kind == "$pmux":
            a = self.word(cell, "A")
            b = self.word(cell, "B")
            selects = self.word(cell, "S")
            none = graph.inv(graph.any_of(selects))
            result = []
            for index in range(width):
                value = graph.and2(none, a[index])
                for case, select in enumerate(selects):
                    value = graph.or2(value, graph.and2(select, b[case * width + index]))
                result.append(value)
        elif kind in ("$shiftx", "$shr", "$shl"):
            a = self.word(cell, "A")
            b = self.word(cell, "B")
            if parameter(cell, "B_SIGNED"):
                raise ValueError(f"signed shift {kind} is not handled")
            size = max(len(a), width)
            current = (a + [0] * size)[:size]
            for stage, select in enumerate(b):
                step = 1 << stage
                if kind == "$shl":
                    shifted = [0] * step + current[:size - step] if step < size else [0] * size
                else:
                    shifted = current[step:] + [0] * min(step, size) if step < size else [0] * size
                current = [graph.mux(select, x, y) for x, y in zip(current, shifted)]
            result = current[:width]
            if kind == "$shiftx":
                # bit j reads past the end of A where the shift exceeds len(A) - 1 - j
                for index in range(width):
                    limit = len(a) - 1 - index
                    if limit < 0:
                        flags[index] = 1
                        continue
                    size = max(len(b), limit.bit_length())
                    limit_word = [1 if (limit >> position) & 1 else 0 for position in range(size)]
                    past = graph.less_than(limit_word, (b + [0] * size)[:size])
                    flags[index] = graph.or2(flags[index], past)
        else:
            raise ValueError(f"cell type {kind} is not handled")
        for bit, node, flag in zip(outputs, result, flags):
            if isinstance(bit, int):
                self.bits[bit] = node
                self.flags[bit] = flag


def read_register_pins(path):
    """Source register name to its flip-flop pin and whether that pin holds the complement."""
    pins = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 5 and fields[1] == "kept":
                pins[fields[0]] = (fields[3], fields[4] == "inverted")
    return pins


def solve(clauses, count, timeout=120):
    """A model as a set of true variables, None where unsatisfiable; an error where no answer came."""
    with tempfile.NamedTemporaryFile("w", suffix=".cnf") as cnf:
        cnf.write(f"p cnf {count} {len(clauses)}\n")
        for clause in clauses:
            cnf.write(" ".join(str(item) for item in clause) + " 0\n")
        cnf.flush()
        answer = subprocess.run(["yices-sat", "-m", cnf.name], capture_output=True, text=True, timeout=timeout)
    lines = answer.stdout.split()
    if answer.returncode == 0 and lines[:1] == ["unsat"]:
        return None
    if answer.returncode == 0 and lines[:1] == ["sat"]:
        return {int(item) for item in lines[1:] if item not in ("0",) and int(item) > 0}
    raise RuntimeError(f"SAT solver gave no answer: {answer.stdout[:200]} {answer.stderr[:200]}")
