"""Figures for the closure note from the reports of flow/closure_report.tcl and the routed netlist."""

import argparse
import collections
import re
import sys

import gate_netlist

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
WINDOW_UM = 10.0
HOT_SPOTS = 6
LAYER_TABLE = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def read_route_log(path):
    """The router's table of resources and demand by layer, and its overflow and wirelength lines."""
    rows = []
    facts = {}
    in_table = False
    with open(path) as log:
        for line in log:
            if "Final congestion report" in line:
                in_table = True
                rows = []
                continue
            match = LAYER_TABLE.match(line.strip())
            if in_table and match:
                rows.append(match.groups())
                if match.group(1) == "Total":
                    in_table = False
            for key, code in (("overflow", "GRT-9010"), ("tightest", "GRT-9011"), ("wirelength", "GRT-0018"),
                              ("nets", "GRT-0014")):
                if code in line:
                    facts[key] = line.split("]", 1)[1].strip()
    if not rows or rows[-1][0] != "Total":
        raise gate_netlist.NetlistError(f"{path} has no final congestion table")
    if "wirelength" not in facts or "nets" not in facts:
        raise gate_netlist.NetlistError(f"{path} has no wirelength or routed-net line")
    facts.setdefault("overflow", "no gcell edge over the adjusted capacity")
    return rows, facts


def read_gcells(path):
    header = {}
    layers = None
    cells = []
    with open(path) as source:
        for line in source:
            if line.startswith("#"):
                key, _, value = line[1:].strip().partition(" ")
                header[key] = [int(n) for n in value.split()]
                continue
            words = line.split()
            if layers is None:
                layers = words[2:]
                continue
            usage = [tuple(int(n) for n in triple.split("/")) for triple in words[2:]]
            cells.append((int(words[0]), int(words[1]), usage))
    if any(key not in header for key in ("dbu", "x", "y", "die")) or \
            len(cells) != len(header["x"]) * len(header["y"]):
        raise gate_netlist.NetlistError(f"{path} is not a whole gcell table")
    return header, layers, cells


def read_paths(path):
    paths = []
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("rank"):
        raise gate_netlist.NetlistError(f"{path} has no header")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 5:
            raise gate_netlist.NetlistError(f"{path}: unparsed line {line[:80]}")
        paths.append((int(words[0]), float(words[1]), words[2], words[3], words[4].split()))
    if not paths:
        raise gate_netlist.NetlistError(f"{path} holds no path")
    return paths


def read_components(def_path):
    """Placed cells and macros of a DEF: the DEF's units, the cells' origins and the macros' boxes."""
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    macro_masters = gate_netlist.read_lef(gate_netlist.MACRO_LEFS)
    dbu = None
    placed = {}
    macros = []
    in_components = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if not match:
                    continue
                name, master, x, y = match.groups()
                name = name.replace("\\", "")
                if master in macro_masters:
                    width = macro_masters[master].width * dbu
                    height = macro_masters[master].height * dbu
                    macros.append((name, int(x), int(y), int(x) + width, int(y) + height))
                elif not gate_netlist.PHYSICAL_ONLY.match(master):
                    placed[name] = (int(x), int(y))
    if dbu is None or not placed or not macros:
        raise gate_netlist.NetlistError(f"no units, cells or macros in {def_path}")
    return placed, macros


def macro_name(name):
    return name.rsplit(".u_macro", 1)[0]


def place_name(x, y, macros):
    """Where a point lies in the floorplan, by the macros around it."""
    for name, left, bottom, right, top in macros:
        if left <= x <= right and bottom <= y <= top:
            return f"over ``{macro_name(name)}``"
    west = [m for m in macros if m[3] <= x and m[2] <= y <= m[4]]
    east = [m for m in macros if m[1] >= x and m[2] <= y <= m[4]]
    if west and east:
        left = max(west, key=lambda m: m[3])
        right = min(east, key=lambda m: m[1])
        return f"between ``{macro_name(left[0])}`` and ``{macro_name(right[0])}``"
    if x < min(m[1] for m in macros):
        return "west zone"
    if x > max(m[3] for m in macros):
        return "east zone"
    middle = max(m[4] for m in macros) / 2
    if max(m[4] for m in macros if m[4] < middle) < y < min(m[2] for m in macros if m[2] > middle):
        return "middle band"
    return "bank row, beside the macros"


def congestion_figures(layers, header, cells, macros, placed, units, dbu):
    """Overflow and usage by layer from the gcells, and the windows with most overflow."""
    totals = {layer: [0, 0, 0] for layer in layers}
    windows = collections.defaultdict(lambda: [0, collections.Counter()])
    xs = header["x"]
    ys = header["y"]
    window = WINDOW_UM * dbu
    for x, y, usage in cells:
        for layer, (capacity, blocked, used) in zip(layers, usage):
            free = capacity - blocked
            totals[layer][0] += max(free, 0)
            totals[layer][1] += used - blocked
            if used > capacity:
                totals[layer][2] += 1
                key = (int(xs[x] // window), int(ys[y] // window))
                windows[key][0] += used - capacity
                windows[key][1][layer] += used - capacity

    # units of the cells placed in each window that overflows
    cell_units = collections.defaultdict(collections.Counter)
    for name, (x, y) in placed.items():
        key = (int(x // window), int(y // window))
        if key in windows and units.get(name):
            cell_units[key][units[name]] += 1
    hot = sorted(windows.items(), key=lambda item: -item[1][0])[:HOT_SPOTS]
    rows = []
    for (column, row), (tracks, by_layer) in hot:
        centre_x = (column + 0.5) * window
        centre_y = (row + 0.5) * window
        layer_text = ", ".join(f"{layer} {count}" for layer, count in by_layer.most_common())
        unit_text = ", ".join(f"``{unit}``" for unit, _ in cell_units[(column, row)].most_common(2)) or "none"
        rows.append([f"{column * WINDOW_UM:.0f} to {(column + 1) * WINDOW_UM:.0f}",
                     f"{row * WINDOW_UM:.0f} to {(row + 1) * WINDOW_UM:.0f}",
                     place_name(centre_x, centre_y, macros), str(tracks), layer_text, unit_text])
    return totals, rows, sum(tracks for tracks, _ in windows.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of flow/closure_report.tcl's reports")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="what made the layout, for the figures' captions")
    arguments = parser.parse_args()

    try:
        route_rows, facts = read_route_log(f"{arguments.reports}/global_route.log")
        header, layers, cells = read_gcells(f"{arguments.reports}/gcells.tsv")
        paths = read_paths(f"{arguments.reports}/worst_paths.tsv")
        masters = gate_netlist.read_lef(gate_netlist.CELL_LEFS + gate_netlist.MACRO_LEFS)
        netlist = gate_netlist.read_netlist(arguments.netlist, masters)
        units = gate_netlist.cell_units(netlist)
        placed, macros = read_components(arguments.def_file)
    except (gate_netlist.NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    dbu = header["dbu"][0]
    print(f"Figures of {arguments.run}.\n")

    # global route
    totals, hot_rows, overflow_tracks = congestion_figures(layers, header, cells, macros, placed, units, dbu)
    rows = []
    for layer, resource, demand, usage, _, _, congestion in route_rows:
        if layer in totals:
            rows.append([layer, f"{int(resource):,}", f"{int(demand):,}", f"{usage}%", congestion,
                         f"{totals[layer][2]:,}"])
        elif layer == "Total":
            rows.append(["all", f"{int(resource):,}", f"{int(demand):,}", f"{usage}%", congestion,
                         f"{sum(t[2] for t in totals.values()):,}"])
    print(rst_table("Global route by layer", ["layer", "free tracks", "demand", "usage", "overflow (tracks)",
                                              "gcells over"], rows))
    print(f"Router: {facts['overflow']} {facts.get('tightest', '')} {facts['wirelength']}. {facts['nets']}.\n")
    print(rst_table(f"Windows of {WINDOW_UM:.0f} um with most overflow ({overflow_tracks} tracks in all)",
                    ["x (um)", "y (um)", "place", "tracks over", "by layer", "cells there"], hot_rows))

    # threshold-voltage mix of the standard cells, physical-only cells left out
    vt_of = {}
    for name, (master, _) in netlist.cells.items():
        match = gate_netlist.VT.search(master.name)
        if match and not gate_netlist.is_physical(master):
            vt_of[name] = match.group(1)
    counts = collections.Counter(vt_of.values())
    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells in the netlist")
        return 1
    rows = [[VT_NAMES[vt], f"{counts[vt]:,}", f"{100.0 * counts[vt] / total:.1f}%"] for vt in ("R", "L", "SL")]
    rows.append(["all", f"{total:,}", "100%"])
    print(rst_table("Standard cells by threshold voltage", ["Vt", "cells", "share"], rows))

    by_unit = collections.defaultdict(collections.Counter)
    for name, vt in vt_of.items():
        by_unit[units.get(name) or "other"][vt] += 1
    rows = []
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        unit_total = sum(by_unit[unit].values())
        rows.append([f"``{unit}``", f"{unit_total:,}", f"{by_unit[unit]['SL']:,}",
                     f"{100.0 * by_unit[unit]['SL'] / unit_total:.1f}%"])
    print(rst_table("SLVT cells by unit", ["unit", "cells", "SLVT", "SLVT share"], rows))

    # SLVT on the worst setup paths
    on_paths = set()
    for _, _, _, _, path_cells in paths:
        for name in path_cells:
            if name not in netlist.cells:
                print(f"FAIL path cell {name} is not in {arguments.netlist}")
                return 1
            if name in vt_of:
                on_paths.add(name)
    path_vt = collections.Counter(vt_of[name] for name in on_paths)
    elsewhere = collections.Counter(vt for name, vt in vt_of.items() if name not in on_paths)
    rows = [["on the paths", f"{len(on_paths):,}", f"{path_vt['SL']:,}",
             f"{100.0 * path_vt['SL'] / len(on_paths):.1f}%"],
            ["elsewhere", f"{sum(elsewhere.values()):,}", f"{elsewhere['SL']:,}",
             f"{100.0 * elsewhere['SL'] / sum(elsewhere.values()):.1f}%"]]
    slacks = [slack for _, slack, _, _, _ in paths]
    print(rst_table(f"SLVT on the {len(paths)} worst setup paths at SS (slack {min(slacks):.1f} to "
                    f"{max(slacks):.1f} ps)", ["cells", "count", "SLVT", "SLVT share"], rows))
    slvt_units = collections.Counter(units.get(name) or "other" for name in on_paths if vt_of[name] == "SL")
    print("SLVT cells on the paths by unit: " + ", ".join(f"``{unit}`` {count}" for unit, count in
                                                         slvt_units.most_common()) + "\n")
    groups = collections.Counter()
    for _, _, start, end, _ in paths:
        start = REGISTER_SUFFIX.sub("", start.rsplit("/", 1)[0])
        end = REGISTER_SUFFIX.sub("", end.rsplit("/", 1)[0])
        groups[(re.sub(r"\[\d+\]", "", start), re.sub(r"\[\d+\]", "", end))] += 1
    rows = [[f"``{start}``", f"``{end}``", str(count)] for (start, end), count in groups.most_common()]
    print(rst_table("Start and end of the worst setup paths", ["from", "to", "paths"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
