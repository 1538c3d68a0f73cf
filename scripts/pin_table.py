#!/usr/bin/env python3
# Pin tables from a DEF

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"\(|\)|[^\s()]+")
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")
SIDES = ("south", "west", "north", "east")
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

# statements outside sections that carry nothing for the tables
PLAIN_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY",
                    "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SCANCHAINS",
            "PINPROPERTIES"}


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


def number(token, where):
    try:
        return int(token)
    except ValueError:
        fail(f"{where}: expected an integer, found {token!r}")


class Reader:
    """Walks a token list and fails on anything unexpected."""

    def __init__(self, tokens, where):
        self.tokens = tokens
        self.index = 0
        self.where = where

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self):
        return None if self.done() else self.tokens[self.index]

    def take(self, expected=None):
        if self.done():
            fail(f"{self.where}: statement ends early")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            fail(f"{self.where}: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def point(self):
        self.take("(")
        x = number(self.take(), self.where)
        y = number(self.take(), self.where)
        self.take(")")
        return x, y


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def shapes(self):
        """Absolute rectangles (layer, x0, y0, x1, y1) of every port."""
        placed = []
        for port in self.ports:
            if port["place"] is None:
                fail(f"pin {self.name}: a port has no placement")
            if not port["shapes"]:
                fail(f"pin {self.name}: a port has no shape")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (ax, ay), (bx, by) in port["shapes"]:
                corners = [turn(ax, ay), turn(bx, by)]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                placed.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return placed


def parse_pin(tokens, where):
    reader = Reader(tokens, where)
    reader.take("-")
    pin = Pin(reader.take())
    reader.where = f"{where} ({pin.name})"
    port = None
    while not reader.done():
        reader.take("+")
        keyword = reader.take()
        if keyword == "NET":
            pin.net = reader.take()
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = reader.take()
        elif keyword == "USE":
            pin.use = reader.take()
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin.ports.append(port)
            layer = reader.take()
            while reader.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                reader.take()
                reader.take()
            port["shapes"].append((layer, reader.point(), reader.point()))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin.ports.append(port)
            x, y = reader.point()
            orientation = reader.take()
            if orientation not in ORIENTATIONS:
                fail(f"{reader.where}: unknown orientation {orientation}")
            port["place"] = (x, y, orientation)
        else:
            fail(f"{reader.where}: unparsed pin keyword {keyword}")
    if pin.direction not in DIRECTIONS:
        fail(f"{reader.where}: no DIRECTION or an unknown one")
    if not pin.ports:
        fail(f"{reader.where}: no PORT, LAYER or placement")
    return pin


def parse_component(tokens, where):
    reader = Reader(tokens, where)
    reader.take("-")
    name = reader.take()
    master = reader.take()
    place = None
    while not reader.done():
        token = reader.take()
        if token in ("FIXED", "PLACED", "COVER"):
            x, y = reader.point()
            place = (x, y, reader.take())
    return name, master, place


class Def:
    def __init__(self, path, masters):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.pins = []
        self.placements = []
        self.component_count = 0
        self.masters = set(masters)
        self.read()

    def read(self):
        section = None
        expected = {}
        pending = []
        start = 0
        finished = False
        with open(self.path) as handle:
            for line_number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if finished:
                    fail(f"{self.path}:{line_number}: text after END DESIGN")

                # close or collect a section
                if section is not None:
                    if text == f"END {section}":
                        if pending:
                            fail(f"{self.path}:{line_number}: {section} ends inside a statement")
                        section = None
                    elif section in ("PINS", "COMPONENTS"):
                        if not pending:
                            start = line_number
                        pending.extend(TOKEN.findall(text))
                        if pending[-1] == ";":
                            self.statement(section, pending[:-1], f"{self.path}:{start}")
                            pending = []
                    continue

                # read a statement outside the sections
                tokens = TOKEN.findall(text)
                keyword = tokens[0]
                where = f"{self.path}:{line_number}"
                if keyword == "END" and tokens[1:] == ["DESIGN"]:
                    finished = True
                elif keyword in SECTIONS:
                    section = keyword
                    if keyword in ("PINS", "COMPONENTS"):
                        if len(tokens) != 3 or tokens[2] != ";":
                            fail(f"{where}: unparsed section header {text}")
                        expected[keyword] = number(tokens[1], where)
                elif tokens[-1] != ";":
                    fail(f"{where}: statement {keyword} does not end on its line")
                elif keyword in PLAIN_STATEMENTS:
                    pass
                elif keyword == "DESIGN":
                    self.design = tokens[1]
                elif keyword == "UNITS":
                    if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                        fail(f"{where}: unparsed UNITS")
                    self.dbu = number(tokens[3], where)
                elif keyword == "DIEAREA":
                    reader = Reader(tokens[1:-1], where)
                    corners = [reader.point()]
                    while not reader.done():
                        corners.append(reader.point())
                    if len(corners) != 2:
                        fail(f"{where}: the die is not a rectangle ({len(corners)} points)")
                    (x0, y0), (x1, y1) = corners
                    self.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif keyword == "ROW":
                    self.row(tokens, where)
                else:
                    fail(f"{where}: unparsed statement {keyword}")

        # check what was read
        if section is not None:
            fail(f"{self.path}: section {section} has no END")
        if not finished:
            fail(f"{self.path}: no END DESIGN, the file is cut short")
        for what, value in (("DESIGN", self.design), ("UNITS", self.dbu), ("DIEAREA", self.die)):
            if value is None:
                fail(f"{self.path}: no {what}")
        if "PINS" not in expected:
            fail(f"{self.path}: no PINS section")
        if len(self.pins) != expected["PINS"]:
            fail(f"{self.path}: PINS announces {expected['PINS']} pins, {len(self.pins)} read")
        if self.masters:
            if "COMPONENTS" not in expected:
                fail(f"{self.path}: no COMPONENTS section")
            if self.component_count != expected["COMPONENTS"]:
                fail(f"{self.path}: COMPONENTS announces {expected['COMPONENTS']}, {self.component_count} read")
            found = {master for _, master, _ in self.placements}
            for master in sorted(self.masters - found):
                fail(f"{self.path}: no instance of {master}")
        if not self.rows:
            fail(f"{self.path}: no ROW")

    def statement(self, section, tokens, where):
        if section == "PINS":
            self.pins.append(parse_pin(tokens, where))
            return
        self.component_count += 1
        if len(tokens) < 3 or tokens[0] != "-":
            fail(f"{where}: unparsed component")
        if tokens[2] in self.masters:
            name, master, place = parse_component(tokens, where)
            if place is None:
                fail(f"{where}: {name} is not placed")
            self.placements.append((name, master, place))

    def row(self, tokens, where):
        # ROW name site x y orient DO n BY m STEP sx sy ;
        if len(tokens) != 14 or tokens[6] != "DO" or tokens[8] != "BY" or tokens[10] != "STEP":
            fail(f"{where}: unparsed ROW")
        x, y = number(tokens[3], where), number(tokens[4], where)
        across, up = number(tokens[7], where), number(tokens[9], where)
        step_x = number(tokens[11], where)
        number(tokens[12], where)
        if up != 1 or step_x <= 0:
            fail(f"{where}: only horizontal rows of one site height are read")
        self.rows.append((x, y, x + across * step_x))

    def core(self):
        """Bounding box of the rows; their height is the row pitch."""
        bottoms = sorted({y for _, y, _ in self.rows})
        if len(bottoms) < 2:
            fail(f"{self.path}: the rows stand at one height, their pitch is unknown")
        pitch = Counter(b - a for a, b in zip(bottoms, bottoms[1:])).most_common(1)[0][0]
        x0 = min(x for x, _, _ in self.rows)
        x1 = max(end for _, _, end in self.rows)
        return x0, bottoms[0], x1, bottoms[-1] + pitch


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def side_of(pin, die):
    """The one die edge that the pin touches."""
    shapes = pin.shapes()
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    touching = [side for side, touches in (
        ("south", y0 == die[1]), ("west", x0 == die[0]),
        ("north", y1 == die[3]), ("east", x1 == die[2])) if touches]
    if len(touching) != 1:
        fail(f"pin {pin.name} touches {len(touching)} die edges, expected one")
    layers = sorted({shape[0] for shape in shapes})
    if len(layers) != 1:
        fail(f"pin {pin.name} is on {len(layers)} layers")
    side = touching[0]
    centre = (x0 + x1) / 2 if side in ("south", "north") else (y0 + y1) / 2
    return side, layers[0], centre, (x1 - x0, y1 - y0)


def bit_ranges(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


def pitch_text(positions, dbu):
    """Pitch in bit order, with groups where a step exceeds twice the smallest."""
    if len(positions) < 2:
        return ""
    steps = [b - a for a, b in zip(positions, positions[1:])]
    signs = {step > 0 for step in steps}
    sizes = [abs(step) for step in steps]
    if 0 in sizes:
        fail("two bits of one bus share a position")
    smallest = min(sizes)
    inner = [size for size in sizes if size <= 2 * smallest]
    groups = [1]
    for size in sizes:
        if size > 2 * smallest:
            groups.append(1)
        else:
            groups[-1] += 1
    low, high = min(inner), max(inner)
    text = microns(low, dbu) if low == high else f"{microns(low, dbu)} to {microns(high, dbu)}"
    if len(groups) > 1:
        if len(set(groups)) == 1:
            text += f", {len(groups)} groups of {groups[0]}"
        else:
            text += f", {len(groups)} groups"
    if len(signs) > 1:
        text += ", not in bit order"
    return text


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def signal_tables(design, pins, dbu):
    groups = {}
    for pin in pins:
        side, layer, centre, size = side_of(pin, design.die)
        match = BUS_BIT.match(pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        key = (side, base, pin.direction, layer)
        groups.setdefault(key, []).append((bit, centre, size))

    lines = []
    for side in SIDES:
        rows = []
        for (group_side, base, direction, layer), bits in groups.items():
            if group_side != side:
                continue
            if bits[0][0] is None:
                if len(bits) != 1:
                    fail(f"pin {base} appears {len(bits)} times")
                name, first, last, pitch = f"``{base}``", bits[0][1], None, ""
            else:
                bits.sort()
                indices = [bit for bit, _, _ in bits]
                if len(set(indices)) != len(indices):
                    fail(f"bus {base} repeats a bit")
                positions = [centre for _, centre, _ in bits]
                name = f"``{base}[{bit_ranges(indices)}]``"
                first, last, pitch = positions[0], positions[-1], pitch_text(positions, dbu)
            sizes = {size for _, _, size in bits}
            size = "mixed" if len(sizes) > 1 else "{} x {}".format(*(microns(value, dbu) for value in sizes.pop()))
            span = (min(centre for _, centre, _ in bits), max(centre for _, centre, _ in bits))
            rows.append((span, [name, DIRECTIONS[direction], str(len(bits)), layer, size,
                                microns(first, dbu), microns(last, dbu) if last is not None else "", pitch]))
        if not rows:
            continue
        rows.sort(key=lambda item: item[0])
        count = sum(int(row[2]) for _, row in rows)
        axis = "x from the west die edge" if side in ("south", "north") else "y from the south die edge"
        title = f"{design.design} {side} edge, {count} pins ({axis}, um)"
        header = ["Port", "Dir", "Pins", "Layer", "Pin size", "First", "Last", "Pitch"]
        lines += list_table(title, header, [row for _, row in rows], [22, 6, 6, 6, 12, 9, 9, 24])

        # name the buses that share one span
        clusters = []
        for span, row in rows:
            if clusters and span[0] < clusters[-1][0]:
                clusters[-1][0] = max(clusters[-1][0], span[1])
                clusters[-1][1].append(row[0])
            else:
                clusters.append([span[1], [row[0]]])
        for _, names in clusters:
            if len(names) > 1:
                joined = ", ".join(names[:-1]) + f" and {names[-1]}"
                lines += [f"On the {side} edge, {joined} share one stretch of the edge.", ""]
    return lines


def supply_table(design, pins, dbu):
    rows = []
    for pin in pins:
        shapes = pin.shapes()
        layers = sorted({shape[0] for shape in shapes})
        if len(layers) != 1:
            fail(f"supply pin {pin.name} is on {len(layers)} layers")
        widths = {shape[3] - shape[1] for shape in shapes}
        heights = {shape[4] - shape[2] for shape in shapes}
        horizontal = min(widths) > max(heights)
        if horizontal:
            centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
            thickness, extent = heights, (min(s[1] for s in shapes), max(s[3] for s in shapes))
        else:
            centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
            thickness, extent = widths, (min(s[2] for s in shapes), max(s[4] for s in shapes))
        if len(thickness) != 1:
            fail(f"supply pin {pin.name} has straps of {len(thickness)} widths")
        axis = "y" if horizontal else "x"
        rows.append([f"``{pin.name}``", layers[0], str(len(shapes)),
                     "horizontal" if horizontal else "vertical",
                     microns(thickness.pop(), dbu),
                     f"{microns(extent[0], dbu)} to {microns(extent[1], dbu)}",
                     f"{axis} = {microns(centres[0], dbu)} to {microns(centres[-1], dbu)}",
                     pitch_text(centres, dbu)])
    if not rows:
        return []
    header = ["Supply", "Layer", "Straps", "Direction", "Width", "Length", "Centres", "Pitch"]
    return list_table(f"{design.design} supply pins (um)", header, rows)


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of a DEF as reStructuredText.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="run that made the DEF, as named in runs/README.rst")
    parser.add_argument("--place", nargs="*", default=[], help="masters whose instances are listed")
    arguments = parser.parse_args()

    # read the DEF
    path = Path(arguments.def_file)
    if not path.is_file():
        fail(f"no file {path}")
    print(f"pin_table: reading {path}")
    design = Def(path, arguments.place)
    dbu = design.dbu
    supplies = [pin for pin in design.pins if pin.use in SUPPLY_USES]
    signals = [pin for pin in design.pins if pin.use not in SUPPLY_USES]
    print(f"pin_table: {design.design}, {len(signals)} signal pins, {len(supplies)} supply pins, "
          f"{len(design.rows)} rows")

    # outline and core
    die = design.die
    core = design.core()
    outline = [[name, f"{microns(box[0], dbu)}, {microns(box[1], dbu)}",
                f"{microns(box[2], dbu)}, {microns(box[3], dbu)}",
                f"{microns(box[2] - box[0], dbu)} x {microns(box[3] - box[1], dbu)}",
                f"{(box[2] - box[0]) * (box[3] - box[1]) / dbu ** 2:,.1f}"]
               for name, box in (("die", die), ("core (rows)", core))]
    source = os.path.relpath(path)
    lines = [f".. Generated by scripts/pin_table.py from {source} (run {arguments.run}),",
             "   with make doc-pins. Do not edit by hand.", ""]
    lines += list_table(f"{design.design} outline (um)",
                        ["Area", "Lower left", "Upper right", "Size", "Area (um2)"], outline)

    # placed blocks
    if design.placements:
        rows = [[f"``{name}``", master, f"{microns(x, dbu)}, {microns(y, dbu)}", orientation]
                for name, master, (x, y, orientation) in sorted(design.placements, key=lambda item: item[2])]
        lines += list_table(f"{design.design} placed blocks (um)",
                            ["Instance", "Master", "Origin", "Orientation"], rows)

    # signal and supply pins
    lines += signal_tables(design, signals, dbu)
    lines += supply_table(design, supplies, dbu)

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"pin_table: wrote {out}")


if __name__ == "__main__":
    main()
