#!/usr/bin/env python3
"""Pin map of a block from its DEF"""

import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")
SUPPLY_USES = {"POWER", "GROUND"}
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")

# DEF orientations as transforms of a shape around the pin's origin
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


def fail(message):
    print(f"pin_map: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"pin_map: {message}", flush=True)


def points(tokens, start):
    """Read ( x y ) pairs from start; return (points, next position)"""
    found = []
    position = start
    while position + 3 < len(tokens) and tokens[position] == "(":
        if tokens[position + 3] != ")":
            break
        x, y = tokens[position + 1], tokens[position + 2]
        if x == "*" or y == "*":
            fail(f"relative point ( {x} {y} ) in a pin shape is not supported")
        found.append((int(x), int(y)))
        position += 4
    return found, position


class Port:
    def __init__(self):
        self.shapes = []
        self.placement = None

    def box(self):
        """Shapes placed and oriented, as one bounding box"""
        (x0, y0), orientation = self.placement
        turn = ORIENTATIONS[orientation]
        corners = []
        for _, shape in self.shapes:
            for x, y in shape:
                dx, dy = turn(x, y)
                corners.append((x0 + dx, y0 + dy))
        if not corners:
            corners = [(x0, y0)]
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        return min(xs), min(ys), max(xs), max(ys)

    def layers(self):
        return sorted({layer for layer, _ in self.shapes}, key=layer_order)


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.ports = []


def layer_order(layer):
    match = re.search(r"(\d+)$", layer)
    return (int(match.group(1)) if match else 0, layer)


def parse_pin(statement):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"cannot read pin statement '{statement[:60]}'")
    pin = Pin(tokens[1])
    port = None
    position = 2
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "+" and following == "PORT":
            port = Port()
            pin.ports.append(port)
            position += 2
        elif token == "+" and following == "USE":
            pin.use = tokens[position + 2]
            position += 3
        elif token == "+" and following in ("LAYER", "POLYGON"):
            if port is None:
                port = Port()
                pin.ports.append(port)
            layer = tokens[position + 2]
            position += 3
            while position < len(tokens) and tokens[position] not in ("(", "+"):
                position += 1
            shape, position = points(tokens, position)
            if following == "LAYER" and len(shape) != 2:
                fail(f"pin {pin.name}: LAYER {layer} needs two corner points")
            port.shapes.append((layer, shape))
        elif token == "+" and following in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = Port()
                pin.ports.append(port)
            placed, position = points(tokens, position + 2)
            if len(placed) != 1 or position >= len(tokens):
                fail(f"pin {pin.name}: cannot read its {following} point")
            orientation = tokens[position]
            if orientation not in ORIENTATIONS:
                fail(f"pin {pin.name}: unknown orientation {orientation}")
            port.placement = (placed[0], orientation)
            position += 1
        else:
            position += 1
    return pin


def read_def(path):
    """Return (design, units, die box, declared count, pins)"""
    design = None
    units = None
    die = None
    declared = None
    statements = []
    in_pins = False
    done = False
    current = []
    try:
        stream = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    with stream:
        for line in stream:
            line = re.sub(r"(^|\s)#.*$", "", line)
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners, _ = points(words, 1)
                    if len(corners) < 2:
                        fail(f"cannot read DIEAREA in {path}")
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS" and len(words) > 1:
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                done = True
                break
            current.append(line)
            if ";" in line:
                text = " ".join(current)
                for statement in text.split(";"):
                    if statement.strip():
                        statements.append(statement.strip())
                current = []
    if declared is None:
        fail(f"no PINS section in {path}")
    if not done:
        fail(f"PINS section in {path} has no END PINS")
    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    if die is None:
        fail(f"no DIEAREA in {path}")
    pins = [parse_pin(statement) for statement in statements]
    if len(pins) != declared:
        fail(f"PINS declares {declared} pins, the section holds {len(pins)}")
    return design, units, die, pins


def edge_of(box, die):
    """The one die edge that a pin's box touches, or None"""
    x0, y0, x1, y1 = box
    touched = []
    if x0 <= die[0]:
        touched.append("west")
    if x1 >= die[2]:
        touched.append("east")
    if y0 <= die[1]:
        touched.append("south")
    if y1 >= die[3]:
        touched.append("north")
    return touched[0] if len(touched) == 1 else None, touched


def index_text(indices):
    """Bus indices in the order met along the edge, else as sorted runs"""
    if len(indices) == 1:
        return f"[{indices[0]}]", True
    step = indices[1] - indices[0]
    if step in (1, -1) and all(b - a == step for a, b in zip(indices, indices[1:])):
        return f"[{indices[0]}..{indices[-1]}]", True
    runs = []
    for index in sorted(set(indices)):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return "[" + ", ".join(f"{a}..{b}" if a != b else f"{a}" for a, b in runs) + "]", False


def group_pins(pins, die, units):
    """Rows of (edge, label, layer, first, last, count), edge by edge"""
    groups = {}
    for pin in pins:
        match = BUS_BIT.match(pin.name)
        base, index = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        if not pin.ports:
            fail(f"pin {pin.name} has no placement")
        for port in pin.ports:
            if port.placement is None:
                fail(f"pin {pin.name} is not placed")
            box = port.box()
            edge, touched = edge_of(box, die)
            if edge is None:
                where = "no edge" if not touched else "the corner of " + " and ".join(touched)
                centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
                fail(f"pin {pin.name} at ({centre[0]:.3f}, {centre[1]:.3f}) um "
                     f"touches {where}, so it cannot be placed on an edge")
            along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
            layer = ", ".join(port.layers()) or "none"
            groups.setdefault((edge, base, layer, index is None), []).append((along, index))
    rows = []
    for (edge, base, layer, single), members in groups.items():
        members.sort()
        if single:
            label = f"``{base}``"
        else:
            indices, in_order = index_text([index for _, index in members])
            label = f"``{base}{indices}``" + ("" if in_order else ", mixed order")
        rows.append((EDGES.index(edge), members[0][0], edge, label, layer,
                     members[0][0] / units, members[-1][0] / units, len(members)))
    rows.sort()
    return [row[2:] for row in rows]


def write_table(path, source, design, die, units, rows, supplies):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        f".. Generated by scripts/pin_map.py from {source} (design {design}). Do not edit by hand.",
        "",
        f"The die is {width:.3f} x {height:.3f} um. Coordinates are pin centres in um from the "
        "die's south-west corner, along the edge from south to north on the west and east edges "
        "and from west to east on the south and north edges. A bus's index range is given in the order "
        "of its bits along the edge unless the row says otherwise.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Pins",
        "     - Layer",
        "     - First (um)",
        "     - Last (um)",
        "     - Count",
    ]
    for edge, label, layer, first, last, count in rows:
        lines += [
            f"   * - {edge}",
            f"     - {label}",
            f"     - {layer}",
            f"     - {first:.3f}",
            f"     - {last:.3f}",
            f"     - {count}",
        ]
    if supplies:
        names = " and ".join(f"``{name}``" for name, _ in supplies)
        layers = ", ".join(sorted({layer for _, found in supplies for layer in found}, key=layer_order))
        lines += ["", f"The supply pins {names} ({layers}) are not listed."]
    try:
        with open(path, "w", encoding="utf-8") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Write a block's pins by die edge as an RST table.")
    parser.add_argument("def_file", help="the block's DEF")
    parser.add_argument("output", help="the .rst file to write")
    args = parser.parse_args()

    progress(f"reading {args.def_file}")
    design, units, die, pins = read_def(args.def_file)
    progress(f"design {design}, {len(pins)} pins, die {(die[2] - die[0]) / units:.3f} x "
             f"{(die[3] - die[1]) / units:.3f} um")

    # Supply pins
    supplies = []
    signals = []
    for pin in pins:
        if pin.use in SUPPLY_USES:
            found = sorted({layer for port in pin.ports for layer in port.layers()}, key=layer_order)
            supplies.append((pin.name, found))
            progress(f"leaving out supply pin {pin.name} ({', '.join(found) or 'no shapes'})")
        else:
            signals.append(pin)
    if not signals:
        fail(f"no signal pins in {args.def_file}")

    rows = group_pins(signals, die, units)
    for edge in EDGES:
        count = sum(row[5] for row in rows if row[0] == edge)
        groups = sum(1 for row in rows if row[0] == edge)
        progress(f"{edge}: {count} pins in {groups} rows")

    write_table(args.output, args.def_file, design, die, units, rows, supplies)
    progress(f"wrote {args.output}")


if __name__ == "__main__":
    main()
