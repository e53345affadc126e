#!/usr/bin/env python3
"""Compare the read-back of the hand-off views with sign-off and with the port budgets."""
import argparse
import hashlib
import json
import os
import re
import sys

TOP = "gavle_l2"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# Largest difference (ps) between the read-back of the views and sign-off's figure for the same layout, mode and
# corner. Both read the same netlist, Liberty and constraints. Sign-off extracts the final DEF again with OpenROAD's
# extractor, while the views carry the final stage's extraction with the same rules by the place-and-route tool, and
# it resolves each reference register with one corner loaded, where the views name the register that the flow chose
# with both. With sign-off's own parasitics the views came within 0.7 ps of its figures, so the default covers the
# reference registers and rounding, and each larger entry covers the parasitics on the path that binds
# (Gavle-L2 integration notes, section Hand-off views).
DEFAULT_TOLERANCE_PS = 1.0
# On the layouts of a16b06b the differences below were read again with sign-off's own parasitics in place of the
# views' (the same sessions, the views' netlist and SDC): every setup and hold figure of the base and of the speed
# grade then came within 0.7 ps of sign-off's, and the revision's hold figures within 0.1 ps (its setup at SS and FF
# within 1.3 ps), so the larger rows are the two extractions' difference on the path that binds.
TOLERANCES_PS = {
    # the views' worst path ends on a tag macro's data pin, 7 to 10 ps slower on the views' parasitics (8.0 ps on
    # the base of a16b06b, 4.0 ps on the speed grade)
    ("setup", "func", "SS"): 12.0,
    # an input path from mem_req_ready into a clock gate's enable, faster on the views' parasitics: about 2 ps on
    # release 1.1's base, 5.1 ps on the base of a16b06b and 7.1 ps on its speed grade
    ("setup", "func", "FF"): 8.0,
    # sign-off's worst hold is on a data macro's write data pin, which has more slack on the views' parasitics
    ("hold", "func", "FF"): 2.5,
    ("hold", "shift", "FF"): 2.5,
    # the slow corner's worst hold, 0.9 ps more slack on the views' parasitics on the base of a16b06b, 1.7 ps on its
    # speed grade and 2.3 ps on its revision (sign-off's path from u_bank1.u_rcw.g_line[0].data_q[48] into a victim
    # buffer entry)
    ("hold", "func", "SS"): 2.5,
    ("hold", "shift", "SS"): 2.5,
}

# the port groups of the Gavle-L2 integration notes, section Port timing
PORT_GROUPS = ("xbar_in", "xbar_out", "mem_in", "mem_out", "ring_in", "ring_out",
               "scan_in_core", "scan_out_core", "scan_in_ring", "scan_out_ring")

# the views' minimum period against the netlist's worst register-to-register setup at the same corner, and at the
# slow corner against the flow's own last timing report, whose worst setup over both corners is the slow one's
PERIOD_TOLERANCE_PS = 0.5
FLOW_PERIOD_TOLERANCE_PS = 1.0

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            figures[words[0]] = words[1]
    return figures


def number(figures, key, path):
    if key not in figures:
        raise KeyError(f"{path} has no {key}")
    return float(figures[key])


def constraint_warnings(log):
    """Lines with a warning or an error between the markers around the reading of the constraints."""
    with open(log) as handle:
        lines = handle.read().splitlines()
    if "readback: constraints begin" not in lines or "readback: constraints end" not in lines:
        raise ValueError(f"{log} lacks the markers around the constraints")
    first = lines.index("readback: constraints begin")
    last = lines.index("readback: constraints end")
    return [line for line in lines[first + 1:last] if re.search(r"warning|error", line, re.IGNORECASE)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_item(report, name):
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            match = re.match(r"(-?[0-9.]+) ns", item["text"])
            if not match:
                raise ValueError(f"sign-off item {name} unparsed: {item['text']}")
            return 1000.0 * float(match.group(1))
    raise KeyError(f"sign-off report has no item {name}")


def manifest_sums(handoff_set):
    with open(os.path.join(handoff_set, "manifest.tsv")) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    return {row[0]: row[2] for row in rows[1:] if len(row) >= 3}


def check_timing(revision, handoff_set, folder, layout_def, report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    recorded = inputs.get(os.path.normpath(layout_def))
    if recorded is None:
        fail(f"{revision}: {report_path} names no input {layout_def}")
    elif recorded != sha256(layout_def):
        fail(f"{revision}: {report_path} was made on another {layout_def}")
    # the set's GDS is the layout's, so the set and the sign-off run share one layout
    layout_gds = os.path.join(os.path.dirname(os.path.normpath(layout_def)), "final.gds")
    sums = manifest_sums(handoff_set)
    if inputs.get(layout_gds) != sums.get(f"{TOP}.gds"):
        fail(f"{revision}: the GDS of {handoff_set} is not the {layout_gds} of {report_path}")
    manifest_time = os.path.getmtime(os.path.join(handoff_set, "manifest.tsv"))
    print(f"{revision}: sign-off report {report_path}, verdict {report.get('verdict')}, layout {layout_def}")
    print(f"{'mode':6} {'corner':6} {'check':13} {'read-back':>10} {'sign-off':>10} {'difference':>10} {'tolerance':>9}")
    for mode in MODES:
        for corner in CORNERS:
            warnings = constraint_warnings(os.path.join(folder, f"timing_{mode}_{corner}.log"))
            for line in warnings[:3]:
                fail(f"{revision} {mode} {corner}: on the constraints: {line.strip()}")
            if len(warnings) > 3:
                fail(f"{revision} {mode} {corner}: on the constraints: {len(warnings) - 3} more warnings")
            path = os.path.join(folder, f"timing_{mode}_{corner}.txt")
            figures = read_figures(path)
            if os.path.getmtime(path) < manifest_time:
                fail(f"{revision}: {path} is older than the set it reads")
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in report.get("figures", {}):
                    raise KeyError(f"{report_path} has no figure {key}")
                signoff = 1000.0 * report["figures"][key]
                readback = number(figures, check, path)
                difference = readback - signoff
                tolerance = TOLERANCES_PS.get((check, mode, corner), DEFAULT_TOLERANCE_PS)
                print(f"{mode:6} {corner:6} {check:13} {readback:10.3f} {signoff:10.3f} {difference:10.3f} {tolerance:9.1f}")
                if abs(difference) > tolerance:
                    fail(f"{revision} {mode} {corner} {check}: read-back {readback:.3f} ps, sign-off {signoff:.3f} ps")
            # Paths to the outputs are printed and not held: the read-back's timer counts an output delay from the
            # reference register's early arrival for setup and its late one for hold, sign-off's the other way round.
            for check in ("output_setup", "output_hold"):
                signoff = signoff_item(report, f"{check}/{mode}/{corner}")
                readback = number(figures, check, path)
                print(f"{mode:6} {corner:6} {check:13} {readback:10.3f} {signoff:10.3f} {readback - signoff:10.3f} {'(not held)':>9}")


def check_liberty(revision, folder, flow_timing, budgets):
    """budgets: the level's core clock period and crossbar, memory and ring budgets (ps)."""
    if budgets is None:
        raise KeyError(f"no period and port budgets given for {revision}")
    clock_period = budgets["period_clk"]
    flow_setup = None
    with open(flow_timing) as handle:
        for line in handle:
            match = re.match(r"worst slack max (-?[0-9.]+)", line)
            if match:
                flow_setup = float(match.group(1))
                break
    if flow_setup is None:
        raise ValueError(f"{flow_timing} gives no worst setup")
    for corner in CORNERS:
        path = os.path.join(folder, f"liberty_{corner}.txt")
        figures = read_figures(path)
        netlist_path = os.path.join(folder, f"timing_func_{corner}.txt")
        netlist = read_figures(netlist_path)
        # the session must have read the view with this level's period and budgets
        for key, expected in budgets.items():
            used = number(figures, key, path)
            if used != expected:
                fail(f"{revision} {corner}: {path} was read with {key} {used:g} ps, the level's is {expected:g} ps")
        print(f"{revision} {corner}: port groups, slack against the port budgets (ps), period {clock_period:g}, "
              f"crossbar {budgets['budget_xbar']:g}, memory {budgets['budget_mem']:g}, ring {budgets['budget_ring']:g}")
        print(f"{'group':14} {'setup, view':>12} {'setup, netlist':>15} {'hold, view':>11} {'hold, netlist':>14}")
        for group in PORT_GROUPS:
            row = []
            for check in ("setup", "hold"):
                key = f"{check}_{group}"
                if key not in figures or key not in netlist:
                    raise KeyError(f"{path} or {netlist_path} has no {key}")
                view, routed = figures[key], netlist[key]
                row += [view, routed]
                if (view == "none") != (routed == "none"):
                    fail(f"{revision} {corner} {key}: the view times {view}, the netlist {routed}")
                elif view != "none" and float(view) < 0:
                    fail(f"{revision} {corner} {key}: the view's arcs miss the budget by {-float(view):.3f} ps")
            print(f"{group:14} {row[0]:>12} {row[1]:>15} {row[2]:>11} {row[3]:>14}")
        period = number(figures, "minimum_period", path)
        internal = number(netlist, "internal_setup", netlist_path)
        expected = clock_period - internal
        print(f"{revision} {corner}: minimum period {period:.1f} ps; period less the netlist's worst "
              f"register-to-register setup {expected:.3f} ps")
        if period > clock_period:
            fail(f"{revision} {corner}: minimum period {period:.1f} ps over the period of {clock_period:g} ps")
        if abs(period - expected) > PERIOD_TOLERANCE_PS:
            fail(f"{revision} {corner}: minimum period {period:.1f} ps, expected {expected:.3f} ps")
        if corner == "SS":
            from_flow = clock_period - flow_setup
            print(f"{revision} {corner}: period less the flow's worst setup ({flow_timing}) {from_flow:.2f} ps")
            if abs(period - from_flow) > FLOW_PERIOD_TOLERANCE_PS:
                fail(f"{revision} {corner}: minimum period {period:.1f} ps, the flow's timing gives {from_flow:.2f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", choices=("timing", "liberty"))
    parser.add_argument("--revision", nargs=6, action="append", required=True,
                        metavar=("NAME", "SET", "FIGURES", "DEF", "SIGNOFF_REPORT", "FLOW_TIMING"))
    parser.add_argument("--budgets", nargs=5, action="append", default=[],
                        metavar=("NAME", "PERIOD", "XBAR", "MEM", "RING"),
                        help="a level's core clock period and port budgets of the functional mode (ps)")
    options = parser.parse_args()
    budgets = {}
    for name, *values in options.budgets:
        try:
            budgets[name] = dict(zip(("period_clk", "budget_xbar", "budget_mem", "budget_ring"), map(float, values)))
        except ValueError:
            fail(f"{name}: budgets {values} unparsed")
    for name, handoff_set, folder, layout_def, report, flow_timing in options.revision:
        try:
            if options.only in (None, "timing"):
                check_timing(name, handoff_set, folder, layout_def, report)
            if options.only in (None, "liberty"):
                check_liberty(name, folder, flow_timing, budgets.get(name))
        except (OSError, KeyError, ValueError) as error:
            fail(f"{name}: {error}")
    if failures:
        print(f"read-back: {len(failures)} failures")
        return 1
    print("read-back: every figure within its tolerance and every port group within its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
