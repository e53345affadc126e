"""Checks the late-change targets of an ECO layout against the layout it started from.

Base instances may move at most --max-moved times (a changed place or orientation). Every new flip-flop must
take its clock from a net that already clocks flip-flops of the start layout, and sit in a scan chain that the
start layout has, between the flip-flops that the chain table names around it.
"""

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
# fill is placed again by every layout change
REFILLED = re.compile(r"^(FILLER|DECAP)")


def sections(path):
    """Components (name to master, status, place, orientation) and nets (name to its pins) of a DEF file."""
    with open(path) as source:
        text = source.read().replace("\\", "")
    components = {}
    nets = {}
    found = {"COMPONENTS": False, "NETS": False}
    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            continue
        found[section] = True
        for statement in match.group(1).split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                name, master = words[1], words[2]
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
                components[name] = (master,) + (place.groups() if place else (None, None, None, None))
            else:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                nets[words[1]] = [(instance, pin) for instance, pin in pins]
    missing = [section for section, seen in found.items() if not seen]
    if missing:
        raise ValueError(f"{path}: no {' or '.join(missing)} section")
    return components, nets


def chains(path):
    """Chain number to its flip-flops in order, from a chain table."""
    table = {}
    with open(path) as source:
        rows = source.read().replace("\\", "").splitlines()
    if not rows or rows[0].split("\t")[:4] != ["chain", "clock", "position", "flop"]:
        raise ValueError(f"{path}: not a chain table")
    for row in rows[1:]:
        chain, _, position, flop = row.split("\t")
        table.setdefault(chain, []).append((int(position), flop))
    return {chain: [flop for _, flop in sorted(flops)] for chain, flops in table.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--start-chains", required=True)
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--final-chains", required=True)
    parser.add_argument("--max-moved", type=int, required=True)
    arguments = parser.parse_args()

    start, start_nets = sections(arguments.start)
    final, final_nets = sections(arguments.final)
    start = {name: item for name, item in start.items() if not REFILLED.match(item[0])}
    final = {name: item for name, item in final.items() if not REFILLED.match(item[0])}
    failures = []

    # base instances that moved or changed size
    moved = [name for name, item in start.items() if name in final and item[1] is not None
             and final[name][2:] != item[2:]]
    resized = [name for name, item in start.items() if name in final and final[name][0] != item[0]]
    removed = [name for name in start if name not in final]
    added = [name for name in final if name not in start]
    print(f"base instances moved: {len(moved)} (limit {arguments.max_moved}), resized: {len(resized)}, "
          f"removed: {len(removed)}, instances added: {len(added)}")
    if len(moved) > arguments.max_moved:
        failures.append(f"{len(moved)} base instances moved, more than {arguments.max_moved}, "
                        f"first {moved[:5]}")

    # the clock pin of every flip-flop, by net
    def clock_nets(components, nets):
        clocked = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if pin == "CLK" and instance in components and FLOP.match(components[instance][0]):
                    clocked.setdefault(net, []).append(instance)
        return clocked

    start_clocked = clock_nets(start, start_nets)
    final_pin_net = {(instance, pin): net for net, pins in final_nets.items() for instance, pin in pins}

    # The nets that a scan output reaches directly and through the non-inverting buffers that hold and setup
    # repairs put on a chain link. Inverters do not count, since they would change the chain's polarity.
    def reached(net, depth=4):
        found = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for instance, pin in final_nets.get(current, []):
                    if pin == "A" and instance in final and final[instance][0].startswith("BUF"):
                        out = final_pin_net.get((instance, "Y"))
                        if out is not None and out not in found:
                            found.add(out)
                            following.append(out)
            frontier = following
        return found
    new_flops = [name for name in added if FLOP.match(final[name][0])]
    for flop in new_flops:
        net = final_pin_net.get((flop, "CLK"))
        if net is None:
            failures.append(f"new flip-flop {flop} has no clock")
        elif net not in start_clocked:
            failures.append(f"new flip-flop {flop} takes its clock from {net}, which clocks no flip-flop of the start")

    # scan chains
    start_table = chains(arguments.start_chains)
    final_table = chains(arguments.final_chains)
    position = {flop: (chain, index) for chain, flops in final_table.items() for index, flop in enumerate(flops)}
    for flop in new_flops:
        if flop not in position:
            failures.append(f"new flip-flop {flop} is in no scan chain")
            continue
        chain, index = position[flop]
        if chain not in start_table:
            failures.append(f"new flip-flop {flop} is in chain {chain}, which the start does not have")
            continue
        scan_in = final_pin_net.get((flop, "SI"))
        if index > 0:
            previous = final_table[chain][index - 1]
            previous_out = final_pin_net.get((previous, "QN"))
            if scan_in is None or previous_out is None or scan_in not in reached(previous_out):
                failures.append(f"new flip-flop {flop} does not take its scan input from {previous}")
        if index + 1 < len(final_table[chain]):
            following = final_table[chain][index + 1]
            if final_pin_net.get((flop, "QN")) is None or \
                    final_pin_net.get((following, "SI")) not in reached(final_pin_net.get((flop, "QN"))):
                failures.append(f"new flip-flop {flop} does not feed the scan input of {following}")
    print(f"new flip-flops: {len(new_flops)}, each checked for its clock leaf and its chain")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
