# ------------------------------------------------------------------
# wire_picture.py
# PNG of the fix's rerouted nets over the die
# ------------------------------------------------------------------
# Run as: klayout -zz -rd units=TSV -rd def_file=DEF -rd nets=TXT -rd mapping=TSV
#         -rd ends="INSTANCE=TEXT;..." -rd png=FILE -r wire_picture.py
# Optional: -rd width=PIXELS

import itertools
import math
import random
import re
import struct
import sys
import zlib

import pya

UNITS = [
    ("cancellation", "lane cancellation",                0x1f77b4),
    ("correlator",   "correlator",                       0xff7f0e),
    ("sequencing",   "selector and sequencer",           0x2ca02c),
    ("ingress",      "ingress and pilot generator",      0xd62728),
    ("egress",       "egress",                           0x9467bd),
    ("registers",    "registers",                        0x8c564b),
    ("sram",         "SRAM wrappers",                    0xe377c2),
    ("clock",        "clock tree",                       0x111111),
    ("other",        "other (taps, fill, hold buffers)", 0xdcdcdc),
]
FAINT          = 0.28
MACRO_COLOUR   = 0x8a8a8a
KEEPOUT_COLOUR = 0xe08080
INK_COLOUR     = 0x000000
WIDTH          = int(globals().get("width", 1200))
FONT           = 2

# Net groups as the legend lists them, drawn from the last up, with the
# colour and the wire and via widths in pixels. The long nets that were
# only rerouted are drawn light and thin.
GROUPS = [
    ("overlap", "OVERLAP path through {gates}",      0xd00000, 3.0, 5.0),
    ("scan",    "scan hop through {gates}",          0x0050e0, 3.0, 5.0),
    ("id",      "ID pair through {gates}",           0x00a000, 3.0, 5.0),
    ("clock",   "clock leaf {nets}, rerouted",       0xf0a0dc, 2.0, 3.0),
    ("enable",  "scan enable {nets}, rerouted",      0xf5b041, 2.0, 3.0),
    ("tie",     "tie nets of the spare groups",      0x303030, 1.0, 2.0),
]
GATE_GROUPS = {"FO": "overlap", "G1": "overlap", "G2": "overlap", "G3": "overlap", "G6": "scan",
               "G4": "id", "G5": "id"}
PIN_GROUPS  = {"CLK": "clock", "SE": "enable", "SI": "scan"}
BOLD        = {"overlap", "scan", "id"}

# Sizes in pixels of the PNG
TEXT_SIZE   = 14
LABEL_TEXT  = 14
LABEL_PAD   = 3
MARK        = 9
SWATCH      = 12
LINE_SWATCH = 26
ITEM_GAP    = 24
EDGE        = 10
BAR_HEIGHT  = 4
SEARCH      = 240
STEP        = 4
LEADER_FROM = 6
CLEAR       = 4
LIGHT_COST  = 25

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYS   = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    # Print first: KLayout drops the text of a SystemExit and ends with 0.
    print(f"wire_picture: {message}", flush=True)
    sys.exit(1)


def faint(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    blended  = [round(255 - FAINT * (255 - channel)) for channel in channels]
    return (blended[0] << 16) | (blended[1] << 8) | blended[2]


def plain(name):
    return name.replace("\\", "")


def stamp(path, text):
    # The image names only its cell, so the source goes in a tEXt chunk before IEND.
    with open(path, "rb") as channel:
        data = channel.read()
    end = data.rfind(b"IEND") - 4
    if end < 8:
        fail(f"{path} is not a PNG")
    body = b"tEXt" + b"Comment\0" + text.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as channel:
        channel.write(data[:end] + chunk + data[end:])


# ------------------------------------------------------------------
# Nets and their groups
# ------------------------------------------------------------------
try:
    wanted = [plain(line.strip()) for line in open(nets) if line.strip()]
except OSError as error:
    fail(f"cannot read {nets}: {error}")
if not wanted:
    fail(f"no nets in {nets}")

# A net driven by a used spare takes that gate's group. Other nets take
# the group of the gate that reads them, or of the pin where the pin
# belongs to a shared net (clock, scan enable, scan in).
rows = []
try:
    with open(mapping) as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in ("gate", "spare", "output", "pins"):
            if column not in header:
                fail(f"no column {column} in {mapping}")
        for line_number, line in enumerate(table, start=2):
            if not line.strip():
                continue
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            pins = re.findall(r"(\w+)=(\S+?)\(\d+\)", fields.get("pins", ""))
            if not pins or fields["gate"] not in GATE_GROUPS:
                fail(f"{mapping} line {line_number} not understood: {line.strip()}")
            outputs = [net for _, net in pins if net.endswith(fields["output"])]
            if len(outputs) != 1:
                fail(f"{mapping} line {line_number}: no single net for output {fields['output']}")
            rows.append((fields["gate"], outputs[0], [(pin, plain(net)) for pin, net in pins]))
except OSError as error:
    fail(f"cannot read {mapping}: {error}")
if not rows:
    fail(f"no gates in {mapping}")

group_of = {plain(output): GATE_GROUPS[gate] for gate, output, _ in rows}
for gate, output, pins in rows:
    for pin, net in pins:
        if net not in group_of:
            group_of[net] = PIN_GROUPS.get(pin, GATE_GROUPS[gate])
for net in wanted:
    if net not in group_of and net.endswith("_tie"):
        group_of[net] = "tie"

gates_of = {key: [gate for gate, _, _ in rows if GATE_GROUPS[gate] == key] for key, *_ in GROUPS}

# ------------------------------------------------------------------
# Routes of the nets in the DEF
# ------------------------------------------------------------------
# Only the NETS section is read, and only the listed nets are split into
# words. A statement begins with "- NAME" at the start of its line.
dbu, die, statements = None, None, {}
with open(def_file) as channel:
    inside, current = False, None
    for line in channel:
        if not inside:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[:1] == ["NETS"]:
                inside = True
            continue
        stripped = line.lstrip()
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            name = plain(stripped.split()[1])
            current = name if name in wanted else None
            if current is not None:
                statements[current] = []
        if current is not None:
            statements[current] += stripped.split()
if dbu is None or die is None:
    fail(f"no units or die area in {def_file}")
missing = [net for net in wanted if net not in statements]
if missing:
    fail(f"nets not in {def_file}: {', '.join(missing)}")
die = pya.DBox(*(value / dbu for value in die))


def pin_count(words):
    end = words.index("+") if "+" in words else len(words)
    return words[:end].count("(")


def read_routes(name, words):
    paths, vias, patches = [], [], []
    path, last, index, routing = [], None, 0, False

    def close():
        if len(path) > 1:
            paths.append(list(path))
        path.clear()

    def numbers(start, count):
        if words[start] != "(" or ")" not in words[start:start + count + 3]:
            fail(f"net {name}: bad point at word {start}: {' '.join(words[start:start + 6])}")
        end = words.index(")", start)
        return words[start + 1:end], end + 1

    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            close()
            routing = index + 1 < len(words) and words[index + 1] in ROUTE_KEYS
            index += 3 if routing else 1
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            close()
            index += 2
        elif word == "(":
            values, index = numbers(index, 3)
            if len(values) not in (2, 3):
                fail(f"net {name}: point ( {' '.join(values)} ) not understood")
            if last is None and "*" in values[:2]:
                fail(f"net {name}: '*' before any point")
            x = last[0] if values[0] == "*" else float(values[0]) / dbu
            y = last[1] if values[1] == "*" else float(values[1]) / dbu
            last = (x, y)
            path.append(pya.DPoint(x, y))
        elif word == "RECT":
            values, index = numbers(index + 1, 4)
            if len(values) != 4 or last is None:
                fail(f"net {name}: RECT {' '.join(values)} not understood")
            corners = [float(value) / dbu for value in values]
            patches.append(pya.DBox(last[0] + corners[0], last[1] + corners[1], last[0] + corners[2], last[1] + corners[3]))
        elif word == "VIRTUAL":
            close()
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif last is not None and re.fullmatch(r"[A-Za-z_][\w\[\]$.]*", word):
            vias.append(pya.DPoint(*last))
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTATIONS else 1
        else:
            fail(f"net {name}: word '{word}' not understood")
    close()
    return paths, vias, patches


# A net of the list may have lost all its wire, as a tie net whose load
# moved to a spare does. That is shown in the legend, and only a net
# left with a single pin may do so.
routes, removed = {}, []
for name, words in statements.items():
    paths, vias, patches = read_routes(name, words)
    if not paths and not vias:
        if pin_count(words) > 1:
            fail(f"net {name} has {pin_count(words)} pins but no routed wires in {def_file}")
        removed.append(name)
        continue
    if name not in group_of:
        fail(f"net {name} of {nets} belongs to no used spare and is no tie net")
    routes[name] = (paths, vias, patches)

# ------------------------------------------------------------------
# Cells, macros and keep-out
# ------------------------------------------------------------------
shapes   = {name: [] for name, _, _ in UNITS}
reserved = {"macro": [], "keepout": [], "halo": []}
boxes_of = {}
with open(units) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "unit", "x1", "y1", "x2", "y2"]:
        fail(f"unexpected header in {units}: {header}")
    for line_number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{units} line {line_number} not understood: {line.strip()}")
        name, unit = plain(fields[0]), fields[1]
        try:
            shape = pya.DBox(*(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{units} line {line_number} not understood: {line.strip()}")
        if unit == "die":
            continue
        if unit in reserved:
            reserved[unit].append(shape)
        elif unit in shapes:
            shapes[unit].append(shape)
            boxes_of[name] = shape
        else:
            fail(f"{units} line {line_number} has unknown unit '{unit}'")

end_text = globals().get("ends", "")
ends = []
for item in (part for part in end_text.split(";") if part.strip()):
    instance, _, text = item.partition("=")
    instance, text = plain(instance.strip()), text.strip()
    if instance not in boxes_of or not text:
        fail(f"end point '{item}' is not INSTANCE=TEXT of a placed instance")
    ends.append((instance, text))
if not ends:
    fail("no end points given")

# ------------------------------------------------------------------
# View and layers
# ------------------------------------------------------------------
px = die.width() / (WIDTH - 2 * EDGE)

view = pya.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("apply-text-trans", "true"), ("text-color", "#000000")]:
    view.set_config(key, value)
index  = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("zaniah_wires")
view.cellview(index).cell = top

layer_number = itertools.count(1)
unit_layers  = {name: layout.layer(next(layer_number), 0) for name, _, _ in UNITS}
reserved_layers = {name: layout.layer(next(layer_number), 0) for name in reserved}
wire_layers  = {key: layout.layer(next(layer_number), 0) for key, *_ in GROUPS}
via_layers   = {key: layout.layer(next(layer_number), 0) for key, *_ in GROUPS}
mark_layer   = layout.layer(next(layer_number), 0)
leader_layer = layout.layer(next(layer_number), 0)
patch_layer  = layout.layer(next(layer_number), 0)
ink_layer    = layout.layer(next(layer_number), 0)
frame_layer  = layout.layer(next(layer_number), 0)
swatch_layer = layout.layer(next(layer_number), 0)
text_layer   = layout.layer(next(layer_number), 0)

for name, boxes in shapes.items():
    for shape in boxes:
        top.shapes(unit_layers[name]).insert(shape)
for name, boxes in reserved.items():
    for shape in boxes:
        top.shapes(reserved_layers[name]).insert(shape)
top.shapes(frame_layer).insert(die)

text_info = pya.TextInfo(view)
text_info.border = 0
written = []


def text_box(text, size):
    shape = pya.DText(text, pya.DTrans())
    shape.size = size
    shape.font = FONT
    return text_info.bbox(shape)


def write(text, size, left, bottom):
    extent = text_box(text, size)
    shape = pya.DText(text, pya.DTrans(left - extent.left, bottom - extent.bottom))
    shape.size = size
    shape.font = FONT
    top.shapes(text_layer).insert(shape)
    written.append((text, extent.moved(pya.DVector(left - extent.left, bottom - extent.bottom))))


# ------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------
# Wires and vias keep a fixed size in pixels, so the short nets still
# show on the whole die.
style = {key: (colour, wire, via) for key, _, colour, wire, via in GROUPS}
length, via_count, net_count = {}, {}, {}
wire_boxes = {key: [] for key in style}
for name, (paths, vias, patches) in routes.items():
    key = group_of[name]
    _, wire, via = style[key]
    for points in paths:
        top.shapes(wire_layers[key]).insert(pya.DPath(points, wire * px, wire * px / 2, wire * px / 2))
        length[key] = length.get(key, 0.0) + sum(points[i].distance(points[i + 1]) for i in range(len(points) - 1))
        for i in range(len(points) - 1):
            wire_boxes[key].append(pya.DBox(points[i], points[i + 1]).enlarged(pya.DVector(wire * px / 2, wire * px / 2)))
    for point in vias:
        top.shapes(via_layers[key]).insert(pya.DBox(point, point).enlarged(pya.DVector(via * px / 2, via * px / 2)))
    for patch in patches:
        top.shapes(wire_layers[key]).insert(patch)
    via_count[key] = via_count.get(key, 0) + len(vias)
    net_count[key] = net_count.get(key, 0) + 1

# ------------------------------------------------------------------
# End points and their labels
# ------------------------------------------------------------------
# Work in pixels from the die's lower left corner. Every label takes
# the nearest spot on a grid of STEP pixels that covers no bold wire,
# marker or other label, and whose leader crosses no other leader or
# label. Light wires under a label count against its spot. All orders
# of the labels are tried, and the one with the shortest leaders wins.


def pixels(shape):
    return ((shape.left - die.left) / px, (shape.bottom - die.bottom) / px,
            (shape.right - die.left) / px, (shape.top - die.bottom) / px)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def enlarge(shape, by):
    return (shape[0] - by, shape[1] - by, shape[2] + by, shape[3] + by)


def box_gap(first, second):
    dx = max(0.0, first[0] - second[2], second[0] - first[2])
    dy = max(0.0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def leader_ends(cell, spot):
    ends_xy = []
    for low, high, spot_low, spot_high in ((cell[0], cell[2], spot[0], spot[2]), (cell[1], cell[3], spot[1], spot[3])):
        if spot_low > high:
            ends_xy.append((high, spot_low))
        elif spot_high < low:
            ends_xy.append((low, spot_high))
        else:
            middle = (max(low, spot_low) + min(high, spot_high)) / 2
            ends_xy.append((middle, middle))
    return (ends_xy[0][0], ends_xy[1][0]), (ends_xy[0][1], ends_xy[1][1])


def line_hits_box(line, shape):
    (x, y), (end_x, end_y) = line
    low, high = 0.0, 1.0
    for origin, delta, box_low, box_high in ((x, end_x - x, shape[0], shape[2]), (y, end_y - y, shape[1], shape[3])):
        if delta == 0:
            if origin < box_low or origin > box_high:
                return False
            continue
        first, second = (box_low - origin) / delta, (box_high - origin) / delta
        low, high = max(low, min(first, second)), min(high, max(first, second))
        if low > high:
            return False
    return True


def lines_cross(first, second):
    def side(a, b, c):
        return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    (a, b), (c, d) = first, second
    return side(a, b, c) * side(a, b, d) < 0 and side(c, d, a) * side(c, d, b) < 0


die_px = (die.width() / px, die.height() / px)
marks  = []
for instance, _ in ends:
    centre = pixels(boxes_of[instance])
    middle = ((centre[0] + centre[2]) / 2, (centre[1] + centre[3]) / 2)
    half_x = max(MARK / 2, (centre[2] - centre[0]) / 2 + 2)
    half_y = max(MARK / 2, (centre[3] - centre[1]) / 2 + 2)
    marks.append((middle[0] - half_x, middle[1] - half_y, middle[0] + half_x, middle[1] + half_y))

bold_px  = [pixels(shape) for key in BOLD for shape in wire_boxes[key]]
light_px = [pixels(shape) for key in style if key not in BOLD for shape in wire_boxes[key]]

candidates = []
for number, (_, text) in enumerate(ends):
    mark   = marks[number]
    extent = text_box(text, LABEL_TEXT)
    width, height = extent.width() + 2 * LABEL_PAD, extent.height() + 2 * LABEL_PAD
    others = [enlarge(other, CLEAR) for count, other in enumerate(marks) if count != number]
    centre = ((mark[0] + mark[2]) / 2, (mark[1] + mark[3]) / 2)
    found  = []
    reach  = int((SEARCH + width) / STEP)
    for i in range(-reach, reach + 1):
        for j in range(-reach, reach + 1):
            x, y = centre[0] + i * STEP, centre[1] + j * STEP
            spot = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
            if spot[0] < 2 or spot[1] < 2 or spot[2] > die_px[0] - 2 or spot[3] > die_px[1] - 2:
                continue
            gap = box_gap(spot, mark)
            if not CLEAR <= gap <= SEARCH or any(overlaps(spot, other) for other in others):
                continue
            if any(overlaps(spot, wire) for wire in bold_px):
                continue
            line = leader_ends(mark, spot) if gap > LEADER_FROM else None
            if line and any(line_hits_box(line, other) for other in others):
                continue
            cost = gap + LIGHT_COST * sum(1 for wire in light_px if overlaps(spot, wire))
            found.append((cost, spot, line))
    found.sort(key=lambda entry: entry[0])
    candidates.append(found)


def place(order):
    boxes, lines, chosen, total = [], [], {}, 0.0
    for number in order:
        for cost, spot, line in candidates[number]:
            if any(overlaps(spot, other) for other in boxes) or any(line_hits_box(other, spot) for other in lines):
                continue
            if line and (any(line_hits_box(line, other) for other in boxes) or
                         any(lines_cross(line, other) for other in lines)):
                continue
            boxes.append(enlarge(spot, CLEAR))
            if line:
                lines.append(line)
            chosen[number] = (spot, line)
            total += cost
            break
    return len(order) - len(chosen), total, chosen


numbers = list(range(len(ends)))
if len(ends) <= 6:
    orders = list(itertools.permutations(numbers))
else:
    shuffler = random.Random(1)
    orders = [numbers] + [shuffler.sample(numbers, len(numbers)) for _ in range(200)]
best = min((place(order) for order in orders), key=lambda result: result[:2])
if best[0]:
    hidden = [ends[number][1] for number in numbers if number not in best[2]]
    fail(f"no room for the labels of {', '.join(hidden)}")

for number, mark in enumerate(marks):
    top.shapes(mark_layer).insert(pya.DBox(die.left + mark[0] * px, die.bottom + mark[1] * px,
                                           die.left + mark[2] * px, die.bottom + mark[3] * px))
for number, (spot, line) in sorted(best[2].items()):
    left, bottom = die.left + spot[0] * px, die.bottom + spot[1] * px
    top.shapes(patch_layer).insert(pya.DBox(left, bottom, die.left + spot[2] * px, die.bottom + spot[3] * px))
    write(ends[number][1], LABEL_TEXT * px, left + LABEL_PAD * px, bottom + LABEL_PAD * px)
    if line:
        points = [pya.DPoint(die.left + x * px, die.bottom + y * px) for x, y in line]
        top.shapes(leader_layer).insert(pya.DPath(points, 1.5 * px))

# ------------------------------------------------------------------
# Legend, scale and die size
# ------------------------------------------------------------------
# Rows under the die: the net groups, the units, then scale and size.
net_items = []
for key, text, *_ in GROUPS:
    if key not in net_count:
        continue
    members = ", ".join(name for name in routes if group_of[name] == key)
    net_items.append((("wire", key), text.format(nets=members, gates=", ".join(gates_of[key]))))
net_items.append((("mark", None), "start and end points"))
if removed:
    net_items.append(((None, None), f"wire removed: {', '.join(removed)} (one pin left)"))
unit_items = [(("unit", name), text) for name, text, _ in UNITS]
unit_items += [(("reserved", "macro"), "SRAM macro"), (("reserved", "keepout"), "monitor keep-out"),
               (("reserved", "halo"), "keep-out halo")]

bar = 10 ** math.floor(math.log10(die.width() / 6))
for factor in (5, 2, 1):
    if factor * bar <= die.width() / 6:
        bar *= factor
        break
size_items = [(("bar", None), f"{bar:g} um"), ((None, None), f"die {die.width():.3f} x {die.height():.3f} um")]

size  = TEXT_SIZE * px
pitch = 1.8 * TEXT_SIZE * px
right = die.width() - 2 * EDGE * px
rows  = []
for group in (net_items, unit_items, size_items):
    rows.append([])
    x = 0.0
    for (kind, key), text in group:
        lead = {"wire": LINE_SWATCH + 6, "bar": bar / px + 6, None: 0}.get(kind, SWATCH + 6) * px
        width = lead + text_box(text, size).width()
        if rows[-1] and x + width > right:
            rows.append([])
            x = 0.0
        rows[-1].append((x, kind, key, text))
        x += width + ITEM_GAP * px

for count, entries in enumerate(rows):
    middle = die.bottom - EDGE * px - (count + 0.5) * pitch
    for offset, kind, key, text in entries:
        left = die.left + EDGE * px + offset
        if kind == "wire":
            _, wire, via = style[key]
            start, end = pya.DPoint(left, middle), pya.DPoint(left + LINE_SWATCH * px, middle)
            top.shapes(wire_layers[key]).insert(pya.DPath([start, end], wire * px))
            centre = pya.DPoint(left + LINE_SWATCH * px / 2, middle)
            top.shapes(via_layers[key]).insert(pya.DBox(centre, centre).enlarged(pya.DVector(via * px / 2, via * px / 2)))
            left += (LINE_SWATCH + 6) * px
        elif kind == "bar":
            half = BAR_HEIGHT * px / 2
            top.shapes(ink_layer).insert(pya.DBox(left, middle - half, left + bar, middle + half))
            for end in (left, left + bar - 1.5 * px):
                top.shapes(ink_layer).insert(pya.DBox(end, middle - 4 * px, end + 1.5 * px, middle + 4 * px))
            left += bar + 6 * px
        elif kind is not None:
            swatch = pya.DBox(left, middle - SWATCH * px / 2, left + SWATCH * px, middle + SWATCH * px / 2)
            target = {"unit": unit_layers, "reserved": reserved_layers}.get(kind)
            top.shapes(target[key] if target else mark_layer).insert(swatch)
            if kind == "unit":
                top.shapes(swatch_layer).insert(swatch)
            left += (SWATCH + 6) * px
        write(text, size, left, middle - text_box(text, size).height() / 2)
bottom = die.bottom - EDGE * px - len(rows) * pitch - EDGE * px

extent = pya.DBox(die.left - EDGE * px, bottom, die.right + EDGE * px, die.top + EDGE * px)
for count, (text, box) in enumerate(written):
    if not extent.contains(box.p1) or not extent.contains(box.p2):
        fail(f"text '{text}' runs off the picture")
    for other, other_box in written[count + 1:]:
        if box.overlaps(other_box):
            fail(f"text '{text}' would cover '{other}'")

# ------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------


def add_layer(layer, fill, frame, pattern=0, width=1):
    info  = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


# Later layers are drawn over earlier ones. Text takes the view's text
# colour, and the white frame of its layer hides the origin dots.
for name, _, colour in reversed(UNITS):
    add_layer(unit_layers[name], faint(colour), faint(colour))
add_layer(reserved_layers["halo"],    0xffffff,        KEEPOUT_COLOUR)
add_layer(reserved_layers["keepout"], KEEPOUT_COLOUR,  KEEPOUT_COLOUR, pattern=5)
add_layer(reserved_layers["macro"],   0xf6f6f6,        MACRO_COLOUR, width=2)
add_layer(frame_layer,                INK_COLOUR,      INK_COLOUR, pattern=1)
add_layer(swatch_layer,               0x909090,        0x909090, pattern=1)
for key, _, colour, _, _ in reversed(GROUPS):
    add_layer(wire_layers[key], colour, colour)
    add_layer(via_layers[key],  colour, colour)
add_layer(mark_layer,   INK_COLOUR, INK_COLOUR, pattern=1, width=2)
add_layer(leader_layer, INK_COLOUR, INK_COLOUR)
add_layer(patch_layer,  0xffffff,   INK_COLOUR)
add_layer(ink_layer,    INK_COLOUR, INK_COLOUR)
add_layer(text_layer,   0xffffff,   0xffffff)

# ------------------------------------------------------------------
# Image
# ------------------------------------------------------------------
height = round(extent.height() / px)
view.max_hier()
view.zoom_box(extent)
view.save_image_with_options(png, WIDTH, height, 0, 2, 0, extent, False)
stamp(png, f"Generated by scripts/wire_picture.py from {def_file}")
print(f"wire_picture: {png}, {len(routes)} nets, die {die.width():.3f} x {die.height():.3f} um")
if removed:
    print(f"wire_picture: no wire left on {', '.join(removed)}")
for key, *_ in GROUPS:
    if key in net_count:
        print(f"wire_picture: {key:8s} {net_count[key]:3d} nets {length.get(key, 0.0):8.1f} um of wire {via_count[key]:5d} vias")
