"""Lists the register bits, clock-gate and macro pins and outputs whose logic the RTL change touches.

Both designs are read as elaborated and not optimised (the JSON of the synthesis reference). Every bit is numbered
by its structure, from the register bits, ports and black-box outputs that the two designs share by name, so a
point whose number differs has logic that the change rewrote. Logic that is written differently but computes the
same counts as changed, which only makes the patch larger.

Named signals given with --cut are leaves of both designs. Each such bit whose own logic differs is listed as a
changed signal, and a point that is unchanged only because the cut stands for its changed signals is listed as
reached through them, so that a patch that finds no base net for a signal can take those points instead.
"""

import argparse
import json
import re
import sys


RECORDED = set()


def read_record(path):
    with open(path) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) >= 2 and fields[1] == "kept":
                RECORDED.add(fields[0])


def load(path):
    with open(path) as source:
        modules = json.load(source)["modules"]
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
    return next(iter(modules.values()))


DECLARATION = re.compile(r"^\s*(?:wire|reg|input|output)\s+\[(\d+):(\d+)\]\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")


def read_ranges(path):
    """The declared index ranges of the reference's Verilog, which its JSON leaves out."""
    ranges = {}
    with open(path) as source:
        for line in source:
            match = DECLARATION.match(line)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
                ranges[name.lstrip("\\").strip()] = (high, low)
    return ranges


class Design:
    def __init__(self, module, ranges, cuts=()):
        self.module = module
        self.driver = {}
        self.aliases = {}
        self.cut_bits = {}
        for name, net in module["netnames"].items():
            if name.startswith("$"):
                continue
            bits = net["bits"]
            hidden = net.get("hide_name", 0) or name.startswith("_")
            high, low = ranges.get(name, (len(bits) - 1, 0))
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    position = low + index if high >= low else low - index
                    label = name if len(bits) == 1 and (high, low) == (0, 0) else f"{name}[{position}]"
                    self.aliases.setdefault(bit, []).append((hidden, label))
        # a bit's name: a register's name as synthesis records it where there is one, else the least of its
        # visible names, so that both designs choose alike
        self.names = {}
        for bit, labels in self.aliases.items():
            recorded = sorted(label for _, label in labels if label in RECORDED)
            self.names[bit] = recorded[0] if recorded else min(labels)[1]
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                        self.driver[bit] = ("port", label)
        for name, cell in module["cells"].items():
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin, index)
        self.numbers = {}
        self.support = {}
        labels = {}
        for bit, names in self.aliases.items():
            for _, label in names:
                labels[label] = bit
        for name in cuts:
            found = [label for label in labels if label == name or re.fullmatch(re.escape(name) + r"\[\d+\]", label)]
            for label in found:
                if isinstance(labels[label], int):
                    self.cut_bits[labels[label]] = label
        self.cut_names = set(cuts)

    def is_box(self, cell):
        return not cell["type"].startswith("$")

    def leaf(self, bit):
        if bit in self.cut_bits:
            return ("signal", self.cut_bits[bit])
        kind = self.driver.get(bit)
        if kind is None:
            return ("undriven", self.names.get(bit, str(bit)))
        if kind[0] == "port":
            return ("port", kind[1])
        _, name, pin, index = kind
        cell = self.module["cells"][name]
        if cell["type"] in ("$dff", "$dffe", "$adff", "$sdff", "$sdffe", "$aldff", "$dlatch"):
            label = self.names.get(bit)
            if label is None:
                raise ValueError(f"register bit {bit} of {name} has no name")
            return ("register", label)
        if self.is_box(cell):
            return ("box", name, pin, index)
        return None

    def number(self, bit, table, through_cut=False):
        """The structural number of a bit; through_cut numbers a cut signal by its own driver."""
        if not isinstance(bit, int):
            return table.setdefault(("constant", bit), len(table))
        if through_cut and bit in self.cut_bits:
            saved = self.cut_bits.pop(bit)
            numbers, support = self.numbers, self.support
            self.numbers, self.support = {}, {}
            try:
                return self.number(bit, table)
            finally:
                self.numbers, self.support = numbers, support
                self.cut_bits[bit] = saved
        if bit in self.numbers:
            return self.numbers[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.numbers:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.numbers[top] = table.setdefault(("leaf",) + leaf, len(table))
                self.support[top] = frozenset([leaf[1]]) if leaf[0] == "signal" else frozenset()
                stack.pop()
                continue
            _, name, pin, index = self.driver[top]
            cell = self.module["cells"][name]
            inputs = [(input_pin, cell["connections"][input_pin]) for input_pin in sorted(cell["connections"])
                      if cell["port_directions"][input_pin] == "input"]
            pending = [input_bit for _, bits in inputs for input_bit in bits
                       if isinstance(input_bit, int) and input_bit not in self.numbers]
            if pending:
                stack.extend(pending)
                continue
            node = (cell["type"], tuple(sorted(cell["parameters"].items())),
                    tuple((input_pin, tuple(self.number(input_bit, table) for input_bit in bits))
                          for input_pin, bits in inputs),
                    pin, index)
            self.numbers[top] = table.setdefault(node, len(table))
            self.support[top] = frozenset().union(*[self.support.get(input_bit, frozenset())
                                                    for _, bits in inputs for input_bit in bits])
            stack.pop()
        return self.numbers[bit]

    def signals_of(self, bit):
        """The cut signals that a bit's logic reads."""
        if not isinstance(bit, int):
            return frozenset()
        return self.support.get(bit, frozenset())

    def points(self, table):
        """Register next states, black-box inputs and output ports, each with its number."""
        found = {}
        for name, cell in self.module["cells"].items():
            registered = cell["type"] in ("$dff", "$dffe", "$adff", "$sdff", "$sdffe", "$aldff", "$dlatch")
            if registered:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    label = self.names.get(bit)
                    found[("register", label)] = tuple(
                        (pin, self.number(cell["connections"][pin][index] if len(cell["connections"][pin]) > 1
                                          else cell["connections"][pin][0], table))
                        for pin in sorted(cell["connections"]) if pin != "Q" and pin != "CLK")
            elif self.is_box(cell):
                for pin, direction in cell["port_directions"].items():
                    if direction == "input":
                        for index, bit in enumerate(cell["connections"][pin]):
                            found[("box", name, pin, index)] = self.number(bit, table)
        for name, port in self.module["ports"].items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    found[("output", label)] = self.number(bit, table)
        for bit, label in list(self.cut_bits.items()):
            found[("signal", label)] = self.number(bit, table, through_cut=True)
        return found

    def point_signals(self):
        """The cut signals read by each register, black-box input and output."""
        reads = {}
        for name, cell in self.module["cells"].items():
            if cell["type"] in ("$dff", "$dffe", "$adff", "$sdff", "$sdffe", "$aldff", "$dlatch"):
                for index, bit in enumerate(cell["connections"]["Q"]):
                    used = set()
                    for pin in cell["connections"]:
                        if pin not in ("Q", "CLK"):
                            bits = cell["connections"][pin]
                            used |= self.signals_of(bits[index] if len(bits) > 1 else bits[0])
                    reads[("register", self.names.get(bit))] = used
            elif self.is_box(cell):
                for pin, direction in cell["port_directions"].items():
                    if direction == "input":
                        for index, bit in enumerate(cell["connections"][pin]):
                            reads[("box", name, pin, index)] = set(self.signals_of(bit))
        return reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="JSON reference of the frozen RTL")
    parser.add_argument("--new", required=True, help="JSON reference of the changed RTL")
    parser.add_argument("--registers", action="append", default=[], help="register records of synthesis")
    parser.add_argument("--cut", action="append", default=[], help="named signal taken as a leaf of both designs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.registers:
        read_record(path)
    table = {}
    base = Design(load(arguments.base), read_ranges(arguments.base[:-len(".json")] + ".v"), arguments.cut)
    new = Design(load(arguments.new), read_ranges(arguments.new[:-len(".json")] + ".v"), arguments.cut)
    for name in arguments.cut:
        if not any(label == name or label.startswith(name + "[") for label in base.cut_bits.values()):
            print(f"FAIL no signal {name} in the reference of the frozen RTL")
            return 1
    base_points = base.points(table)
    new_points = new.points(table)

    def aliases(design, key):
        if key[0] != "register":
            return ""
        for bit, label in design.names.items():
            if label == key[1]:
                return "|".join(sorted(name for hidden, name in design.aliases[bit] if not hidden))
        return ""

    lines = []
    changed_signals = {key[1] for key in new_points if key[0] == "signal" and key in base_points
                       and new_points[key] != base_points[key]}
    reads = new.point_signals()
    for key in sorted(new_points, key=str):
        if key not in base_points:
            if key[0] != "signal":
                lines.append(("new",) + key + (aliases(new, key),))
        elif new_points[key] != base_points[key]:
            lines.append(("changed",) + key + (aliases(new, key),))
        elif key[0] != "signal" and reads.get(key, set()) & changed_signals:
            lines.append(("through",) + key + ("|".join(sorted(reads[key] & changed_signals)),))
    for key in sorted(base_points, key=str):
        if key not in new_points:
            lines.append(("removed",) + key + (aliases(base, key),))
    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/eco_points.py: points whose logic the change touches\n")
        for line in lines:
            out.write("\t".join(str(field) for field in line) + "\n")
    counts = {}
    for line in lines:
        counts[(line[0], line[1])] = counts.get((line[0], line[1]), 0) + 1
    for (kind, what), count in sorted(counts.items()):
        print(f"{kind} {what}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
