"""Pictures of a layout from its DEF, drawn with KLayout (run with $PYTHON_EXE, which has the klayout module)."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

import gate_netlist

UNIT_COLOURS = [
    ("u_port", "#1f77b4", "crossbar port"),
    ("u_hazard", "#ff7f0e", "hazard trackers"),
    ("u_bank0", "#2ca02c", "bank 0"),
    ("u_bank1", "#17becf", "bank 1"),
    ("u_fill", "#d62728", "fill and victim"),
    ("u_scrub", "#9467bd", "scrubber"),
    ("u_ring", "#8c564b", "register ring"),
    ("clock tree", "#7f7f7f", "clock tree"),
    ("rest", "#e377c2", "reset synchronizers, other"),
]
PIN_COLOURS = [("xbar_", "#0b3d66"), ("mem_", "#7a1010"), ("", "#000000")]
MACRO_KINDS = re.compile(r"^u_bank(\d+)\.u_(data|check|tag)(\d*)\.")

# congestion classes: wire demand over the tracks that blockages and the layer adjustment leave free,
# on the fullest layer of a gcell
CONGESTION_CLASSES = [
    (0.6, "#fff3b0", "60 to 80%"),
    (0.8, "#fdb863", "80 to 90%"),
    (0.9, "#e66101", "90 to 100%"),
    (1.0001, "#7f0000", "over 100%"),
]
# overflowing gcells are drawn this much larger, or they would be a pixel each
OVERFLOW_GROW_UM = 1.0

TEXT_UM = 5.0


class Def:
    def __init__(self):
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.components = []
        self.pins = []


def read_def(path):
    """Die, placed components and pin locations. Wiring is not read."""
    layout = Def()
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pin_name = None
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    layout.die = tuple(numbers[:4])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                continue
            if section == "components":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    layout.components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            else:
                words = line.split()
                if words[:1] == ["-"]:
                    # supply pins are the M9 straps, which are left out
                    pin_name = None if re.search(r"USE (POWER|GROUND)", line) else words[1]
                elif pin_name and ("PLACED" in words or "FIXED" in words):
                    numbers = re.findall(r"-?\d+", line)
                    layout.pins.append((pin_name, int(numbers[0]), int(numbers[1])))
    if layout.die[2] <= 0 or not layout.components:
        raise gate_netlist.NetlistError(f"no die or no components in {path}")
    return layout


def colour(text):
    return int(text[1:], 16)


class Picture:
    """A layout with one layer per colour, drawn into a PNG by a KLayout view."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, width=0, transparent=False):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame or fill, width, transparent))
        return index

    def add(self, layer, shapes):
        self.top.shapes(layer).insert(shapes)

    def text(self, layer, text, x, y, height_um, vertical=False):
        generator = db.TextGenerator.default_generator()
        region = generator.text(text, self.layout.dbu, height_um / generator.dheight())
        if vertical:
            region = region.transformed(db.Trans(db.Trans.R90))
        box = region.bbox()
        region.move(x - box.center().x, y - box.center().y)
        self.add(layer, region)

    def save(self, path, box, height_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell_name = "picture"
        for layer, fill, frame, width, transparent in self.layers:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = colour(fill)
            properties.frame_color = colour(frame)
            properties.dither_pattern = 1 if transparent else 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        width_px = int(round(height_px * box.width() / box.height()))
        dbox = db.DBox(box.left * self.layout.dbu, box.bottom * self.layout.dbu,
                       box.right * self.layout.dbu, box.top * self.layout.dbu)
        view.save_image_with_options(path, width_px, height_px, 0, 2, 0, dbox, False)


def legend_width(entries):
    """Room to the right of the die for the legend, in um; the font is about 0.75 as wide as high."""
    return 20.0 + TEXT_UM * (1.6 + 0.75 * max(len(label) for _, label in entries))


def legend(picture, entries, die, dbu, title):
    """Colour boxes and names to the right of the die."""
    text_layer = picture.layer("#000000")
    x = die[2] + int(10 * dbu)
    y = die[3] - int(12 * dbu)
    picture.text(text_layer, title, x + int(legend_width(entries) * dbu / 2) - int(10 * dbu), y, TEXT_UM)
    step = int(TEXT_UM * 2.0 * dbu)
    for fill, label in entries:
        y -= step
        swatch = picture.layer(fill, "#000000", 1)
        size = int(TEXT_UM * dbu)
        picture.add(swatch, db.Box(x, y - size // 2, x + size, y + size // 2))
        generator = db.TextGenerator.default_generator()
        region = generator.text(label, picture.layout.dbu, TEXT_UM / generator.dheight())
        box = region.bbox()
        region.move(x + int(1.6 * size) - box.left, y - box.center().y)
        picture.add(text_layer, region)


def macro_label(name):
    match = MACRO_KINDS.match(name)
    if not match:
        return name
    bank, kind, number = match.groups()
    if kind == "tag":
        return f"bank {bank} tag"
    if kind == "data":
        return f"bank {bank} data {number}"
    return f"check {number}"


def macros_and_pins(picture, layout, lefs, dbu):
    """Macro outlines with their names, and the pins as ticks outside the die edges."""
    outline = picture.layer("#000000", "#000000", 2, transparent=True)
    text_layer = picture.layer("#000000")
    die = layout.die
    picture.add(picture.layer("#000000", "#000000", 1, transparent=True), db.Box(*die))
    for name, master, x, y, orient in layout.components:
        size = lefs.get(master)
        if size is None or not master.startswith("fakeram"):
            continue
        width, height = size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * dbu), y + int(height * dbu))
        picture.add(outline, box)
        label = macro_label(name)
        vertical = box.height() > box.width()
        picture.text(text_layer, label, box.center().x, box.center().y, TEXT_UM * 1.2, vertical)
    tick = int(2.5 * dbu)
    pin_layers = [(prefix, picture.layer(fill)) for prefix, fill in PIN_COLOURS]
    for name, x, y in layout.pins:
        layer = next(index for prefix, index in pin_layers if name.startswith(prefix))
        half = int(0.15 * dbu)
        if x <= die[0] + 100:
            box = db.Box(die[0] - tick, y - half, die[0], y + half)
        elif x >= die[2] - 100:
            box = db.Box(die[2], y - half, die[2] + tick, y + half)
        elif y <= die[1] + 100:
            box = db.Box(x - half, die[1] - tick, x + half, die[1])
        else:
            box = db.Box(x - half, die[3], x + half, die[3] + tick)
        picture.add(layer, box)


def spread(area, unit, x, y, width, height, pixel):
    """Adds a cell's area to the pixel bins that it covers, in um2."""
    scale = 1.0 / (pixel * pixel)
    for column in range(int(x / pixel), int((x + width) / pixel) + 1):
        left = max(x, column * pixel)
        right = min(x + width, (column + 1) * pixel)
        if right <= left:
            continue
        for row in range(int(y / pixel), int((y + height) / pixel) + 1):
            bottom = max(y, row * pixel)
            top = min(y + height, (row + 1) * pixel)
            if top > bottom:
                area[(column, row)][unit] += (right - left) * (top - bottom) * scale


def placement(arguments):
    layout = read_def(arguments.def_file)
    masters = gate_netlist.read_lef(gate_netlist.CELL_LEFS + gate_netlist.MACRO_LEFS)
    netlist = gate_netlist.read_netlist(arguments.netlist, masters)
    units = gate_netlist.cell_units(netlist)
    sizes = {name: (master.width, master.height) for name, master in masters.items()}
    dbu = layout.dbu
    die = layout.die
    picture = Picture(dbu)

    # cells go into bins of one pixel, and a bin takes the colour of the unit with most cell area in it
    pixel = (die[3] - die[1]) / arguments.height
    columns = int((die[2] - die[0]) / pixel) + 1
    rows = arguments.height + 1
    area = collections.defaultdict(collections.Counter)
    known = {unit for unit, _, _ in UNIT_COLOURS}
    counts = collections.Counter()
    for name, master, x, y, orient in layout.components:
        if gate_netlist.PHYSICAL_ONLY.match(master) or master.startswith("fakeram"):
            continue
        if name not in units:
            raise gate_netlist.NetlistError(f"cell {name} of the DEF is not in the netlist")
        unit = units[name] if units[name] in known else "rest"
        counts[unit] += 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        spread(area, unit, x - die[0], y - die[1], width * dbu, height * dbu, pixel)
    if sum(counts.values()) != sum(1 for name in units if units[name] is not None and not
                                   netlist.cells[name][0].name.startswith("fakeram")):
        raise gate_netlist.NetlistError("the DEF and the netlist hold different cells")
    bin_area = 1.0
    regions = {unit: db.Region() for unit in known}
    for (column, row), by_unit in area.items():
        if sum(by_unit.values()) < arguments.min_fill * bin_area:
            continue
        unit = by_unit.most_common(1)[0][0]
        left = int(die[0] + column * pixel)
        bottom = int(die[1] + row * pixel)
        regions[unit].insert(db.Box(left, bottom, int(die[0] + (column + 1) * pixel),
                                    int(die[1] + (row + 1) * pixel)))
    entries = []
    for unit, fill, label in UNIT_COLOURS:
        picture.add(picture.layer(fill), regions[unit].merged())
        entries.append((fill, f"{label} ({counts[unit]:,})"))
    macros_and_pins(picture, layout, sizes, dbu)
    legend(picture, entries, die, dbu, "cells by unit")
    box = db.Box(die[0] - int(4 * dbu), die[1] - int(4 * dbu), die[2] + int(legend_width(entries) * dbu),
                 die[3] + int(4 * dbu))
    picture.save(arguments.out, box, arguments.height)
    print(f"wrote {arguments.out}: {sum(counts.values())} cells, " +
          ", ".join(f"{unit} {counts[unit]}" for unit, _, _ in UNIT_COLOURS))


def read_gcells(path):
    """Gcell edges and, for every gcell, the capacity and the blocked and used tracks of each layer."""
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
            usage = {}
            for layer, triple in zip(layers, words[2:]):
                capacity, blocked, used = (int(n) for n in triple.split("/"))
                usage[layer] = (capacity, blocked, used)
            cells.append((int(words[0]), int(words[1]), usage))
    for key in ("x", "y", "die"):
        if key not in header:
            raise gate_netlist.NetlistError(f"{path} has no '# {key}' line")
    if not cells or len(cells) != len(header["x"]) * len(header["y"]):
        raise gate_netlist.NetlistError(f"{path} does not hold every gcell")
    return header, layers, cells


def gcell_box(header, x, y):
    xs = header["x"] + [header["die"][0]]
    ys = header["y"] + [header["die"][1]]
    return db.Box(xs[x], ys[y], xs[x + 1], ys[y + 1])


def fullest(usage):
    """Wire demand over free tracks on the fullest layer of a gcell; layers without free tracks are left out."""
    ratio = 0.0
    for capacity, blocked, used in usage.values():
        if capacity > blocked:
            ratio = max(ratio, (used - blocked) / (capacity - blocked))
    return ratio


def congestion(arguments):
    layout = read_def(arguments.def_file)
    masters = gate_netlist.read_lef(gate_netlist.MACRO_LEFS)
    sizes = {name: (master.width, master.height) for name, master in masters.items()}
    header, layers, cells = read_gcells(arguments.gcells)
    dbu = layout.dbu
    die = layout.die
    picture = Picture(dbu)
    regions = [db.Region() for _ in CONGESTION_CLASSES]
    counts = collections.Counter()
    for x, y, usage in cells:
        box = gcell_box(header, x, y)
        ratio = fullest(usage)
        for index in reversed(range(len(CONGESTION_CLASSES))):
            if ratio >= CONGESTION_CLASSES[index][0]:
                regions[index].insert(box)
                counts[index] += 1
                break
    picture.add(picture.layer("#f2f2f2"), db.Box(*die))
    entries = []
    regions[-1] = regions[-1].sized(int(OVERFLOW_GROW_UM * dbu))
    for index, (_, fill, label) in enumerate(CONGESTION_CLASSES):
        picture.add(picture.layer(fill), regions[index].merged())
        entries.append((fill, f"{label} ({counts[index]:,})"))
    macros_and_pins(picture, layout, sizes, dbu)
    legend(picture, entries, die, dbu, "fullest layer")
    box = db.Box(die[0] - int(4 * dbu), die[1] - int(4 * dbu), die[2] + int(legend_width(entries) * dbu),
                 die[3] + int(4 * dbu))
    picture.save(arguments.out, box, arguments.height)
    print(f"wrote {arguments.out}: gcells " + ", ".join(
        f"{CONGESTION_CLASSES[index][2]} {counts[index]}" for index in range(len(CONGESTION_CLASSES))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("placement", "congestion"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--gcells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--min-fill", type=float, default=0.15, help="cell area share below which a pixel stays empty")
    arguments = parser.parse_args()
    try:
        if arguments.kind == "placement":
            if not arguments.netlist:
                parser.error("placement needs --netlist")
            placement(arguments)
        else:
            if not arguments.gcells:
                parser.error("congestion needs --gcells")
            congestion(arguments)
    except gate_netlist.NetlistError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
