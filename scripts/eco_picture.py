# ------------------------------------------------------------------
# eco_picture.py
# PNG of the ECO's cells among the placed cells
# ------------------------------------------------------------------
# Run as: klayout -zz -rd units=TSV -rd cells=TSV -rd png=FILE -r eco_picture.py
# Optional: -rd box=X1,Y1,X2,Y2 (um) or -rd box=die for a fixed window, -rd labels=0,
# -rd width=PIXELS, -rd legend=TEXT for the key of the listed cells,
# -rd mapping=TSV to label used spares by gate and type, -rd spares=PREFIX to show
# the unused cells of the spare groups, -rd insets="X1,Y1,X2,Y2:TITLE;..." for close-ups

import math
import os
import random
import re
import struct
import sys
import zlib

import pya

START_COLOUR   = 0xc8c8c8
CLOCK_COLOUR   = 0x111111
ADDED_COLOUR   = 0xd62728
UNUSED_COLOUR  = 0xf2b6b6
LEADER_COLOUR  = 0x000000
INK_COLOUR     = 0x000000
MACRO_COLOUR   = 0x505050
KEEPOUT_COLOUR = 0xc00000
MARGIN         = 6.0
WIDTH          = int(globals().get("width", 900))
LABELS         = globals().get("labels", "1") != "0"
SPARE_PREFIX   = globals().get("spares", "")
FONT           = 2

# Sizes in pixels of the PNG
LABEL_TEXT     = 12
LEGEND_TEXT    = 14
TITLE_TEXT     = 15
LABEL_PAD      = 2
CELL_GAP       = 3
LEADER_FROM    = 6
LABEL_SPACE    = 3
INWARD         = 4
CLEAR_OTHERS   = 8
SEARCH         = 180
STEP           = 3
EDGE           = 10
SWATCH         = 12
ITEM_GAP       = 24
BAR_HEIGHT     = 4
TRIES          = 40
OUTLINE_FROM   = 5
INSET_GAP      = 16
SECTION_GAP    = 14

KEYS = {
    "metal_cells.tsv":  "spare cells used by the fix",
    "cmetal_cells.tsv": "spare cells used by the fix",
    "spare_cells.tsv":  "spare cells",
    "eco_cells.tsv":    "cells added by the ECO",
}


def fail(message):
    # Print first: KLayout drops the text of a SystemExit and ends with 0.
    print(f"eco_picture: {message}", flush=True)
    sys.exit(1)


def read_box(text):
    try:
        corners = [float(value) for value in text.split(",")]
    except ValueError:
        corners = []
    if len(corners) != 4:
        fail(f"box {text} is not X1,Y1,X2,Y2")
    shape = pya.DBox(*corners)
    if shape.width() <= 0 or shape.height() <= 0:
        fail(f"empty box {text}")
    return shape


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


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------
try:
    added_names = {line.split("\t")[0].replace("\\", "") for line in open(cells) if line.strip()}
except OSError as error:
    fail(f"cannot read {cells}: {error}")
if not added_names:
    fail(f"no cells in {cells}")
listed_text = globals().get("legend") or KEYS.get(os.path.basename(cells), f"cells in {os.path.basename(cells)}")

# Gate labels of the used spares, typed by the spare's own name
# (spare_g01_sdf1 is an sdf)
gate_texts = {}
if "mapping" in globals():
    try:
        with open(mapping) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["gate", "spare"]:
                fail(f"unexpected header in {mapping}: {header}")
            for line_number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if not line.strip():
                    continue
                if len(fields) < 2:
                    fail(f"{mapping} line {line_number} not understood: {line.strip()}")
                gate, spare = fields[0], fields[1].replace("\\", "")
                kind = re.sub(r"\d+$", "", spare.rsplit("_", 1)[-1])
                if spare not in added_names or not kind:
                    fail(f"{mapping} line {line_number}: {spare} is not a listed spare cell")
                gate_texts[spare] = f"{gate} {kind}"
    except OSError as error:
        fail(f"cannot read {mapping}: {error}")
    if not gate_texts:
        fail(f"no gates in {mapping}")

die = None
start, clock, added, unused = [], [], [], []
reserved = {"macro": [], "keepout": [], "halo": []}
with open(units) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "unit", "x1", "y1", "x2", "y2"]:
        fail(f"unexpected header in {units}: {header}")
    for line_number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{units} line {line_number} not understood: {line.strip()}")
        name, unit = fields[0].replace("\\", ""), fields[1]
        try:
            shape = pya.DBox(*(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{units} line {line_number} not understood: {line.strip()}")
        if unit == "die":
            die = shape
            continue
        if unit in reserved:
            reserved[unit].append(shape)
            continue
        if name in added_names:
            added.append((name, shape))
        elif SPARE_PREFIX and name.startswith(SPARE_PREFIX):
            unused.append(shape)
        elif unit == "clock":
            clock.append(shape)
        else:
            start.append(shape)
missing = added_names - {name for name, _ in added}
if missing:
    fail(f"cells not placed: {', '.join(sorted(missing))}")
if SPARE_PREFIX and not unused:
    fail(f"no unused cells named {SPARE_PREFIX}* in {units}")

# ------------------------------------------------------------------
# Window and close-ups
# ------------------------------------------------------------------
window = pya.DBox()
for _, shape in added:
    window += shape
window = window.enlarged(pya.DVector(MARGIN, MARGIN))
if "box" in globals():
    if box == "die":
        if die is None:
            fail(f"box=die but {units} has no die")
        window = die
    else:
        window = read_box(box)

slack     = window.enlarged(pya.DVector(0.001, 0.001))
whole_die = die is not None and slack.contains(die.p1) and slack.contains(die.p2)

inset_text = globals().get("insets", "")
insets = []
for count, item in enumerate(part for part in inset_text.split(";") if part.strip()):
    corners, _, title = item.partition(":")
    inset = read_box(corners.strip())
    if not (slack.contains(inset.p1) and slack.contains(inset.p2)):
        fail(f"close-up {corners.strip()} is not inside the window {window}")
    insets.append((chr(ord("A") + count), title.strip(), inset))


class Panel:
    def __init__(self, area, left, bottom, scale):
        self.area   = area
        self.left   = left
        self.bottom = bottom
        self.scale  = scale
        self.width  = area.width() * scale
        self.height = area.height() * scale
        self.trans  = pya.DCplxTrans(scale, 0, False, left - area.left * scale, bottom - area.bottom * scale)

    def pixels(self, shape):
        # Box in pixels from the panel's lower left corner
        return ((shape.left - self.area.left) * self.scale, (shape.bottom - self.area.bottom) * self.scale,
                (shape.right - self.area.left) * self.scale, (shape.top - self.area.bottom) * self.scale)


# The canvas is drawn in pixels, y up, with its top edge at 0. The
# close-ups share one row at the top, sized so that they fill the width
# at one height, and the window follows below them.
title_row    = 1.8 * TITLE_TEXT
close_ups    = []
caption_rows = []
y = 0.0
if insets:
    aspects = [inset.width() / inset.height() for _, _, inset in insets]
    height  = (WIDTH - (len(insets) - 1) * INSET_GAP) / sum(aspects)
    x = 0.0
    for letter, title, inset in insets:
        panel = Panel(inset, x, -title_row - height, height / inset.height())
        close_ups.append((letter, title, panel))
        x += panel.width + INSET_GAP
    y = -title_row - height

# ------------------------------------------------------------------
# View and layers
# ------------------------------------------------------------------
view = pya.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("apply-text-trans", "true"), ("text-color", "#000000")]:
    view.set_config(key, value)
index  = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("zaniah_eco")
view.cellview(index).cell = top

# Cell layers come in two kinds: outlined where a cell row is several
# pixels high, plain further out, where outlines would cover the fill.
cell_layers = {(role, outlined): layout.layer(number, int(outlined))
               for number, role in enumerate(("start", "clock", "unused", "added"), start=1) for outlined in (False, True)}
text_layer   = layout.layer(14, 0)
leader_layer = layout.layer(15, 0)
patch_layer  = layout.layer(16, 0)
ink_layer    = layout.layer(17, 0)
frame_layer  = layout.layer(18, 0)
macro_layer  = layout.layer(19, 0)
keep_layer   = layout.layer(20, 0)
halo_layer   = layout.layer(21, 0)
inset_layer  = layout.layer(22, 0)

text_info = pya.TextInfo(view)
text_info.border = 0


def text_box(text, size):
    shape = pya.DText(text, pya.DTrans())
    shape.size = size
    shape.font = FONT
    return text_info.bbox(shape)


written = []


def write(text, size, left, bottom):
    extent = text_box(text, size)
    shape = pya.DText(text, pya.DTrans(left - extent.left, bottom - extent.bottom))
    shape.size = size
    shape.font = FONT
    top.shapes(text_layer).insert(shape)
    written.append((text, extent.moved(pya.DVector(left - extent.left, bottom - extent.bottom))))


# ------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------
# Placement works in pixels from a panel's lower left corner. Each
# label may take any spot on a grid of STEP pixels around its target
# that keeps clear of the other targets and obstacles, and whose leader
# crosses none of them. Spots are taken nearest first, never over a
# label or leader already placed. The order of the labels decides how
# many fit, so several orders are tried and the one that shows the most
# labels with the shortest leaders is drawn.


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def enlarge(shape, by):
    return (shape[0] - by, shape[1] - by, shape[2] + by, shape[3] + by)


def box_gap(first, second):
    dx = max(0.0, first[0] - second[2], second[0] - first[2])
    dy = max(0.0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def leader_ends(cell, spot):
    ends = []
    for low, high, spot_low, spot_high in ((cell[0], cell[2], spot[0], spot[2]), (cell[1], cell[3], spot[1], spot[3])):
        if spot_low > high:
            ends.append((high, spot_low))
        elif spot_high < low:
            ends.append((low, spot_high))
        else:
            middle = (max(low, spot_low) + min(high, spot_high)) / 2
            ends.append((middle, middle))
    return (ends[0][0], ends[1][0]), (ends[0][1], ends[1][1])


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


def diagonal(spot, cell):
    return (spot[2] < cell[0] or spot[0] > cell[2]) and (spot[3] < cell[1] or spot[1] > cell[3])


def spots_for(cell, others, width, height, away, bounds):
    reach_x = int((SEARCH + (width + cell[2] - cell[0]) / 2) / STEP)
    reach_y = int((SEARCH + (height + cell[3] - cell[1]) / 2) / STEP)
    centre_x, centre_y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
    others = [other for other in others if box_gap(other, cell) < SEARCH + width + CLEAR_OTHERS]
    keep_clear = [enlarge(other, CELL_GAP) for other in others + [cell]]
    found = []
    for i in range(-reach_x, reach_x + 1):
        for j in range(-reach_y, reach_y + 1):
            x, y = centre_x + i * STEP, centre_y + j * STEP
            spot = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
            if spot[0] < 2 or spot[1] < 2 or spot[2] > bounds[0] - 2 or spot[3] > bounds[1] - 2:
                continue
            gap = box_gap(spot, cell)
            if not CELL_GAP <= gap <= SEARCH or any(overlaps(spot, other) for other in keep_clear):
                continue
            line = leader_ends(cell, spot) if gap > LEADER_FROM else None
            if line and any(line_hits_box(line, other) for other in others):
                continue
            # A label without a leader must sit square to its own cell and
            # clearly nearer to it than to any other.
            if not line and diagonal(spot, cell):
                continue
            if not line and any(box_gap(spot, other) < gap + CLEAR_OTHERS for other in others):
                continue
            inward = INWARD if i * away[0] + j * away[1] < 0 else 0
            found.append((round(gap / STEP) + inward, abs(j), -i, spot, line))
    found.sort(key=lambda entry: entry[:3])
    return [(spot, line) for _, _, _, spot, line in found]


def place(order, candidates, most_hidden):
    boxes, lines, chosen, length = [], [], {}, 0.0
    for count, number in enumerate(order):
        if count - len(chosen) > most_hidden:
            return None
        for spot, line in candidates[number]:
            if any(overlaps(spot, other) for other in boxes) or any(line_hits_box(other, spot) for other in lines):
                continue
            if line and any(line_hits_box(line, other) for other in boxes):
                continue
            if line and any(lines_cross(line, other) for other in lines):
                continue
            boxes.append(enlarge(spot, LABEL_SPACE))
            if line:
                lines.append(line)
                length += math.dist(*line)
            chosen[number] = (spot, line)
            break
    return len(order) - len(chosen), length, chosen


def label(panel, targets, texts, size, obstacles=()):
    # Labels of a cluster lean away from its middle, so their leaders fan out.
    centres    = [((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2) for cell in targets]
    candidates = []
    for number, text in enumerate(texts):
        near   = [centre for centre in centres if math.dist(centre, centres[number]) < SEARCH / 2]
        middle = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))
        away   = (centres[number][0] - middle[0], centres[number][1] - middle[1])
        extent = text_box(text, size)
        others = targets[:number] + targets[number + 1:] + list(obstacles)
        candidates.append(spots_for(targets[number], others, extent.width() + 2 * LABEL_PAD,
                                    extent.height() + 2 * LABEL_PAD, away, (panel.width, panel.height)))

    def crowding(number):
        x, y = targets[number][0], targets[number][1]
        return sum(1 for other in targets if math.hypot(other[0] - x, other[1] - y) < SEARCH)

    numbers = list(range(len(targets)))
    orders  = [sorted(numbers, key=lambda number: -crowding(number)), sorted(numbers, key=crowding)]
    orders += [sorted(numbers, key=lambda number, axis=axis: targets[number][axis]) for axis in (0, 1)]
    orders += [sorted(numbers, key=lambda number, axis=axis: -targets[number][axis]) for axis in (0, 1)]
    shuffler = random.Random(1)
    for _ in range(TRIES):
        orders.append(shuffler.sample(numbers, len(numbers)))
    best = (len(targets), 0.0, {})
    for order in orders:
        result = place(order, candidates, best[0])
        if result and result[:2] < best[:2]:
            best = result
    hidden, _, chosen = best

    # Label boxes, then each leader with a dot on its target
    for number, (spot, line) in sorted(chosen.items()):
        left, bottom = panel.left + spot[0], panel.bottom + spot[1]
        top.shapes(patch_layer).insert(pya.DBox(left, bottom, panel.left + spot[2], panel.bottom + spot[3]))
        write(texts[number], size, left + LABEL_PAD, bottom + LABEL_PAD)
        if line:
            points = [pya.DPoint(panel.left + x, panel.bottom + y) for x, y in line]
            top.shapes(leader_layer).insert(pya.DPath(points, 1.5))
            top.shapes(leader_layer).insert(pya.DBox(points[0], points[0]).enlarged(pya.DVector(1.5, 1.5)))
    return [texts[number] for number in numbers if number not in chosen]


# ------------------------------------------------------------------
# Rows of keys, scale bars and coordinates
# ------------------------------------------------------------------
# An item is a swatch with its text, a scale bar with its length, or
# plain text. Items flow into rows no wider than the given width.


def scale_bar(panel):
    bar = 10 ** math.floor(math.log10(panel.area.width() / 4))
    for factor in (5, 2, 1):
        if factor * bar <= panel.area.width() / 4:
            bar *= factor
            break
    return ("bar", f"{bar:g} um", bar * panel.scale)


def flow(groups, right, size=LEGEND_TEXT):
    rows = []
    for group in groups:
        rows.append([])
        x = 0.0
        for kind, text, extra in group:
            lead = 0.0 if kind is None else (extra + 6 if kind == "bar" else SWATCH + 6)
            width = lead + text_box(text, size).width()
            if rows[-1] and x + width > right:
                rows.append([])
                x = 0.0
            rows[-1].append((x, kind, text, extra))
            x += width + ITEM_GAP
    return rows


def draw_rows(rows, left, upper, size=LEGEND_TEXT):
    pitch = 1.8 * size
    for count, entries in enumerate(rows):
        middle = upper - (count + 0.5) * pitch
        for offset, kind, text, extra in entries:
            x = left + offset
            if kind == "bar":
                half = BAR_HEIGHT / 2
                top.shapes(ink_layer).insert(pya.DBox(x, middle - half, x + extra, middle + half))
                for end in (x, x + extra - 1.5):
                    top.shapes(ink_layer).insert(pya.DBox(end, middle - 4, end + 1.5, middle + 4))
                x += extra + 6
            elif kind is not None:
                swatch = pya.DBox(x, middle - SWATCH / 2, x + SWATCH, middle + SWATCH / 2)
                top.shapes(kind).insert(swatch)
                if kind in frames:
                    top.shapes(frame_layer).insert(swatch)
                x += SWATCH + 6
            write(text, size, x, middle - text_box(text, size).height() / 2)
    return upper - len(rows) * pitch


# ------------------------------------------------------------------
# Cells in each panel
# ------------------------------------------------------------------
def draw_cells(panel):
    outlined = min(shape.height() for _, shape in added) * panel.scale >= OUTLINE_FROM
    area = panel.area
    for role, shapes in (("start", start), ("clock", clock), ("unused", unused)):
        for shape in shapes:
            if shape.overlaps(area):
                top.shapes(cell_layers[(role, outlined)]).insert((shape & area).transformed(panel.trans))
    reserved_layers = {"macro": macro_layer, "keepout": keep_layer, "halo": halo_layer}
    for unit, shapes in reserved.items():
        for shape in shapes:
            if shape.overlaps(area):
                top.shapes(reserved_layers[unit]).insert((shape & area).transformed(panel.trans))
    shown = []
    for name, cell_box in added:
        if cell_box.overlaps(area):
            top.shapes(cell_layers[("added", outlined)]).insert((cell_box & area).transformed(panel.trans))
            shown.append((name, cell_box & area))
    top.shapes(frame_layer).insert(pya.DBox(panel.left, panel.bottom, panel.left + panel.width,
                                            panel.bottom + panel.height).enlarged(pya.DVector(-0.5, -0.5)))
    return shown


def short_name(name):
    if name in gate_texts:
        return gate_texts[name]
    return name.replace("u_sequencer.", "").replace("$_DFF_P_", "").replace("eco_", "").replace("spare_", "")


frames = {cell_layers[(role, False)] for role in ("start", "clock", "unused", "added")}
left_out = []
labelled = 0

# Close-ups with their titles above and their scales below
lowest = y
for letter, title, panel in close_ups:
    shown = draw_cells(panel)
    heading = f"{letter}  {title}" if title else letter
    gap = (title_row - text_box(heading, TITLE_TEXT).height()) / 2
    write(heading, TITLE_TEXT, panel.left + 2, panel.bottom + panel.height + gap)
    if LABELS and shown:
        texts = [short_name(name) for name, _ in shown]
        spares = [panel.pixels(shape & panel.area) for shape in unused if shape.overlaps(panel.area)]
        missed = label(panel, [panel.pixels(shape) for _, shape in shown], texts, LABEL_TEXT, spares)
        left_out += missed
        labelled += len(texts) - len(missed)
    where = f"({number(panel.area.left)}, {number(panel.area.bottom)}) to " \
            f"({number(panel.area.right)}, {number(panel.area.top)}) um"
    rows = flow([[scale_bar(panel), (None, where, None)]], panel.width - EDGE, LABEL_TEXT)
    lowest = min(lowest, draw_rows(rows, panel.left + EDGE / 2, panel.bottom - EDGE / 2, LABEL_TEXT))
if close_ups:
    y = lowest - SECTION_GAP

# Window, with the close-ups framed and lettered in place of the labels
overview = Panel(window, 0.0, y - window.height() * WIDTH / window.width(), WIDTH / window.width())
shown = draw_cells(overview)
if close_ups:
    targets = []
    for _, _, panel in close_ups:
        frame = panel.area.transformed(overview.trans)
        top.shapes(inset_layer).insert(frame)
        targets.append(overview.pixels(panel.area))
    obstacles = [overview.pixels(shape) for _, shape in shown]
    missed = label(overview, targets, [letter for letter, _, _ in close_ups], TITLE_TEXT, obstacles)
    if missed:
        fail(f"no room for the letters of close-ups {', '.join(missed)}")
elif LABELS and shown:
    texts = [short_name(name) for name, _ in shown]
    missed = label(overview, [overview.pixels(shape) for _, shape in shown], texts, LABEL_TEXT)
    left_out += missed
    labelled += len(texts) - len(missed)

# ------------------------------------------------------------------
# Legend, scale and window
# ------------------------------------------------------------------
# Key, scale bar and window coordinates sit in a strip under the window,
# flowed into rows, so nothing there covers a cell.
items = [(cell_layers[("start", False)], "other placed cells", None),
         (cell_layers[("clock", False)], "clock tree cells", None),
         (cell_layers[("added", False)], listed_text, None)]
if unused:
    items.append((cell_layers[("unused", False)], "unused cells of the spare groups", None))
for layer, text in ((macro_layer, "SRAM macro"), (keep_layer, "monitor keep-out"), (halo_layer, "keep-out halo")):
    if not top.shapes(layer).is_empty():
        items.append((layer, text, None))
if close_ups:
    letters = ", ".join(letter for letter, _, _ in close_ups)
    items.append((inset_layer, f"close-up{'s' if len(close_ups) > 1 else ''} {letters}", None))
if left_out:
    items.append((None, f"{len(left_out)} label{'s' if len(left_out) != 1 else ''} not shown", None))

if whole_die:
    size_text = f"die {die.width():.3f} x {die.height():.3f} um"
else:
    size_text = f"window ({window.left:.3f}, {window.bottom:.3f}) to ({window.right:.3f}, {window.top:.3f}) um"
rows   = flow([items, [scale_bar(overview), (None, size_text, None)]], WIDTH - 2 * EDGE)
bottom = draw_rows(rows, EDGE, overview.bottom - EDGE / 2) - EDGE / 2

# Every text must stay on the canvas and clear of all others, and a
# close-up's title and captions inside its own column.
canvas = pya.DBox(0.0, bottom, WIDTH, 0.0)
for count, (text, extent) in enumerate(written):
    if not canvas.contains(extent.p1) or not canvas.contains(extent.p2):
        fail(f"text '{text}' runs off the picture")
    for other, other_extent in written[count + 1:]:
        if extent.overlaps(other_extent):
            fail(f"text '{text}' would cover '{other}'")
for letter, _, panel in close_ups:
    column = pya.DBox(panel.left, lowest, panel.left + panel.width, 0.0)
    for text, extent in written:
        if extent.overlaps(column) and not (column.contains(extent.p1) and column.contains(extent.p2)):
            fail(f"text '{text}' runs out of close-up {letter}")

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
add_layer(halo_layer,  0xffffff,       KEEPOUT_COLOUR)
add_layer(keep_layer,  KEEPOUT_COLOUR, KEEPOUT_COLOUR, pattern=5, width=2)
add_layer(macro_layer, 0xf4f4f4,       MACRO_COLOUR, width=2)
for role, fill, edge in (("start", START_COLOUR, 0xffffff), ("clock", CLOCK_COLOUR, CLOCK_COLOUR),
                         ("unused", UNUSED_COLOUR, 0xc07070), ("added", ADDED_COLOUR, 0x7a0000)):
    add_layer(cell_layers[(role, False)], fill, fill)
    add_layer(cell_layers[(role, True)], fill, edge)
add_layer(inset_layer,  INK_COLOUR,    INK_COLOUR, pattern=1, width=2)
add_layer(leader_layer, LEADER_COLOUR, LEADER_COLOUR)
add_layer(patch_layer,  0xffffff,      LEADER_COLOUR)
add_layer(ink_layer,    INK_COLOUR,    INK_COLOUR)
add_layer(frame_layer,  INK_COLOUR,    INK_COLOUR, pattern=1)
add_layer(text_layer,   0xffffff,      0xffffff)

# ------------------------------------------------------------------
# Image
# ------------------------------------------------------------------
extent = pya.DBox(0.0, bottom, WIDTH, 0.0)
height = round(extent.height())
view.max_hier()
view.zoom_box(extent)
view.save_image_with_options(png, WIDTH, height, 0, 2, 0, extent, False)
stamp(png, f"Generated by scripts/eco_picture.py from {cells}")
print(f"eco_picture: {png}, {len(added)} listed cells, {len(shown)} in a window of "
      f"{window.width():.1f} x {window.height():.1f} um, {len(close_ups)} close-ups, {labelled} labelled")
if left_out:
    print(f"eco_picture: no room for the labels of {', '.join(left_out)}")
