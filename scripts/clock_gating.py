"""Share of registers behind a clock gate in a routed netlist, per unit and per large register group."""

import argparse
import collections
import re
import sys

import gate_netlist

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
LAST_BIT = re.compile(r"\[\d+\]$")
INDEX = re.compile(r"\[\d+\]")


def passes_clock(master):
    inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
    return len(inputs) == 1 and len(master.outputs()) == 1 and re.match(r"^(BUF|INV|CKINV|HB)", master.name)


# a clock that meets an undriven net, a loop or logic other than a gate, buffer or inverter fails the run
def trace(netlist, net):
    """Returns (gates, root) for a clock net: the clock gates passed, nearest first, and the clock port."""
    gates = []
    seen = set()
    while True:
        if net in seen:
            raise gate_netlist.NetlistError(f"clock loop at net {net}")
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            raise gate_netlist.NetlistError(f"clock net {net} has no driver")
        cell, pin = driver
        if cell is None:
            return gates, pin
        master, pins = netlist.cells[cell]
        if gate_netlist.is_clock_gate(master):
            gates.append(cell)
            net = pins["CLK"]
        elif passes_clock(master):
            net = next(pins[p] for p, direction in master.pins.items() if direction == "INPUT")
        else:
            raise gate_netlist.NetlistError(f"clock net {net} is driven by {master.name} {cell}")


def group_name(register):
    name = SUFFIX.sub("", register)
    name = LAST_BIT.sub("", name)
    return INDEX.sub("[*]", name)


def gate_group(gate):
    return INDEX.sub("[*]", gate.rsplit(".u_icg", 1)[0])


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--group-min", type=int, default=256, help="smallest register group listed, in bits")
    arguments = parser.parse_args()

    try:
        masters = gate_netlist.read_lef(gate_netlist.CELL_LEFS + gate_netlist.MACRO_LEFS)
        netlist = gate_netlist.read_netlist(arguments.netlist, masters)
        units = collections.defaultdict(lambda: [0, 0])
        groups = collections.defaultdict(lambda: [0, 0, set(), set()])
        roots = collections.Counter()
        gates_used = set()
        for name, (master, pins) in netlist.cells.items():
            if not gate_netlist.is_register(master):
                continue
            if "CLK" not in pins:
                raise gate_netlist.NetlistError(f"register {name} has no clock connection")
            gates, root = trace(netlist, pins["CLK"])
            unit = gate_netlist.unit_of(name) or "top level"
            units[unit][0] += 1
            group = groups[group_name(name)]
            group[0] += 1
            roots[root] += 1
            if gates:
                units[unit][1] += 1
                group[1] += 1
                group[2].add(gate_group(gates[0]))
                gates_used.update(gates)
            group[3].add(root)
    except gate_netlist.NetlistError as error:
        print(f"FAIL {arguments.netlist}: {error}")
        return 1

    total = sum(count for count, _ in units.values())
    gated = sum(count for _, count in units.values())
    if total == 0:
        print(f"FAIL no registers in {arguments.netlist}")
        return 1
    clock_gates = sum(1 for master, _ in netlist.cells.values() if gate_netlist.is_clock_gate(master))
    print(f"netlist {arguments.netlist}: {len(netlist.cells)} cells, {total} registers, "
          f"{clock_gates} clock gates ({len(gates_used)} with registers behind them)")
    print("registers by clock port: " + ", ".join(f"{root} {count}" for root, count in sorted(roots.items())))
    print()

    rows = []
    for unit in sorted(units, key=lambda name: -units[name][0]):
        count, behind = units[unit]
        rows.append([f"``{unit}``", f"{count:,}", f"{behind:,}", f"{100.0 * behind / count:.1f}%"])
    rows.append(["all", f"{total:,}", f"{gated:,}", f"{100.0 * gated / total:.1f}%"])
    print(rst_table("Registers behind a clock gate, by unit", ["unit", "registers", "gated", "share"], rows))
    print()

    rows = []
    for name in sorted(groups, key=lambda key: -groups[key][0]):
        count, behind, gates, group_roots = groups[name]
        if count < arguments.group_min:
            continue
        gate_text = ", ".join(f"``{gate}``" for gate in sorted(gates)) if gates else "none"
        rows.append([f"``{name}``", f"{count:,}", f"{behind:,}", gate_text])
    print(rst_table(f"Register groups of {arguments.group_min} bits or more",
                    ["group", "registers", "gated", "gate"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
