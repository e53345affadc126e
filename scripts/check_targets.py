"""Holds a routed netlist to the specification's cell count and threshold mix, which sign-off does not judge."""

import argparse
import re
import sys

# the corrected plan of about 123,000 standard cells as placed, read as at most 20% above
PLANNED_CELLS = 123000
CELL_MARGIN = 1.2
SLVT_SHARE_MAX = 0.35

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\(|$)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")


def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    physical = 0
    unknown = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell_type = match.group(1)
            cell = CELL.match(cell_type)
            if cell:
                if PHYSICAL_ONLY.match(cell_type):
                    physical += 1
                else:
                    counts[cell.group(1)] += 1
            elif MACRO.match(cell_type):
                macros += 1
            else:
                unknown.add(cell_type)
    return counts, macros, physical, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    counts, macros, physical, unknown = count_cells(arguments.netlist)
    total = sum(counts.values())
    if unknown:
        print(f"FAIL instances of unknown cells in {arguments.netlist}: {', '.join(sorted(unknown))}")
        return 1
    if total == 0:
        print(f"FAIL no standard cells found in {arguments.netlist}")
        return 1
    share = counts["SL"] / total
    failed = False

    limit = round(PLANNED_CELLS * CELL_MARGIN)
    verdict = "PASS" if total <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} cells as placed: {total} standard cells (RVT {counts['R']}, LVT {counts['L']}, "
          f"SLVT {counts['SL']}; not counted: {macros} macros, {physical} physical-only cells), planned about "
          f"{PLANNED_CELLS}, at most {limit}")

    verdict = "PASS" if share <= SLVT_SHARE_MAX else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} SLVT share: {100 * share:.1f}% of cells, at most {100 * SLVT_SHARE_MAX:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
