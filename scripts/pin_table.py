#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py
# Pin table of the routed zaniah, by edge
# ------------------------------------------------------------------
"""Usage: pin_table.py ROUTED.def PINS.rst

Reads the die and the PINS section of a routed DEF and writes the pin
table that the integration notes include.
"""

import hashlib
import re
import sys
import textwrap

EDGES = ["west", "south", "east", "north"]
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SUPPLIES = {"POWER", "GROUND"}


def fail(message):
    print(f"FAIL pin-table: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
def read_text(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return data.decode("ascii", errors="replace"), hashlib.sha256(data).hexdigest()


def read_header(text, path):
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not design:
        fail(f"no DESIGN line in {path}")
    if not units:
        fail(f"no UNITS DISTANCE MICRONS line in {path}")
    if not die:
        fail(f"no DIEAREA line in {path}")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        xs, ys = (points[0][0], points[1][0]), (points[0][1], points[1][1])
    elif len(points) >= 4:
        xs, ys = [x for x, _ in points], [y for _, y in points]
    else:
        fail(f"DIEAREA of {path} has {len(points)} points")
    box = (min(xs), min(ys), max(xs), max(ys))
    if box[2] <= box[0] or box[3] <= box[1]:
        fail(f"DIEAREA of {path} is empty")
    return design.group(1), int(units.group(1)), box


def pin_statements(text, path):
    match = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS\b", text, re.M | re.S)
    if not match:
        fail(f"no PINS section in {path}")
    count = int(match.group(1))
    body = match.group(2)
    statements = [part.strip() for part in body.split(";") if part.strip()]
    if len(statements) != count:
        fail(f"the PINS section of {path} declares {count} pins and holds {len(statements)}")
    return statements


def transform(rect, origin, orient):
    """A shape relative to its pin, placed at origin in the given orientation."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    moved = [turn(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in moved]
    ys = [origin[1] + y for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        fail(f"pin statement not understood: {statement[:80]}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def numbers(start, count):
        try:
            values = [int(word) for word in words[start:start + count]]
        except ValueError:
            fail(f"pin {pin['name']}: coordinates not understood")
        if len(values) != count:
            fail(f"pin {pin['name']}: coordinates cut short")
        return values

    while index < len(words):
        word = words[index]
        if word != "+":
            fail(f"pin {pin['name']}: '{word}' not understood")
        key = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            value = words[index] if index < len(words) else ""
            if key == "DIRECTION":
                pin["direction"] = value
            elif key == "USE":
                pin["use"] = value
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                fail(f"pin {pin['name']}: shape on {layer} not understood")
            x1, y1 = numbers(index + 1, 2)
            x2, y2 = numbers(index + 5, 2)
            port["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            index += 8
        elif key in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if words[index] != "(" or words[index + 3] != ")":
                fail(f"pin {pin['name']}: placement not understood")
            port["place"] = (tuple(numbers(index + 1, 2)), words[index + 4])
            index += 5
        else:
            fail(f"pin {pin['name']}: '+ {key}' not understood")
    return pin


def place_pin(pin):
    """Every shape of a pin in die coordinates."""
    ports = [port for port in pin["ports"] if port["shapes"] or port["place"]]
    if not ports:
        fail(f"pin {pin['name']} has no shape and no placement")
    placed = []
    for port in ports:
        if port["place"] is None:
            fail(f"pin {pin['name']} has no placement")
        if not port["shapes"]:
            fail(f"pin {pin['name']} has a placement but no shape")
        origin, orient = port["place"]
        for layer, rect in port["shapes"]:
            placed.append((layer, transform(rect, origin, orient)))
    return placed


def edge_of(rect, die):
    touches = {
        "west": rect[0] <= die[0], "east": rect[2] >= die[2],
        "south": rect[1] <= die[1], "north": rect[3] >= die[3],
    }
    edges = [edge for edge in EDGES if touches[edge]]
    if len(edges) != 1:
        return None
    return edges[0]


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_table.py ROUTED.def PINS.rst")
    source, output = sys.argv[1], sys.argv[2]
    text, digest = read_text(source)
    design, dbu, die = read_header(text, source)
    pins = []
    for statement in pin_statements(text, source):
        try:
            pins.append(parse_pin(statement))
        except IndexError:
            fail(f"pin statement cut short: {statement[:80]}")

    # Signal pins by edge
    signals = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        shapes = place_pin(pin)
        if pin["use"] in SUPPLIES:
            supplies.append((pin, shapes))
            continue
        if len(shapes) != 1:
            fail(f"pin {pin['name']} has {len(shapes)} shapes, where one is expected")
        layer, rect = shapes[0]
        edge = edge_of(rect, die)
        if edge is None:
            fail(f"pin {pin['name']} does not lie on exactly one edge of the die")
        if not pin["direction"]:
            fail(f"pin {pin['name']} has no direction")
        signals[edge].append((pin, layer, rect))
    if not any(signals.values()):
        fail(f"no signal pin in {source}")

    introduction = (
        f"The pin table was generated from the routed DEF of ``{design}`` (sha256 {digest[:16]}). "
        f"The die is {microns(die[2] - die[0], dbu)} x {microns(die[3] - die[1], dbu)} um. Positions are "
        "the centres of the pin shapes in um from the south-west corner of the die. The following "
        "table gives the pins on each edge."
    )
    lines = [
        ".. ===========================================================================",
        f".. {output.rsplit('/', 1)[-1]}",
        ".. Pin table of zaniah, generated from the routed DEF",
        ".. ===========================================================================",
        ".. Generated by 'make pin-table', which runs",
        f".. python3 scripts/pin_table.py {source} {output}",
        f".. on a DEF with sha256 {digest}. Do not edit.",
        "",
        *textwrap.wrap(introduction, 78),
        "",
    ]

    # Edges
    summary = []
    for edge in EDGES:
        entries = signals[edge]
        if not entries:
            continue
        layers = sorted({layer for _, layer, _ in entries})
        sizes = sorted({(rect[2] - rect[0], rect[3] - rect[1]) for _, _, rect in entries})
        along = [((rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2)
                 for _, _, rect in entries]
        summary.append([edge.capitalize(), str(len(entries)), ", ".join(layers),
                        ", ".join(f"{microns(w, dbu)} x {microns(h, dbu)}" for w, h in sizes),
                        f"{microns(min(along), dbu)} to {microns(max(along), dbu)}"])
    lines += table(["Edge", "Pins", "Layer", "Shape (um)", "Span along the edge (um)"], summary)

    if supplies:
        lines += ["", "The supply pins are the M7 straps of the grid, as the following table gives.", ""]
        rows = []
        for pin, shapes in sorted(supplies, key=lambda item: item[0]["name"]):
            layers = sorted({layer for layer, _ in shapes})
            widths = sorted({min(rect[2] - rect[0], rect[3] - rect[1]) for _, rect in shapes})
            centres = sorted((rect[0] + rect[2]) / 2 for _, rect in shapes)
            rows.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(shapes)),
                         ", ".join(microns(width, dbu) for width in widths),
                         f"{microns(centres[0], dbu)} to {microns(centres[-1], dbu)}"])
        lines += table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Strap centres x (um)"], rows)

    for edge in EDGES:
        entries = signals[edge]
        if not entries:
            continue
        order = 1 if edge in ("west", "east") else 0
        entries.sort(key=lambda entry: ((entry[2][order] + entry[2][order + 2]), natural(entry[0]["name"])))
        direction = "south to north" if order else "west to east"
        lines += ["", f"The {edge} edge holds {len(entries)} pins, listed from {direction}.", ""]
        rows = [[f"``{pin['name']}``", pin["direction"].lower(), layer,
                 microns((rect[0] + rect[2]) / 2, dbu), microns((rect[1] + rect[3]) / 2, dbu)]
                for pin, layer, rect in entries]
        lines += table(["Pin", "Direction", "Layer", "x (um)", "y (um)"], rows)

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    count = sum(len(entries) for entries in signals.values())
    print(f"pin-table: {count} signal pins and {len(supplies)} supply pins of {design} written to {output}")


if __name__ == "__main__":
    main()
