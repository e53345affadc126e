# Deliberate test fault: a synthesis results report that counts one cell more than its netlist, as a table that
# left a cell out would, so the cell plan's sum check must fail.
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: python3 cell_plan_bad.py RESULTS > FAULTY", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()
    pattern = re.compile(r"^cells (\d+)$", re.MULTILINE)
    match = pattern.search(text)
    if match is None:
        print(f"cell_plan_bad.py: {sys.argv[1]} has no cell count", file=sys.stderr)
        return 1
    cells = int(match.group(1)) + 1
    sys.stdout.write(text[:match.start()] + f"cells {cells}" + text[match.end():])
    print(f"cell_plan_bad.py: cells {match.group(1)} is now {cells}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
