#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py
# Abstract and timing models of zaniah against its DEF
# ------------------------------------------------------------------
"""Usage:
  check_views.py abstract ABSTRACT.lef FINAL.def KIT.lef...
  check_views.py models FINAL.def MODEL.sdc MODEL.lib...

KIT.lef are the technology LEF first, then the cell and SRAM LEFs.
MODEL.sdc is the constraint file that the models were written from.
"""

import re
import sys
from collections import Counter, defaultdict

MONITOR_SIZE = 15.0
OPEN_LAYERS = ["M1", "M2", "M3"]
COVERED_LAYERS = ["M4", "M5", "M6", "M7"]
CLOCKS = ["clk", "lite_clk"]
SUPPLY_USES = {"POWER", "GROUND"}
NAMED_SECTIONS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
PLAIN_SECTIONS = {"UNITS", "SPACING", "PROPERTYDEFINITIONS"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL views: " + message)


def note(message):
    print("ok   " + message)


# ------------------------------------------------------------------
# Geometry, in integer nm
# ------------------------------------------------------------------
def nm(value):
    return int(round(float(value) * 1000))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def union_area(rects, clip):
    """Area of the union of rects within clip."""
    rects = [(max(r[0], clip[0]), max(r[1], clip[1]), min(r[2], clip[2]), min(r[3], clip[3])) for r in rects]
    rects = [r for r in rects if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def transform(rect, origin, orient):
    """A DEF pin shape, given about its origin, placed at origin."""
    x1, y1, x2, y2 = rect
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
             "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    turn = turns[orient]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def format_rect(rect):
    return "(" + " ".join(f"{value / 1000:.3f}" for value in rect) + ")"


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
def read_abstract(path):
    """Pins and obstructions of the one macro of an abstract LEF."""
    macro = {"pins": {}, "obstructions": defaultdict(list), "size": None, "name": None}
    pin = None
    in_port = in_obs = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE" and macro["name"]:
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif keyword == "PIN" and not in_obs:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None and not in_port:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None and not in_port:
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER" and (in_port or in_obs):
            layer = words[1]
        elif keyword == "RECT" and (in_port or in_obs):
            if len(words) != 6 or words[5] != ";":
                fail(f"{path}:{number}: rectangle not understood: {line.strip()}")
                continue
            rect = tuple(nm(value) for value in words[1:5])
            if in_port:
                pin["shapes"].append((layer, rect))
            else:
                macro["obstructions"][layer].append(rect)
        elif keyword in ("POLYGON", "VIA") and (in_port or in_obs):
            fail(f"{path}:{number}: {keyword} shapes are not read by this check")
        elif keyword == "END":
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
            elif pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            layer = None
    return macro


def read_kit(paths):
    """Layer directions, via shapes and macro sizes from the kit's LEFs."""
    kit = {"directions": {}, "widths": {}, "vias": {}, "sizes": {}}
    for path in paths:
        section = name = layer = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if section is None and words[0] in NAMED_SECTIONS and len(words) > 1:
                section, name = words[0], words[1]
                if section == "VIA":
                    kit["vias"][name] = []
                continue
            if section is None and words[0] in PLAIN_SECTIONS:
                section = name = words[0]
                continue
            if words[0] == "END" and section and len(words) > 1 and words[1] == name:
                section = name = None
                continue
            if section == "LAYER" and words[0] == "DIRECTION":
                kit["directions"][name] = words[1]
            elif section == "LAYER" and words[0] == "WIDTH" and name not in kit["widths"]:
                kit["widths"][name] = nm(words[1])
            elif section == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif section == "VIA" and words[0] == "RECT":
                kit["vias"][name].append((layer, tuple(nm(value) for value in words[1:5])))
            elif section == "MACRO" and words[0] == "SIZE":
                kit["sizes"][name] = (nm(words[1]), nm(words[3]))
    return kit


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
def sections(path):
    """Each DEF section's statements, as lists of words."""
    found = defaultdict(list)
    header = {}
    current = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("DIEAREA", "UNITS"):
                header[words[0]] = words
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                current = words[0]
            continue
        if words[:2] == ["END", current]:
            current = None
            statement = []
            continue
        statement.extend(words)
        if statement and statement[-1] == ";":
            found[current].append(statement[:-1])
            statement = []
    return header, found


def def_via_shapes(statements):
    """Metal shapes of the design's own vias, fixed or made by rule."""
    vias = {}
    for words in statements:
        name = words[1]
        text = " ".join(words)
        shapes = [(layer, tuple(int(value) for value in box))
                  for layer, *box in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
        rule = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS (\S+) \S+ (\S+) .*CUTSPACING (\d+) (\d+) .*"
                         r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rows, columns = re.search(r"ROWCOL (\d+) (\d+)", text).groups() if "ROWCOL" in text else (1, 1)
            width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                shapes.append((layer, (-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey)))
        vias[name] = shapes
    return vias


def route_shapes(words, widths, vias, layers):
    """Shapes of one net's routing on the given layers; wires get half
    their width at each end, which over-covers special wiring."""
    shapes = []
    text = " ".join(words)
    for part in re.split(r" (?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW) ", text)[1:]:
        tokens = part.split()
        layer = tokens[0]
        width = widths.get(layer, 0)
        rest = tokens[1:]
        if rest and re.fullmatch(r"\d+", rest[0]):
            width = int(rest[0])
            rest = rest[1:]
        points = []
        index = 0
        while index < len(rest):
            token = rest[index]
            if token == "(":
                x, y = rest[index + 1], rest[index + 2]
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index += 4 if rest[index + 3] == ")" else 5
                continue
            if token == "RECT" and points:
                dx1, dy1, dx2, dy2 = (int(value) for value in rest[index + 2:index + 6])
                x, y = points[-1]
                if layer in layers:
                    shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                index += 7
                continue
            if token in vias and points:
                x, y = points[-1]
                for via_layer, box in vias[token]:
                    if via_layer in layers:
                        shapes.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            index += 1
        if layer in layers:
            half = width // 2 + width % 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return shapes


def read_pins(statements):
    pins = {}
    for words in statements:
        text = " ".join(words)
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        shapes = []
        for port in re.split(r"\+ PORT", text)[1:] if "+ PORT" in text else [text]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if not place:
                shapes = None
                break
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *box in re.findall(r"\+ LAYER (\S+) (?:\S+ \S+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                shapes.append((layer, transform(tuple(int(value) for value in box), origin, place.group(3))))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return pins


def net_loads(statements):
    """Instance pins on each net, by net name."""
    loads = {}
    for words in statements:
        head = " ".join(words).split(" + ")[0]
        loads[words[1]] = [pair for pair in re.findall(r"\( (\S+) (\S+) \)", head) if pair[0] != "PIN"]
    return loads


def die_of(header):
    words = header["DIEAREA"]
    scale = 1000 / int(header["UNITS"][3])
    return tuple(int(round(int(value) * scale)) for value in (words[2], words[3], words[6], words[7]))


# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
def check_abstract(lef_path, def_path, kit_paths):
    macro = read_abstract(lef_path)
    kit = read_kit(kit_paths)
    header, found = sections(def_path)
    if int(header["UNITS"][3]) != 1000:
        fail(f"{def_path} has {header['UNITS'][3]} units a micron; this check reads 1000")
        return
    die = die_of(header)
    width, height = die[2] - die[0], die[3] - die[1]

    half = nm(MONITOR_SIZE) // 2
    centre = (die[0] + int(round(width / 3)), die[1] + height // 2)
    window = (centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
    print(f"views: keep-out {format_rect(window)} um on a die of {width / 1000:.3f} x {height / 1000:.3f} um")

    # Outline
    if macro["size"] != (width, height):
        fail(f"abstract size {macro['size']} nm differs from the die {width} x {height} nm")
    else:
        note(f"abstract {macro['name']} is {width / 1000:.3f} x {height / 1000:.3f} um, as the die")

    # Obstructions
    die_area = width * height
    open_area = (window[2] - window[0]) * (window[3] - window[1])
    for layer in OPEN_LAYERS:
        rects = macro["obstructions"].get(layer, [])
        inside = [rect for rect in rects if overlaps(rect, window)]
        if inside:
            fail(f"{len(inside)} {layer} obstructions overlap the keep-out, such as {format_rect(inside[0])}")
        covered = union_area(rects, die)
        if covered != die_area - open_area:
            fail(f"{layer} obstructions cover {covered / 1e6:.3f} um2, not the die without the keep-out "
                 f"({(die_area - open_area) / 1e6:.3f} um2)")
        if not inside and covered == die_area - open_area:
            note(f"{layer} obstructions cover the die and leave the keep-out open ({len(rects)} rectangles)")
    for layer in COVERED_LAYERS:
        covered = union_area(macro["obstructions"].get(layer, []), die)
        if covered != die_area:
            fail(f"{layer} obstructions cover {covered / 1e6:.3f} of {die_area / 1e6:.3f} um2 of the die")
        else:
            note(f"{layer} obstructions cover the whole die")

    # Keep-out in the database
    blocked = defaultdict(list)
    for words in found["BLOCKAGES"]:
        text = " ".join(words)
        kind = re.match(r"- (?:LAYER (\S+)|(PLACEMENT))", text)
        for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
            blocked[kind.group(1) or kind.group(2)].append(tuple(int(value) for value in box))
    for layer in ["PLACEMENT"] + OPEN_LAYERS:
        if not any(b[0] <= window[0] and b[1] <= window[1] and b[2] >= window[2] and b[3] >= window[3]
                   for b in blocked[layer]):
            fail(f"the DEF has no {layer} blockage over the whole keep-out")

    # Block shapes on the open layers
    widths = {layer: kit["widths"].get(layer, 0) for layer in OPEN_LAYERS}
    for words in found["NONDEFAULTRULES"]:
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", " ".join(words)):
            if layer in widths:
                widths[layer] = max(widths[layer], int(width))
    vias = dict(kit["vias"])
    vias.update(def_via_shapes(found["VIAS"]))
    shapes = []
    for words in found["SPECIALNETS"] + found["NETS"]:
        for layer, rect in route_shapes(words, widths, vias, set(OPEN_LAYERS)):
            shapes.append((f"net {words[1]} on {layer}", rect))
    for words in found["COMPONENTS"]:
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", " ".join(words))
        if not place or words[2] not in kit["sizes"]:
            fail(f"component {words[1]} ({words[2]}) has no place or no size")
            continue
        size_x, size_y = kit["sizes"][words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x, y = int(place.group(1)), int(place.group(2))
        shapes.append((f"cell {words[1]}", (x, y, x + size_x, y + size_y)))
    pins = read_pins(found["PINS"])
    for name, pin in pins.items():
        for layer, rect in pin["shapes"] or []:
            if layer in OPEN_LAYERS:
                shapes.append((f"pin {name} on {layer}", rect))
    if not shapes:
        fail(f"no cell and no shape on {', '.join(OPEN_LAYERS)} read from {def_path}")
        return
    intruders = [(label, rect) for label, rect in shapes if overlaps(rect, window)]
    for label, rect in intruders[:10]:
        fail(f"{label} lies in the keep-out at {format_rect(rect)}")
    if intruders:
        fail(f"{len(intruders)} block shapes on {', '.join(OPEN_LAYERS)} or cells lie in the keep-out")
    nearest = min(shapes, key=lambda item: distance(item[1], window))
    print(f"FIGURE keepout_clearance_um {distance(nearest[1], window) / 1000:.3f}")
    if not intruders:
        note(f"no cell and no {', '.join(OPEN_LAYERS)} shape of the block lies in the keep-out; "
             f"nearest {nearest[0]}, {distance(nearest[1], window) / 1000:.3f} um off")

    # Pins
    for name in sorted(set(pins) - set(macro["pins"])):
        fail(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(macro["pins"]) - set(pins)):
        fail(f"pin {name} of the abstract is not in the DEF")
    mismatched = 0
    for name in sorted(set(pins) & set(macro["pins"])):
        theirs, ours = pins[name], macro["pins"][name]
        if theirs["shapes"] is None:
            fail(f"pin {name} is not placed in the DEF")
            mismatched += 1
            continue
        problems = []
        if theirs["direction"] != ours["direction"]:
            problems.append(f"direction {ours['direction']} against {theirs['direction']}")
        if theirs["use"] != ours["use"]:
            problems.append(f"use {ours['use']} against {theirs['use']}")
        if Counter(theirs["shapes"]) != Counter(ours["shapes"]):
            only_lef = list((Counter(ours["shapes"]) - Counter(theirs["shapes"])).elements())
            only_def = list((Counter(theirs["shapes"]) - Counter(ours["shapes"])).elements())
            problems.append("shapes differ: abstract "
                            + ", ".join(f"{layer} {format_rect(rect)}" for layer, rect in only_lef[:2])
                            + " against DEF "
                            + ", ".join(f"{layer} {format_rect(rect)}" for layer, rect in only_def[:2]))
        if theirs["use"] not in SUPPLY_USES:
            for layer, rect in ours["shapes"]:
                sides = [side for side, touch in (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
                                                  ("south", rect[1] == die[1]), ("north", rect[3] == die[3])) if touch]
                wanted = {"west": "HORIZONTAL", "east": "HORIZONTAL", "south": "VERTICAL", "north": "VERTICAL"}
                if not sides:
                    problems.append(f"{layer} {format_rect(rect)} is not on an edge")
                elif any(kit["directions"].get(layer) != wanted[side] for side in sides):
                    problems.append(f"{layer} ({kit['directions'].get(layer)}) on the {'/'.join(sides)} edge")
        if problems:
            mismatched += 1
            fail(f"pin {name}: " + "; ".join(problems))
    print(f"FIGURE abstract_pins {len(macro['pins'])}")
    print(f"FIGURE abstract_pins_mismatched {mismatched}")
    if not mismatched and set(pins) == set(macro["pins"]):
        supplies = sum(1 for pin in pins.values() if pin["use"] in SUPPLY_USES)
        note(f"{len(pins)} pins match the DEF in direction, use, layer and rectangle; "
             f"{len(pins) - supplies} signal pins on their edges and layers, {supplies} supply pins")


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children)."""
    tokens = [token for token in TOKEN.findall(open(path).read())
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def group(kind, arguments):
        nonlocal position
        attributes, children = defaultdict(list), []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                attributes[name].append(" ".join(value))
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                elif tokens[position] == ";":
                    position += 1
                    attributes[name].append(values)
                else:
                    attributes[name].append(values)
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")
        position += 1
        return (kind, arguments, attributes, children)

    name = tokens[position]
    position += 1
    if name != "library" or tokens[position] != "(":
        raise ValueError(f"{path}: no library group")
    arguments = []
    position += 1
    while tokens[position] != ")":
        arguments.append(unquote(tokens[position]))
        position += 1
    position += 2
    return group("library", arguments)


def liberty_pins(cell):
    """Each pin of a cell with its attributes and timing groups; bus pins flattened."""
    pins = {}

    def walk(node, inherited):
        kind, arguments, attributes, children = node
        if kind in ("pin", "bus"):
            merged = dict(inherited)
            merged.update({key: values[-1] for key, values in attributes.items()})
            if kind == "pin":
                timings = [child for child in children if child[0] == "timing"]
                for name in arguments:
                    pins[name] = {"attributes": merged, "timings": timings}
            for child in children:
                if child[0] == "pin":
                    walk(child, merged)
        else:
            for child in children:
                walk(child, inherited)

    walk(cell, {})
    return pins


def case_ports(path):
    """Ports held constant by set_case_analysis in a constraint file."""
    held = set()
    for line in open(path):
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
    return held


def check_models(def_path, sdc_path, lib_paths):
    header, found = sections(def_path)
    ports = {name: pin for name, pin in read_pins(found["PINS"]).items() if pin["use"] not in SUPPLY_USES}
    loads = net_loads(found["NETS"])
    held = case_ports(sdc_path)
    unloaded = {name for name, pin in ports.items() if pin["direction"] == "INPUT" and not loads.get(name)}
    print(f"views: {len(ports)} signal ports; inputs held by case analysis: {', '.join(sorted(held)) or 'none'}; "
          f"inputs without a load: {', '.join(sorted(unloaded)) or 'none'}")

    for path in lib_paths:
        try:
            library = parse_liberty(path)
        except (ValueError, IndexError) as error:
            fail(f"{path} could not be read: {error}")
            continue
        cells = [child for child in library[3] if child[0] == "cell"]
        if len(cells) != 1:
            fail(f"{path} holds {len(cells)} cells, not one")
            continue
        pins = liberty_pins(cells[0])
        problems = []
        for name in sorted(set(ports) - set(pins)):
            problems.append(f"port {name} is missing")
        for name in sorted(set(pins) - set(ports)):
            problems.append(f"pin {name} is not a port of the DEF")

        counts = Counter()
        for name in sorted(set(pins) & set(ports)):
            attributes = pins[name]["attributes"]
            direction = attributes.get("direction", "")
            kinds = defaultdict(set)
            for timing in pins[name]["timings"]:
                kind = timing[2].get("timing_type", ["combinational"])[-1]
                related = timing[2].get("related_pin", [""])[-1]
                tables = {child[0] for child in timing[3]}
                kinds[kind].add(related)
                if kind.startswith(("setup", "hold")) and not tables & {"rise_constraint", "fall_constraint"}:
                    problems.append(f"{name} has a {kind} arc without a constraint table")
                if kind in ("rising_edge", "falling_edge", "combinational") and not tables & {"cell_rise", "cell_fall"}:
                    problems.append(f"{name} has a {kind} arc without a delay table")
            if direction.upper() != ports[name]["direction"]:
                problems.append(f"{name} is {direction}, the DEF has {ports[name]['direction']}")
                continue
            if name in CLOCKS:
                if attributes.get("clock") != "true":
                    problems.append(f"clock pin {name} is not marked as a clock")
                for kind in ("max_clock_tree_path", "min_clock_tree_path"):
                    if kind not in kinds:
                        problems.append(f"clock pin {name} has no {kind} arc")
                counts["clock"] += 1
            elif direction == "input":
                setup = any(kind.startswith(("setup", "recovery")) for kind in kinds)
                hold = any(kind.startswith(("hold", "removal")) for kind in kinds)
                if setup and hold:
                    counts["input"] += 1
                elif name in held or name in unloaded:
                    if setup or hold:
                        problems.append(f"{name} is {'held' if name in held else 'unloaded'} yet has one of setup and hold")
                    counts["exempt"] += 1
                else:
                    problems.append(f"input {name} lacks {'setup' if not setup else 'hold'} arcs"
                                    + ("" if setup or hold else " and hold arcs"))
            elif direction == "output":
                delays = [kind for kind in kinds if kind in ("rising_edge", "falling_edge") or kind.startswith("combinational")]
                if delays:
                    counts["output"] += 1
                else:
                    problems.append(f"output {name} has no delay arc")
            related = {pin for related in kinds.values() for pin in related} - {""}
            strangers = related - set(CLOCKS) - set(pins)
            if strangers:
                problems.append(f"{name} has arcs related to unknown pins {', '.join(sorted(strangers))}")

        for problem in problems[:20]:
            fail(f"{path}: {problem}")
        if len(problems) > 20:
            fail(f"{path}: {len(problems)} problems in all")
        corner = re.sub(r".*_(\w+)\.lib$", r"\1", path)
        print(f"FIGURE model_{corner}_problems {len(problems)}")
        if not problems:
            note(f"{path}: {counts['clock']} clock pins, {counts['input']} inputs with setup and hold, "
                 f"{counts['output']} outputs with delays, {counts['exempt']} inputs held or unloaded")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def main(arguments):
    if len(arguments) >= 4 and arguments[0] == "abstract":
        paths = arguments[1:]
        check = lambda: check_abstract(paths[0], paths[1], paths[2:])
    elif len(arguments) >= 4 and arguments[0] == "models":
        paths = arguments[1:]
        check = lambda: check_models(paths[0], paths[1], paths[2:])
    else:
        sys.exit(__doc__)
    for path in paths:
        try:
            open(path).close()
        except OSError:
            print(f"FAIL views: {path} cannot be read")
            sys.exit(1)
    check()
    if failures:
        print(f"FAIL views: {arguments[0]}, {len(failures)} problems")
        sys.exit(1)
    print(f"PASS views: {arguments[0]}")


if __name__ == "__main__":
    main(sys.argv[1:])
