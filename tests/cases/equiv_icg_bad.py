# Deliberate test fault: the first copied clock gate (instance name ending in _leaf<N>) takes the enable of a
# clock gate of another group, so the proof that reads clock gates as enables must fail.
import re
import sys

ICG = re.compile(r"^\s*ICG\S*\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
ENA = re.compile(r"\.ENA\((\S+?)\)")


def main():
    if len(sys.argv) != 2:
        print("usage: python3 equiv_icg_bad.py NETLIST > FAULTY", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()
    gates = []
    for match in ICG.finditer(text):
        enable = ENA.search(match.group(2))
        if enable is not None:
            gates.append((match, enable))
    copies = [(m, e) for m, e in gates if re.search(r"_leaf\d+$", m.group(1))]
    if not copies:
        print(f"equiv_icg_bad.py: {sys.argv[1]} has no copied clock gate", file=sys.stderr)
        return 1
    match, enable = copies[0]
    # a gate of another group, since a copy's enable may stand behind another buffer of the same signal
    group = re.sub(r"_leaf\d+$", "", match.group(1))
    others = [e.group(1) for m, e in gates if re.sub(r"_leaf\d+$", "", m.group(1)) != group]
    if not others:
        print(f"equiv_icg_bad.py: {sys.argv[1]} has no clock gate with another enable", file=sys.stderr)
        return 1
    start = match.start(2) + enable.start(1)
    end = match.start(2) + enable.end(1)
    sys.stdout.write(text[:start] + others[0] + text[end:])
    print(f"equiv_icg_bad.py: {match.group(1)} now reads {others[0]} at ENA, not {enable.group(1)}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
