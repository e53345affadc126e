#!/usr/bin/env python3
"""Nets of a start layout that a changed layout loads with new cells (the patch's taps).

Reads the COMPONENTS and NETS sections of both DEFs and writes, for every net of the start whose loads differ
in the changed layout, a row: net, driver, start loads, changed loads, loads added (instances that the start
does not have, with their pins) and loads removed. A net that the change removed, or a new net, is not a tap.
Fails on a DEF without both sections.
"""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """instances -> master, nets -> list of (instance, pin)"""
    masters = {}
    nets = {}
    section = None
    current = None
    pins = []
    collecting = False
    seen = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                seen.add(section)
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                seen.add(section)
                continue
            if line.startswith("END NETS"):
                if current is not None:
                    nets[current] = pins
                section = None
                continue
            if section == "components":
                match = NET_START.match(line)
                if match:
                    fields = line.split()
                    masters[fields[1]] = fields[2]
            elif section == "nets":
                match = NET_START.match(line)
                if match:
                    if current is not None:
                        nets[current] = pins
                    current = match.group(1)
                    pins = []
                    collecting = True
                    body = line[match.end():]
                else:
                    body = line
                if current is None or not collecting:
                    continue
                # the pins stand before the first property; routes follow it
                for mark in ("+", ";"):
                    if mark in body:
                        body = body.split(mark, 1)[0]
                        collecting = False
                pins.extend(PIN.findall(body))
    for needed in ("components", "nets"):
        if needed not in seen:
            sys.exit(f"eco_taps: {path} has no {needed.upper()} section")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--out", required=True, help="table of tapped nets")
    args = parser.parse_args()

    start_masters, start_nets = read_def(args.start)
    final_masters, final_nets = read_def(args.final)
    rows = []
    for net, pins in final_nets.items():
        if net not in start_nets:
            continue
        before = set(p for p in start_nets[net] if p[0] != "PIN")
        after = set(p for p in pins if p[0] != "PIN")
        added = sorted(p for p in after - before if p[0] not in start_masters)
        if not added:
            continue
        removed = sorted(before - after)
        rows.append((net, len(before), len(after), added, removed))
    if not start_nets or not final_nets:
        sys.exit("eco_taps: a DEF without nets")
    with open(args.out, "w") as out:
        out.write("net\tstart_pins\tfinal_pins\tadded\tremoved\n")
        for net, before, after, added, removed in sorted(rows):
            out.write(f"{net}\t{before}\t{after}\t{' '.join(i + '/' + p for i, p in added)}\t"
                      f"{' '.join(i + '/' + p for i, p in removed)}\n")
    print(f"eco_taps: {len(rows)} nets of the start gain pins of new cells")


if __name__ == "__main__":
    main()
