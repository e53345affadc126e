#!/usr/bin/env python3
"""Writes the table of where the cells of the synthesized netlist are, registers and logic by group.

Registers are grouped by their source name in the register record, and clock gates go to the group of most
registers behind them. A combinational cell is followed forward through combinational cells to the first
register inputs, macro input pins and output ports that it reaches (its endpoints), and paths to each group's
endpoints are counted. It is ECC logic when every path ends at an ECC input, or when it lies after a macro's
read output or a registered syndrome or flip vector and reaches an ECC input. Any other cell goes to the group
of endpoints reached by the most paths, ties to the group listed first, and a cell that reaches no endpoint to
the rest. The script exits 1 when the table's sums differ from the netlist's totals or the synthesis report's,
or when a group pattern matches no register, and 2 when an input can't be read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

TRACKER_DATA = "fill trackers' write data"
RESPONSE = "response queue"
LINE = "line registers"
ECC = "correctors and encoders"
TAG = "tag path"
REST = "the rest"
GROUPS = [TRACKER_DATA, RESPONSE, LINE, ECC, TAG, REST]

# registers by source name, first match wins, the rest take REST
REGISTER_GROUPS = [
    (TRACKER_DATA, r"u_fill\.g_miss\[\d+\]\.(data_q|mask_q)"),
    (RESPONSE, r"u_port\.(g_entry\[\d+\]\.(lower|upper)|entry_\w+|queue_head|queue_tail|fill_entry|fill_held"
               r"|output_upper|credits|xbar_rsp_\w+)"),
    (LINE, r"u_bank\d\.u_rcw\.(g_line\[\d+\]\.\w+|g_write_entry\[\d+\]\.\w+|s6_data|s6_poison|scrub_data"
           r"|scrub_check)"),
    (LINE, r"u_fill\.(g_buffer\[\d+\]\.\w+|g_victim\[\d+\]\.g_entry\[\d+\]\.\w+|current_upper_data"
           r"|current_upper_mask)"),
    (TAG, r"u_bank\d\.u_lookup\.\w+"),
    (TAG, r"u_hazard\.(line_tag|line_set|line_way|victim_tag|victim_valid|scrub_tag|scrub_tag_valid"
          r"|scrub_location_set|scrub_location_way)"),
]

# ECC inputs: registers that take the output of a corrector, a flag or an encoder
# The registers keep their group above, and only the logic in front of them can count as ECC logic.
ECC_INPUTS = [
    r"u_bank\d\.u_rcw\.(g_line\[\d+\]\.\w+|s6_poison|scrub_check)",
    r"u_bank\d\.u_lookup\.(s3_corrected|s3_syndrome|s3_flipped)",
    r"u_fill\.g_buffer\[\d+\]\.(check_lower|check_upper)",
    r"u_fill\.g_victim\[\d+\]\.g_entry\[\d+\]\.poison_q",
]

# ECC sources besides the macros' read outputs: registered syndromes and flip vectors, read by the flags
ECC_SOURCES = [
    r"u_bank\d\.u_rcw\.g_line\[\d+\]\.(syndrome_q|flipped_q)",
    r"u_bank\d\.u_lookup\.(s3_syndrome|s3_flipped)",
]

# macro input pins
DATA_MACRO = "fakeram_256x128"
CHECK_MACRO = "fakeram_256x64"
TAG_MACRO = "fakeram7_64x256"
TAG_SLOT_BITS = 64
TAG_ENTRY_BITS = 36
TAG_CHECK_BITS = 24

CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
COMBINATIONAL_OUTPUTS = {"Y", "L", "H"}
REGISTER_OUTPUTS = {"QN", "Q"}
GATE_OUTPUTS = {"GCLK"}
MACRO_OUTPUTS = {"rd_out"}


class InputError(Exception):
    pass


def source_pattern(patterns):
    return [(group, re.compile(pattern + r"(\[\d+\])?$")) for group, pattern in patterns]


REGISTER_RULES = source_pattern(REGISTER_GROUPS)
ECC_RULES = source_pattern([(ECC, pattern) for pattern in ECC_INPUTS])
ECC_SOURCE_RULES = source_pattern([(ECC, pattern) for pattern in ECC_SOURCES])


def register_group(source):
    for group, rule in REGISTER_RULES:
        if rule.match(source):
            return group
    return REST


def register_logic_group(source):
    for group, rule in ECC_RULES:
        if rule.match(source):
            return group
    return register_group(source)


def cell_kind(cell_type):
    if cell_type.startswith("DFF"):
        return "register"
    if cell_type.startswith("ICG"):
        return "gate"
    if cell_type.startswith("fakeram"):
        return "macro"
    if "_ASAP7_75t_" in cell_type:
        return "logic"
    raise InputError(f"unknown cell type {cell_type}")


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"unparsed connection {text}")
        return [net.strip() for net in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    """Ports and instances of a flat structural netlist with one module."""
    ports = []
    instances = {}
    bus = re.compile(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;\s*$")
    start = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*$")
    pin = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
    modules = 0
    header = False
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            stripped = line.strip()
            if header:
                header = not stripped.endswith(");")
                continue
            if not stripped or stripped.startswith("//") or (stripped.startswith("/*") and stripped.endswith("*/")):
                continue
            if stripped.startswith("module "):
                modules += 1
                header = not stripped.endswith(");")
                continue
            if stripped == "endmodule":
                continue
            if current is not None:
                match = pin.match(line)
                if match:
                    current[2][match.group(1)] = split_nets(match.group(2))
                    continue
                if stripped == ");":
                    instances[current[0]] = (current[1], current[2])
                    current = None
                    continue
                raise InputError(f"{path}:{number}: unparsed line in instance {current[0]}")
            match = bus.match(line)
            if match:
                if match.group(1) != "wire":
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = 1 if high >= low else -1
                        bits = [f"{match.group(5)}[{index}]" for index in range(low, high + step, step)]
                    else:
                        bits = [match.group(5)]
                    ports.extend((match.group(1), bit) for bit in bits)
                continue
            match = start.match(line)
            if match:
                name = match.group(2).strip()
                if name.startswith("\\"):
                    name = name[1:]
                current = (name, match.group(1), {})
                continue
            raise InputError(f"{path}:{number}: unparsed line")
    if modules != 1 or current is not None:
        raise InputError(f"{path}: expected one complete flat module, found {modules}")
    return ports, instances


def read_registers(path):
    """Kept registers of the register record: instance name to source name, and clock gate to sources."""
    registers = {}
    behind = defaultdict(list)
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            source, fate, instance, _, _, detail = fields
            if fate != "kept":
                continue
            if instance in registers:
                raise InputError(f"{path}:{number}: register {instance} listed twice")
            registers[instance] = source
            gate = re.match(r"^behind the clock gate (\S+)$", detail)
            if gate:
                behind[gate.group(1)].append(source)
            elif detail != "-":
                raise InputError(f"{path}:{number}: unparsed detail {detail}")
    if not registers:
        raise InputError(f"{path}: no kept registers")
    return registers, behind


def read_results(path):
    totals = {}
    with open(path) as results:
        for line in results:
            match = re.match(r"^(cells|registers)\s+(\d+)\s*$", line)
            if match:
                totals[match.group(1)] = int(match.group(2))
    for key in ("cells", "registers"):
        if key not in totals:
            raise InputError(f"{path}: no line '{key} N'")
    return totals


def macro_pin_group(cell_type, pin_name, bit):
    if pin_name == "wd_in":
        if cell_type == DATA_MACRO:
            return LINE
        if cell_type == CHECK_MACRO:
            return ECC
        if cell_type == TAG_MACRO:
            slot_bit = bit % TAG_SLOT_BITS
            in_check = TAG_ENTRY_BITS <= slot_bit < TAG_ENTRY_BITS + TAG_CHECK_BITS
            return ECC if in_check else TAG
    if cell_type == TAG_MACRO:
        return TAG
    if cell_type in (DATA_MACRO, CHECK_MACRO):
        return REST
    raise InputError(f"unknown macro {cell_type}")


def plan(netlist_path, registers_path, results_path):
    ports, instances = read_netlist(netlist_path)
    registers, behind = read_registers(registers_path)
    totals = read_results(results_path)

    kinds = {name: cell_kind(cell_type) for name, (cell_type, _) in instances.items()}
    netlist_registers = {name for name, kind in kinds.items() if kind == "register"}
    missing = netlist_registers - registers.keys()
    extra = registers.keys() - netlist_registers
    if missing or extra:
        raise InputError(f"register record and netlist differ: {len(missing)} registers not in the record "
                         f"(such as {sorted(missing)[:3]}), {len(extra)} kept registers not in the netlist "
                         f"(such as {sorted(extra)[:3]})")

    # drivers and loads of every net bit
    driver = {}
    loads = defaultdict(list)
    for direction, bit in ports:
        if direction == "input":
            driver[bit] = ("port", bit)
        else:
            loads[bit].append(("port", bit, None, 0))
    output_pins = {"register": REGISTER_OUTPUTS, "gate": GATE_OUTPUTS, "macro": MACRO_OUTPUTS,
                   "logic": COMBINATIONAL_OUTPUTS}
    for name, (cell_type, pins) in instances.items():
        outputs = [pin_name for pin_name in pins if pin_name in output_pins[kinds[name]]]
        if len(outputs) != 1:
            raise InputError(f"instance {name} ({cell_type}) has {len(outputs)} known output pins")
        for pin_name, nets in pins.items():
            for position, net in enumerate(nets):
                bit = len(nets) - 1 - position
                if pin_name in output_pins[kinds[name]]:
                    if net in driver:
                        raise InputError(f"net {net} has two drivers")
                    driver[net] = ("cell", name)
                else:
                    loads[net].append(("cell", name, pin_name, bit))
    undriven = [net for net in loads if net not in driver and not CONSTANT.match(net)]
    if undriven:
        raise InputError(f"{len(undriven)} loaded nets have no driver, such as {undriven[:3]}")

    # group of each clock gate, by the registers behind it
    gate_group = {}
    for name, kind in kinds.items():
        if kind != "gate":
            continue
        if name not in behind:
            raise InputError(f"clock gate {name} has no registers behind it in the record")
        counts = Counter(register_group(source) for source in behind[name])
        gate_group[name] = max(GROUPS, key=lambda group: (counts[group], -GROUPS.index(group)))

    # group of each output port, from the register that drives it through buffers and inverters
    def port_group(bit):
        net = bit
        for _ in range(16):
            source = driver.get(net)
            if source is None or source[0] != "cell":
                return REST
            name = source[1]
            if kinds[name] == "register":
                return register_group(registers[name])
            pins = instances[name][1]
            inputs = [nets for pin_name, nets in pins.items() if pin_name not in COMBINATIONAL_OUTPUTS]
            if kinds[name] != "logic" or len(inputs) != 1 or len(inputs[0]) != 1:
                return REST
            net = inputs[0][0]
        return REST

    def endpoint_group(load):
        kind, name, pin_name, bit = load
        if kind == "port":
            return port_group(name)
        if kinds[name] == "register":
            return register_logic_group(registers[name])
        if kinds[name] == "gate":
            return gate_group[name]
        if kinds[name] == "macro":
            return macro_pin_group(instances[name][0], pin_name, bit)
        return None

    # paths to each group, counted from the endpoints back through the combinational cells
    logic = [name for name, kind in kinds.items() if kind == "logic"]
    output_net = {}
    for name in logic:
        for pin_name, nets in instances[name][1].items():
            if pin_name in COMBINATIONAL_OUTPUTS:
                output_net[name] = nets[0]
    fanout = {name: list(loads.get(output_net[name], [])) for name in logic}
    waiting = {name: sum(1 for load in fanout[name] if load[0] == "cell" and kinds[load[1]] == "logic")
               for name in logic}
    fanin = defaultdict(list)
    for name in logic:
        for load in fanout[name]:
            if load[0] == "cell" and kinds[load[1]] == "logic":
                fanin[load[1]].append(name)
    ready = [name for name in logic if waiting[name] == 0]
    paths = {}
    while ready:
        name = ready.pop()
        counts = [0] * len(GROUPS)
        for load in fanout[name]:
            if load[0] == "cell" and kinds[load[1]] == "logic":
                for index, value in enumerate(paths[load[1]]):
                    counts[index] += value
            else:
                counts[GROUPS.index(endpoint_group(load))] += 1
        paths[name] = counts
        for driver_name in fanin[name]:
            waiting[driver_name] -= 1
            if waiting[driver_name] == 0:
                ready.append(driver_name)
    if len(paths) != len(logic):
        raise InputError(f"{len(logic) - len(paths)} combinational cells lie on loops")

    # logic after an ECC source
    source_nets = []
    for name, kind in kinds.items():
        pins = instances[name][1]
        if kind == "macro":
            source_nets.extend(pins["rd_out"])
        elif kind == "register" and any(rule.match(registers[name]) for _, rule in ECC_SOURCE_RULES):
            source_nets.extend(nets[0] for pin_name, nets in pins.items() if pin_name in REGISTER_OUTPUTS)
    after_source = set()
    front = source_nets
    while front:
        following = []
        for net in front:
            for load in loads.get(net, []):
                if load[0] == "cell" and kinds[load[1]] == "logic" and load[1] not in after_source:
                    after_source.add(load[1])
                    following.append(output_net[load[1]])
        front = following

    table = {group: Counter() for group in GROUPS}
    ecc = GROUPS.index(ECC)
    others = [index for index in range(len(GROUPS)) if index != ecc]
    unloaded = 0
    for name in logic:
        counts = paths[name]
        if not any(counts):
            unloaded += 1
            table[REST]["logic"] += 1
        elif counts[ecc] and (name in after_source or not any(counts[index] for index in others)):
            table[ECC]["logic"] += 1
        else:
            best = max(others, key=lambda index: (counts[index], -index))
            table[GROUPS[best]]["logic"] += 1
    for name, group in gate_group.items():
        table[group]["logic"] += 1
    for name in netlist_registers:
        table[register_group(registers[name])]["registers"] += 1
    macros = Counter(instances[name][0] for name, kind in kinds.items() if kind == "macro")

    detail = Counter()
    for name in netlist_registers:
        stem = re.sub(r"\[\d+\]$", "", registers[name])
        stem = re.sub(r"\[\d+\]", "[*]", stem)
        detail[(register_group(registers[name]), stem)] += 1

    sources = list(registers.values())
    unmatched = [rule.pattern for _, rule in REGISTER_RULES + ECC_RULES + ECC_SOURCE_RULES
                 if not any(rule.match(source) for source in sources)]

    sums = {
        "registers": sum(row["registers"] for row in table.values()),
        "cells": sum(row["registers"] + row["logic"] for row in table.values()) + sum(macros.values()),
    }
    checks = [
        ("cells", sums["cells"], len(instances), totals["cells"]),
        ("registers", sums["registers"], len(netlist_registers), totals["registers"]),
    ]
    return table, macros, unloaded, detail, checks, unmatched


def write_table(path, table, macros, total_cells):
    def row(cells):
        return "   * - " + "\n     - ".join(cells) + "\n"

    def number(value):
        return f"{value:,}"

    text = (".. list-table::\n   :header-rows: 1\n   :widths: 40 15 15 15 15\n\n"
            + row(["group", "registers", "logic", "cells", "share of cells"]))
    for group in GROUPS:
        registers = table[group]["registers"]
        logic = table[group]["logic"]
        cells = registers + logic
        text += row([group, number(registers), number(logic), number(cells), f"{100 * cells / total_cells:.1f}%"])
    macro_count = sum(macros.values())
    text += row(["macros", "", "", number(macro_count), f"{100 * macro_count / total_cells:.1f}%"])
    registers = sum(row_counts["registers"] for row_counts in table.values())
    logic = sum(row_counts["logic"] for row_counts in table.values())
    text += row(["total", number(registers), number(logic), number(total_cells), "100.0%"])
    with open(path, "w") as out:
        out.write(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--registers", required=True, help="register record of the same synthesis")
    parser.add_argument("--results", required=True, help="results report of the same synthesis")
    parser.add_argument("--out", required=True, help="table as a reStructuredText list-table")
    parser.add_argument("--detail", help="registers by source name and group, tab-separated")
    arguments = parser.parse_args()

    try:
        results = plan(arguments.netlist, arguments.registers, arguments.results)
    except (InputError, OSError) as error:
        print(f"FAIL {error}")
        return 2
    table, macros, unloaded, detail, checks, unmatched = results

    total_cells = checks[0][2]
    print(write_table(arguments.out, table, macros, total_cells), end="")
    if arguments.detail:
        with open(arguments.detail, "w") as out:
            out.write("group\tregister\tcount\n")
            order = sorted(detail.items(), key=lambda item: (GROUPS.index(item[0][0]), item[0][1]))
            for (group, stem), count in order:
                out.write(f"{group}\t{stem}\t{count}\n")
    if unloaded:
        print(f"note {unloaded} combinational cells reach no register, macro or port and count in '{REST}'")

    failed = False
    for pattern in unmatched:
        failed = True
        print(f"FAIL no register matches the group pattern {pattern}")
    for key, table_sum, netlist_count, report_count in checks:
        verdict = "PASS" if table_sum == netlist_count == report_count else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {key}: table {table_sum}, netlist {netlist_count}, synthesis report {report_count}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
