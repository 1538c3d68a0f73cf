#!/usr/bin/env python3
# Hand-off abstract pins against the final DEF

import argparse
import re
import sys

SIDES = ("west", "east", "south", "north")
SUPPLY = ("POWER", "GROUND")


def transform(box, origin, orient):
    """Place a pin shape given around its origin with a DEF orientation."""
    x0, y0, x1, y1 = box
    ox, oy = origin
    turns = {
        "N": lambda x, y: (x, y),
        "W": lambda x, y: (-y, x),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FW": lambda x, y: (y, x),
        "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise ValueError("orientation {} not understood".format(orient))
    corners = [turns[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(x + ox for x, _ in corners)
    ys = sorted(y + oy for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    with open(path) as text:
        lines = text.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", lines, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", lines, re.M)
    if not die:
        raise ValueError("{}: no rectangular DIEAREA".format(path))
    die = tuple(int(value) for value in die.groups())
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", lines, re.M | re.S)
    if not section:
        raise ValueError("{}: no PINS section".format(path))
    count = int(section.group(1))
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError("{}: pin {} is not placed".format(path, name))
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                placed = transform(tuple(int(value) for value in box), origin, place.group(3))
                shapes.append((layer, tuple(value - die[index % 2] for index, value in enumerate(placed))))
        if not shapes:
            raise ValueError("{}: pin {} has no shape".format(path, name))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    if len(pins) != count:
        raise ValueError("{}: PINS says {} pins, {} read".format(path, count, len(pins)))

    # layers of the supply wiring
    special = {}
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", lines, re.M | re.S)
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:] if section else []:
        use = re.search(r"\+ USE (\w+)", entry)
        layers = set(re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\w+) \d+", entry))
        special[entry.split()[0]] = {"use": use.group(1) if use else "SIGNAL", "layers": layers}
    size = (die[2] - die[0], die[3] - die[1])
    return units, size, pins, special


def read_lef(path, macro):
    with open(path) as text:
        lines = text.read()
    units = re.search(r"DATABASE MICRONS (\d+)\s*;", lines)
    units = int(units.group(1)) if units else None
    body = re.search(r"^MACRO {}\s*$(.*?)^END {}\s*$".format(re.escape(macro), re.escape(macro)), lines, re.M | re.S)
    if not body:
        raise ValueError("{}: no MACRO {}".format(path, macro))
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError("{}: no SIZE".format(path))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, text, closing = match.groups()
        if closing != name:
            raise ValueError("{}: PIN {} closed as {}".format(path, name, closing))
        use = re.search(r"^\s*USE\s+(\w+)", text, re.M)
        shapes = []
        layer = None
        for statement in re.finditer(r"^\s*(LAYER\s+(\S+)|RECT\s+(.*?))\s*;", text, re.M):
            if statement.group(2):
                layer = statement.group(2)
            else:
                values = statement.group(3).split()
                if len(values) != 4 or layer is None:
                    raise ValueError("{}: pin {}: RECT not understood".format(path, name))
                shapes.append((layer, tuple(float(value) for value in values)))
        use = use.group(1) if use else "SIGNAL"
        if re.search(r"^\s*POLYGON\b", text, re.M) or (use not in SUPPLY and re.search(r"^\s*VIA\b", text, re.M)):
            raise ValueError("{}: pin {} has a POLYGON or VIA shape, which this check does not read".format(path, name))
        if not shapes:
            raise ValueError("{}: pin {} has no shape".format(path, name))
        pins[name] = {"use": use, "shapes": shapes}
    return units, (float(size.group(1)), float(size.group(2))), pins


def side_of(box, size):
    x0, y0, x1, y1 = box
    touches = []
    if x0 == 0:
        touches.append("west")
    if x1 == size[0]:
        touches.append("east")
    if y0 == 0:
        touches.append("south")
    if y1 == size[1]:
        touches.append("north")
    return touches[0] if len(touches) == 1 else None


def edge_pins(pins, size):
    """Side, layer and position along the side of every signal pin."""
    found = {}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY:
            continue
        layer, box = pin["shapes"][0]
        side = side_of(box, size)
        along = box[0] if side in ("south", "north") else box[1]
        found[name] = (side, layer, along)
    return found


def order(found, side):
    return [name for name, _ in sorted(((name, place) for name, place in found.items() if place[0] == side),
                                       key=lambda item: (item[1][2], item[1][1], item[0]))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    label = "handoff_pins: {}".format(args.level)
    errors = []

    # read both views in database units
    print("{}: reading {}".format(label, args.def_file), flush=True)
    units, size, def_pins, special = read_def(args.def_file)
    print("{}: reading {}".format(label, args.lef), flush=True)
    lef_units, lef_size, lef_pins = read_lef(args.lef, args.level)
    if lef_units not in (None, units):
        errors.append("LEF database units {} against DEF {}".format(lef_units, units))
    scale = lambda value: int(round(value * units))
    lef_size = tuple(scale(value) for value in lef_size)
    for pin in lef_pins.values():
        pin["shapes"] = sorted((layer, tuple(scale(value) for value in box)) for layer, box in pin["shapes"])
    if lef_size != size:
        errors.append("LEF size {} x {} against the DEF die {} x {} (database units)".format(*lef_size, *size))

    # signal names
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in SUPPLY}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in SUPPLY}
    missing = sorted(def_signals - lef_signals)
    extra = sorted(lef_signals - def_signals)
    if missing:
        errors.append("{} DEF signal pins not in the LEF, e.g. {}".format(len(missing), missing[:5]))
    if extra:
        errors.append("{} LEF signal pins not in the DEF, e.g. {}".format(len(extra), extra[:5]))

    # A supply pin of the LEF matches the DEF pin of that name, or, where
    # the DEF has none, the special net that write_abstract_lef drew it from.
    supplies = []
    for name in sorted({name for name, pin in list(def_pins.items()) + list(lef_pins.items()) if pin["use"] in SUPPLY}):
        lef_layers = {layer for layer, _ in lef_pins[name]["shapes"]} if name in lef_pins else set()
        if name not in lef_pins:
            errors.append("DEF supply pin {} is not in the LEF".format(name))
        elif name in def_pins:
            supplies.append("{} (pin)".format(name))
        elif name in special:
            supplies.append("{} (special net)".format(name))
            if special[name]["use"] != lef_pins[name]["use"]:
                errors.append("LEF supply pin {} is USE {}, its special net {}".format(name, lef_pins[name]["use"], special[name]["use"]))
            if not lef_layers <= special[name]["layers"]:
                errors.append("LEF supply pin {} has shapes on {}, where its special net has no wiring".format(
                    name, sorted(lef_layers - special[name]["layers"])))
        else:
            errors.append("LEF supply pin {} is neither a pin nor a special net of the DEF".format(name))
    common = sorted(set(def_pins) & set(lef_pins))
    used = [name for name in common if def_pins[name]["use"] != lef_pins[name]["use"]]
    if used:
        errors.append("{} pins with another USE, e.g. {}".format(len(used), used[:5]))

    # layers and shapes
    layered = [name for name in common
               if {layer for layer, _ in def_pins[name]["shapes"]} != {layer for layer, _ in lef_pins[name]["shapes"]}]
    if layered:
        errors.append("{} pins on other layers, e.g. {}".format(len(layered), layered[:5]))
    moved = [name for name in common if name not in layered and def_pins[name]["shapes"] != lef_pins[name]["shapes"]]
    if moved:
        errors.append("{} pins with other shapes, e.g. {}".format(len(moved), moved[:5]))

    # sides and order along each side
    def_edges = edge_pins({name: def_pins[name] for name in common}, size)
    lef_edges = edge_pins({name: lef_pins[name] for name in common}, size)
    unsided = sorted(name for name, place in def_edges.items() if place[0] is None)
    if unsided:
        errors.append("{} DEF pins on no single edge of the die, e.g. {}".format(len(unsided), unsided[:5]))
    sided = [name for name in def_edges if def_edges[name][0] != lef_edges[name][0]]
    if sided:
        errors.append("{} pins on another side, e.g. {}".format(len(sided), sorted(sided)[:5]))
    counts = []
    for side in SIDES:
        def_order = order(def_edges, side)
        lef_order = order(lef_edges, side)
        counts.append("{} {}".format(side, len(def_order)))
        if def_order != lef_order:
            first = next((index for index, pair in enumerate(zip(def_order, lef_order)) if pair[0] != pair[1]),
                         min(len(def_order), len(lef_order)))
            errors.append("{} side out of order from position {}: DEF {} against LEF {}".format(
                side, first, def_order[first:first + 2], lef_order[first:first + 2]))

    print("{}: {} pins in the DEF, {} in the LEF; signal pins by side: {}; supplies {}".format(
        label, len(def_pins), len(lef_pins), ", ".join(counts), ", ".join(supplies) or "none"))
    for error in errors:
        print("{}: FAIL {}".format(label, error))
    if errors:
        sys.exit(1)
    print("{}: PASS, names, layers, shapes, sides and order match".format(label))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as problem:
        print("handoff_pins: FAIL {}".format(problem))
        sys.exit(1)
