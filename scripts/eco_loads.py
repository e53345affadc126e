#!/usr/bin/env python3
"""Joins the reports of flow/eco_loads.tcl on a layout before and after a late change.

For each net of the tap table (scripts/eco_taps.py): pin and wire capacitance at the slow corner and the worst
setup slack at its driver, before and after, and whether the new pins on it are the patch's own cells or
repair buffers. Writes a tab-separated table, or with --rst the nets whose slack after the change is below
--below ps as an RST list table. Fails on a report line that it cannot read or a net missing from a report.
"""
import argparse
import re
import sys

CAP = re.compile(r"^ (Pin|Wire|Total) capacitance: ([0-9.]+)(?:-([0-9.]+))?$")
SKIP = re.compile(r"^( Number of |Driver pins|Load pins| \S+ (input|output|bidirect) |Net |$)")


def read_report(path):
    nets = {}
    worst = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if fields[0] in ("worst_setup_ns", "worst_hold_ns"):
                worst[fields[0]] = float(fields[1])
            elif fields[0] == "net" and len(fields) == 3 and fields[2] == "missing":
                sys.exit(f"eco_loads: {path}:{number}: net {fields[1]} missing")
            elif fields[0] == "net" and len(fields) == 4:
                current = nets.setdefault(fields[1], {"driver": fields[3]})
            elif fields[0] == "slack" and len(fields) == 4:
                nets[fields[1]]["slack_max"] = float(fields[2])
                nets[fields[1]]["slack_min"] = float(fields[3])
            elif CAP.match(line):
                match = CAP.match(line)
                current[match.group(1).lower()] = float(match.group(3) or match.group(2))
            elif SKIP.match(line):
                continue
            else:
                sys.exit(f"eco_loads: {path}:{number}: cannot read: {line}")
    if len(worst) != 2:
        sys.exit(f"eco_loads: {path}: no worst slacks")
    return worst, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--patch-prefix", action="append", default=[], help="name prefix of the patch's cells")
    parser.add_argument("--below", type=float, default=100.0, help="slack bound of the RST table, ps")
    parser.add_argument("--rst", help="RST table of the critical taps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    taps = []
    with open(args.taps) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            taps.append((fields[0], fields[3].split()))
    worst_before, before = read_report(args.before)
    worst_after, after = read_report(args.after)
    prefixes = tuple(p + "_" for p in args.patch_prefix) or ("eco",)
    rows = []
    for net, added in taps:
        if net not in before or net not in after:
            sys.exit(f"eco_loads: net {net} missing from a report")
        b, a = before[net], after[net]
        patch_pins = [p for p in added if p.startswith(prefixes)]
        kind = "patch" if patch_pins else "repair"
        rows.append((net, kind, len(patch_pins), b.get("pin"), a.get("pin"), b.get("wire"), a.get("wire"),
                     b.get("slack_max"), a.get("slack_max"), b["driver"]))
    rows.sort(key=lambda r: (r[8] if r[8] is not None else 1e9))
    with open(args.out, "w") as out:
        out.write(f"# worst setup before {worst_before['worst_setup_ns']:.1f} ps, after "
                  f"{worst_after['worst_setup_ns']:.1f} ps; hold before {worst_before['worst_hold_ns']:.1f}, "
                  f"after {worst_after['worst_hold_ns']:.1f}\n")
        out.write("net\tkind\tpatch_pins\tpin_ff_before\tpin_ff_after\twire_ff_before\twire_ff_after\t"
                  "slack_ps_before\tslack_ps_after\tdriver\n")
        for row in rows:
            out.write("\t".join("" if v is None else (f"{v:.2f}" if isinstance(v, float) else str(v))
                                for v in row) + "\n")
    critical = [r for r in rows if r[8] is not None and r[8] < args.below]
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - net (driver)\n     - new pins\n     - pin fF\n     - wire fF\n"
                      "     - slack ps\n")
            for net, kind, count, pb, pa, wb, wa, sb, sa, driver in critical:
                out.write(f"   * - ``{net}`` (``{driver}``)\n     - {count} {kind}\n"
                          f"     - {pb:.2f} to {pa:.2f}\n     - {wb:.2f} to {wa:.2f}\n"
                          f"     - {sb:.1f} to {sa:.1f}\n")
    patch_rows = [r for r in rows if r[1] == "patch"]
    print(f"eco_loads: {len(rows)} tapped nets, {len(patch_rows)} with patch cells, {len(critical)} below "
          f"{args.below:.0f} ps after; worst setup {worst_before['worst_setup_ns']:.1f} -> "
          f"{worst_after['worst_setup_ns']:.1f} ps")


if __name__ == "__main__":
    main()
