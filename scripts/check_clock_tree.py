"""Holds the routed clock trees to the specification's insertion delay and skew, which sign-off does not judge."""

import argparse
import re
import sys

# limits in ps of the rising edge at every clock pin of a register or macro, by level
# clk insertion is the memory port's inside budget, the tighter port's (base: 1,000 ps less 500 ps outside and the
# 30 ps uncertainty; 1.1 GHz grade: 909 ps less 455 and 30), and each skew limit a tenth of the period.
LIMITS = {
    "gavle_l2": {
        "clk": {"insertion": 470.0, "skew": 100.0},
        "ring_clk": {"insertion": 1000.0, "skew": 1000.0},
    },
    "gavle_l2-1100": {
        "clk": {"insertion": 424.0, "skew": 90.9},
        "ring_clk": {"insertion": 1000.0, "skew": 1000.0},
    },
}

CLOCK = re.compile(r"^Clock (\S+)$")
EDGE = re.compile(r"^(rise|fall) -> (rise|fall)$")
LATENCY = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency$")
SKEW = re.compile(r"^\s*(-?\d+\.\d+)\s+skew$")


def read_report(path):
    figures = {}
    clock = edge = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if match := CLOCK.match(line):
                clock, edge = match.group(1), None
            elif match := EDGE.match(line):
                edge = match.group(1)
            elif clock and edge == "rise" and (match := LATENCY.match(line)):
                figures.setdefault(clock, {})["latency"] = (float(match.group(1)), float(match.group(2)))
            elif clock and edge == "rise" and (match := SKEW.match(line)):
                figures.setdefault(clock, {})["skew"] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LIMITS), default="gavle_l2", help="level whose limits apply")
    parser.add_argument("reports", nargs="+", help="CORNER=FILE, the clock latency report of each corner")
    arguments = parser.parse_args()
    limits = LIMITS[arguments.level]

    failed = False
    for entry in arguments.reports:
        corner, _, path = entry.partition("=")
        try:
            figures = read_report(path)
        except OSError as error:
            print(f"FAIL {corner}: {error}")
            failed = True
            continue
        for clock, limit in limits.items():
            found = figures.get(clock, {})
            if "latency" not in found or "skew" not in found:
                print(f"FAIL {corner} {clock}: no rising-edge latency and skew in {path}")
                failed = True
                continue
            low, high = found["latency"]
            skew = found["skew"]
            verdict = "PASS" if high <= limit["insertion"] and skew <= limit["skew"] else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {corner} {clock}: insertion {low:.1f} to {high:.1f} ps (at most {limit['insertion']:g}), "
                  f"skew {skew:.1f} ps (at most {limit['skew']:g})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
