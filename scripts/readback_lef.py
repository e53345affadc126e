#!/usr/bin/env python3
"""Compare a block's abstract LEF with the final DEF that it was written from, and with the abstract and final DEF
of the slot that it must fit."""
import argparse
import re
import sys

SUPPLY_LAYER = "M9"


def lef_macro(path):
    """Size, database units and pins of the one macro: {pin: (direction, use, {(layer, rect)})}."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL)
    if not units or not macro:
        raise ValueError(f"{path}: no units or no macro")
    scale = int(units.group(1))
    body = macro.group(2)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size:
        raise ValueError(f"{path}: macro {macro.group(1)} has no size")
    origin = re.search(r"ORIGIN (-?[0-9.]+) (-?[0-9.]+) ;", body)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise ValueError(f"{path}: origin {origin.group(1)} {origin.group(2)} is not handled")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.MULTILINE | re.DOTALL):
        name, text = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", text)
        use = re.search(r"USE (\S+) ;", text)
        shapes = set()
        layer = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, tuple(round(float(value) * scale) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    return macro.group(1), scale, tuple(round(float(value) * scale) for value in size.groups()), pins


def transform(rect, x, y, orientation):
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }[orientation]
    return (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)


def def_pins(path):
    """Units, die area and pins of the design: {pin: (direction, use, {(layer, rect)})}, in DEF units."""
    units = die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("PINS "):
                break
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{path}: no units or no rectangular die area")
    for entry in " ".join(text).split(" ;"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unparsed pin entry {entry[:80]!r}")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        ports = []
        for port in " ".join(words).split("+ PORT")[1:] if "PORT" in words else [" ".join(words)]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or not place:
                raise ValueError(f"{path}: pin {name} has a port without a layer or a place")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *values in layers:
                ports.append((layer, transform(tuple(int(value) for value in values), x - die[0], y - die[1], orientation)))
        shapes = pins.setdefault(name, (direction, use, set()))[2]
        shapes.update(ports)
    return units, (die[2] - die[0], die[3] - die[1]), pins


def edge_order(size, pins):
    """Signal pins on each edge of the outline, in order along it: {edge: [pin, ...]}."""
    width, height = size
    edges = {}
    for name, (_, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        for _, (x1, y1, x2, y2) in shapes:
            for edge, on_edge, place in (("west", x1 == 0, y1 + y2), ("east", x2 == width, y1 + y2),
                                         ("south", y1 == 0, x1 + x2), ("north", y2 == height, x1 + x2)):
                if on_edge:
                    edges.setdefault(edge, []).append((place, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in edges.items()}


def compare_slot(label, scale, size, pins, slot_scale, slot_size, slot_pins):
    """Failures of a block's abstract against the slot's abstract or DEF: outline, pin names, kinds, shapes, order."""
    failures = []
    if scale != slot_scale:
        return [f"slot {label}: units {scale} against {slot_scale} per micron"]
    if size != slot_size:
        failures.append(f"slot {label}: size {size} against {slot_size}")
    for name in sorted(set(slot_pins) - set(pins)):
        failures.append(f"slot {label}: pin {name} missing")
    for name in sorted(set(pins) - set(slot_pins)):
        failures.append(f"slot {label}: pin {name} not in the slot")
    for name in sorted(set(pins) & set(slot_pins)):
        if pins[name][:2] != slot_pins[name][:2]:
            failures.append(f"slot {label}: pin {name} is {pins[name][:2]}, the slot's {slot_pins[name][:2]}")
        if pins[name][2] != slot_pins[name][2]:
            ours = sorted(pins[name][2] - slot_pins[name][2])[:2]
            theirs = sorted(slot_pins[name][2] - pins[name][2])[:2]
            failures.append(f"slot {label}: pin {name}: shapes differ, the slot's only {theirs}, ours only {ours}")
    order, slot_order = edge_order(size, pins), edge_order(slot_size, slot_pins)
    for edge in sorted(set(order) | set(slot_order)):
        ours, theirs = order.get(edge, []), slot_order.get(edge, [])
        if ours != theirs:
            place = next((index for index, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]),
                         min(len(ours), len(theirs)))
            failures.append(f"slot {label}: pin order on the {edge} edge differs at place {place} of {len(theirs)}: "
                            f"{ours[place:place + 2]} where the slot has {theirs[place:place + 2]}")
    return failures


def check_slot(options, lef_scale, lef_size, lef):
    failures = []
    if options.slot_lef:
        _, scale, size, pins = lef_macro(options.slot_lef)
        failures += compare_slot(options.slot_lef, lef_scale, lef_size, lef, scale, size, pins)
    if options.slot_def:
        scale, size, pins = def_pins(options.slot_def)
        failures += compare_slot(options.slot_def, lef_scale, lef_size, lef, scale, size, pins)
    order = edge_order(lef_size, lef)
    print(f"{options.lef} against the slot of {', '.join(filter(None, (options.slot_lef, options.slot_def)))}: "
          f"{len(lef)} pins, signal pins by edge {dict((edge, len(names)) for edge, names in sorted(order.items()))}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"slot check: {len(failures)} failures")
        return 1
    print("slot check: outline, every pin's layer, shapes and order along its edge as the slot's")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", help="the final DEF that the abstract was written from")
    parser.add_argument("--slot-lef", help="the abstract of the slot that the block must fit")
    parser.add_argument("--slot-def", help="the final DEF of the slot's block")
    options = parser.parse_args()
    slot = options.slot_lef or options.slot_def
    if bool(options.layout) == bool(slot):
        parser.error("give either --def or the slot's --slot-lef and --slot-def")
    failures = []
    try:
        macro, lef_scale, lef_size, lef = lef_macro(options.lef)
        if slot:
            return check_slot(options, lef_scale, lef_size, lef)
        def_scale, def_size, layout = def_pins(options.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if lef_scale != def_scale:
        failures.append(f"units: LEF {lef_scale}, DEF {def_scale} per micron")
    if lef_size != def_size:
        failures.append(f"size: LEF {lef_size}, DEF die {def_size}")
    for name in sorted(set(layout) - set(lef)):
        failures.append(f"pin {name}: in the DEF only")
    for name in sorted(set(lef) - set(layout)):
        failures.append(f"pin {name}: in the LEF only")
    for name in sorted(set(lef) & set(layout)):
        if lef[name][:2] != layout[name][:2]:
            failures.append(f"pin {name}: LEF {lef[name][:2]}, DEF {layout[name][:2]}")
        if lef[name][2] != layout[name][2]:
            missing = sorted(layout[name][2] - lef[name][2])[:2]
            extra = sorted(lef[name][2] - layout[name][2])[:2]
            failures.append(f"pin {name}: shapes differ, DEF only {missing}, LEF only {extra}")
    supplies = {name: pin for name, pin in lef.items() if pin[1] in ("POWER", "GROUND")}
    for name, (_, use, shapes) in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in shapes})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"supply pin {name}: layers {layers}, not {SUPPLY_LAYER} alone")
    if sorted(pin[1] for pin in supplies.values()) != ["GROUND", "POWER"]:
        failures.append(f"supply pins: {sorted(supplies)}, not one power and one ground pin")
    signal_layers = {}
    for name, (_, use, shapes) in lef.items():
        if use not in ("POWER", "GROUND"):
            for layer, _ in shapes:
                signal_layers[layer] = signal_layers.get(layer, 0) + 1
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    width, height = (value / lef_scale for value in lef_size)
    print(f"{options.lef} against {options.layout}: macro {macro}, {width:g} by {height:g} um, "
          f"{len(lef)} pins in the LEF and {len(layout)} in the DEF, signal pin shapes by layer "
          f"{dict(sorted(signal_layers.items()))}, "
          + ", ".join(f"{name} {len(shapes)} {SUPPLY_LAYER} straps" for name, (_, _, shapes) in sorted(supplies.items())))
    if failures:
        print(f"abstract check: {len(failures)} failures")
        return 1
    print("abstract check: size, every pin's layer and place, and the supply pins agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
