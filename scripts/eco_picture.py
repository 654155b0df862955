# ------------------------------------------------------------------
# eco_picture.py
# PNG of the ECO's cells among the placed cells
# ------------------------------------------------------------------
# Run as: klayout -zz -rd units=TSV -rd cells=TSV -rd png=FILE -r eco_picture.py
# Optional: -rd box=X1,Y1,X2,Y2 (um) or -rd box=die for a fixed window, -rd labels=0,
# -rd width=PIXELS, -rd legend=TEXT for the key of the listed cells

import math
import os
import random
import sys

import pya

START_COLOUR   = 0xc8c8c8
CLOCK_COLOUR   = 0x111111
ADDED_COLOUR   = 0xd62728
LEADER_COLOUR  = 0x000000
INK_COLOUR     = 0x000000
MACRO_COLOUR   = 0x505050
KEEPOUT_COLOUR = 0xc00000
MARGIN         = 6.0
WIDTH          = int(globals().get("width", 900))
LABELS         = globals().get("labels", "1") != "0"
FONT           = 2

# Sizes in pixels of the PNG
LABEL_TEXT     = 12
LEGEND_TEXT    = 14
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

KEYS = {
    "metal_cells.tsv": "spare cells used by the fix",
    "spare_cells.tsv": "spare cells",
    "eco_cells.tsv":   "cells added by the ECO",
}


def fail(message):
    # Print first: KLayout drops the text of a SystemExit and ends with 0.
    print(f"eco_picture: {message}", flush=True)
    sys.exit(1)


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

die = None
start, clock, added, reserved = [], [], [], {"macro": [], "keepout": [], "halo": []}
with open(units) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "unit", "x1", "y1", "x2", "y2"]:
        fail(f"unexpected header in {units}: {header}")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{units} line {number} not understood: {line.strip()}")
        name, unit = fields[0].replace("\\", ""), fields[1]
        try:
            shape = pya.DBox(*(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{units} line {number} not understood: {line.strip()}")
        if unit == "die":
            die = shape
            continue
        if unit in reserved:
            reserved[unit].append(shape)
            continue
        if name in added_names:
            added.append((name, shape))
        elif unit == "clock":
            clock.append(shape)
        else:
            start.append(shape)
missing = added_names - {name for name, _ in added}
if missing:
    fail(f"cells not placed: {', '.join(sorted(missing))}")

# ------------------------------------------------------------------
# Window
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
        try:
            corners = [float(value) for value in box.split(",")]
        except ValueError:
            corners = []
        if len(corners) != 4:
            fail(f"box {box} is not X1,Y1,X2,Y2 or die")
        window = pya.DBox(*corners)
if window.width() <= 0 or window.height() <= 0:
    fail(f"empty window {window}")

slack     = window.enlarged(pya.DVector(0.001, 0.001))
whole_die = die is not None and slack.contains(die.p1) and slack.contains(die.p2)
px = window.width() / WIDTH
window_height = window.height() / px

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

start_layer  = layout.layer(1, 0)
clock_layer  = layout.layer(2, 0)
added_layer  = layout.layer(3, 0)
text_layer   = layout.layer(4, 0)
leader_layer = layout.layer(5, 0)
patch_layer  = layout.layer(6, 0)
ink_layer    = layout.layer(7, 0)
frame_layer  = layout.layer(8, 0)
macro_layer  = layout.layer(9, 0)
keep_layer   = layout.layer(10, 0)
halo_layer   = layout.layer(11, 0)

text_info = pya.TextInfo(view)
text_info.border = 0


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
    return extent.moved(pya.DVector(left - extent.left, bottom - extent.bottom))


# ------------------------------------------------------------------
# Cells in the window
# ------------------------------------------------------------------
for shape in start:
    if shape.overlaps(window):
        top.shapes(start_layer).insert(shape & window)
for shape in clock:
    if shape.overlaps(window):
        top.shapes(clock_layer).insert(shape & window)
reserved_layers = {"macro": macro_layer, "keepout": keep_layer, "halo": halo_layer}
for unit, shapes in reserved.items():
    for shape in shapes:
        if shape.overlaps(window):
            top.shapes(reserved_layers[unit]).insert(shape & window)
shown = []
for name, cell_box in added:
    if cell_box.overlaps(window):
        top.shapes(added_layer).insert(cell_box & window)
        shown.append((name, cell_box & window))

# ------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------
# Placement works in pixels from the window's lower left corner. Each
# label may take any spot on a grid of STEP pixels around its cell that
# keeps clear of the listed cells, and whose leader crosses none of them.
# Spots are taken nearest first, never over a label or leader already
# placed. The order of the labels decides how many fit, so several
# orders are tried and the one that shows the most labels with the
# shortest leaders is drawn.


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


def spots_for(cell, others, width, height, away):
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
            if spot[0] < 2 or spot[1] < 2 or spot[2] > WIDTH - 2 or spot[3] > window_height - 2:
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


def place(order, most_hidden):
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


chosen, hidden = {}, 0
if LABELS and shown:
    size     = LABEL_TEXT * px
    cells_px = [((box.left - window.left) / px, (box.bottom - window.bottom) / px,
                 (box.right - window.left) / px, (box.top - window.bottom) / px) for _, box in shown]
    shorts   = [name.replace("u_sequencer.", "").replace("$_DFF_P_", "").replace("eco_", "").replace("spare_", "")
                for name, _ in shown]
    centres  = [((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2) for cell in cells_px]

    # Labels of a cluster lean away from its middle, so their leaders fan out.
    candidates = []
    for number, short in enumerate(shorts):
        near   = [centre for centre in centres if math.dist(centre, centres[number]) < SEARCH / 2]
        middle = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))
        away   = (centres[number][0] - middle[0], centres[number][1] - middle[1])
        extent = text_box(short, size)
        others = cells_px[:number] + cells_px[number + 1:]
        candidates.append(spots_for(cells_px[number], others, extent.width() / px + 2 * LABEL_PAD,
                                    extent.height() / px + 2 * LABEL_PAD, away))

    def crowding(number):
        x, y = cells_px[number][0], cells_px[number][1]
        return sum(1 for other in cells_px if math.hypot(other[0] - x, other[1] - y) < SEARCH)

    numbers = list(range(len(shown)))
    orders  = [sorted(numbers, key=lambda number: -crowding(number)), sorted(numbers, key=crowding)]
    orders += [sorted(numbers, key=lambda number, axis=axis: cells_px[number][axis]) for axis in (0, 1)]
    orders += [sorted(numbers, key=lambda number, axis=axis: -cells_px[number][axis]) for axis in (0, 1)]
    shuffler = random.Random(1)
    for _ in range(TRIES):
        orders.append(shuffler.sample(numbers, len(numbers)))
    best = (len(shown), 0.0, {})
    for order in orders:
        result = place(order, best[0])
        if result and result[:2] < best[:2]:
            best = result
    hidden, _, chosen = best

    # Label boxes, then each leader with a dot on its cell
    for number, (spot, line) in sorted(chosen.items()):
        left, bottom = window.left + spot[0] * px, window.bottom + spot[1] * px
        top.shapes(patch_layer).insert(pya.DBox(left, bottom, window.left + spot[2] * px, window.bottom + spot[3] * px))
        write(shorts[number], size, left + LABEL_PAD * px, bottom + LABEL_PAD * px)
        if line:
            points = [pya.DPoint(window.left + x * px, window.bottom + y * px) for x, y in line]
            top.shapes(leader_layer).insert(pya.DPath(points, 1.5 * px))
            top.shapes(leader_layer).insert(pya.DBox(points[0], points[0]).enlarged(pya.DVector(1.5 * px, 1.5 * px)))

# ------------------------------------------------------------------
# Legend, scale and window
# ------------------------------------------------------------------
# Key, scale bar and window coordinates sit in a strip under the window,
# flowed into rows, so nothing there covers a cell.
size  = LEGEND_TEXT * px
row   = 1.8 * LEGEND_TEXT * px
items = [(start_layer, "other placed cells"), (clock_layer, "clock tree cells"), (added_layer, listed_text)]
for layer, text in ((macro_layer, "SRAM macro"), (keep_layer, "monitor keep-out"), (halo_layer, "keep-out halo")):
    if not top.shapes(layer).is_empty():
        items.append((layer, text))
if hidden:
    items.append((None, f"{hidden} label{'s' if hidden != 1 else ''} not shown"))

bar = 10 ** math.floor(math.log10(window.width() / 4))
for factor in (5, 2, 1):
    if factor * bar <= window.width() / 4:
        bar *= factor
        break
bar_text = f"{bar:g} um"
if whole_die:
    size_text = f"die {die.width():.3f} x {die.height():.3f} um"
else:
    size_text = f"window ({window.left:.3f}, {window.bottom:.3f}) to ({window.right:.3f}, {window.top:.3f}) um"

right = window.width() - 2 * EDGE * px
rows  = []
for group in (items, [("bar", bar_text), (None, size_text)]):
    rows.append([])
    x = 0.0
    for kind, text in group:
        lead = {None: 0.0, "bar": bar + 6 * px}.get(kind, (SWATCH + 6) * px)
        width = lead + text_box(text, size).width()
        if rows[-1] and x + width > right:
            rows.append([])
            x = 0.0
        rows[-1].append((x, kind, text))
        x += width + ITEM_GAP * px

strip = len(rows) * row + EDGE * px
for number, entries in enumerate(rows):
    middle = window.bottom - EDGE * px / 2 - (number + 0.5) * row
    for offset, kind, text in entries:
        left = window.left + EDGE * px + offset
        if kind == "bar":
            half = BAR_HEIGHT * px / 2
            top.shapes(ink_layer).insert(pya.DBox(left, middle - half, left + bar, middle + half))
            for end in (left, left + bar - 1.5 * px):
                top.shapes(ink_layer).insert(pya.DBox(end, middle - 4 * px, end + 1.5 * px, middle + 4 * px))
            left += bar + 6 * px
        elif kind is not None:
            swatch = pya.DBox(left, middle - SWATCH * px / 2, left + SWATCH * px, middle + SWATCH * px / 2)
            top.shapes(kind).insert(swatch)
            if kind in (start_layer, clock_layer, added_layer):
                top.shapes(frame_layer).insert(swatch)
            left += (SWATCH + 6) * px
        extent = text_box(text, size)
        write(text, size, left, middle - (extent.height() / 2))

top.shapes(frame_layer).insert(window.enlarged(pya.DVector(-0.5 * px, -0.5 * px)))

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


# Outlines part the cells only where a cell row is several pixels high.
# Further out they would cover the fill.
outlined = min(box.height() for _, box in added) >= OUTLINE_FROM * px

# Later layers are drawn over earlier ones. Text takes the view's text
# colour, and the white frame of its layer hides the origin dots.
add_layer(halo_layer,   0xffffff,       KEEPOUT_COLOUR)
add_layer(keep_layer,   KEEPOUT_COLOUR, KEEPOUT_COLOUR, pattern=5, width=2)
add_layer(macro_layer,  0xf4f4f4,       MACRO_COLOUR, width=2)
add_layer(start_layer,  START_COLOUR,   0xffffff if outlined else START_COLOUR)
add_layer(clock_layer,  CLOCK_COLOUR,   CLOCK_COLOUR)
add_layer(added_layer,  ADDED_COLOUR,   0x7a0000 if outlined else ADDED_COLOUR)
add_layer(leader_layer, LEADER_COLOUR,  LEADER_COLOUR)
add_layer(patch_layer,  0xffffff,       LEADER_COLOUR)
add_layer(ink_layer,    INK_COLOUR,     INK_COLOUR)
add_layer(frame_layer,  INK_COLOUR,     INK_COLOUR, pattern=1)
add_layer(text_layer,   0xffffff,       0xffffff)

# ------------------------------------------------------------------
# Image
# ------------------------------------------------------------------
extent = pya.DBox(window.left, window.bottom - strip, window.right, window.top)
height = round(extent.height() / px)
view.max_hier()
view.zoom_box(extent)
view.save_image_with_options(png, WIDTH, height, 0, 2, 0, extent, False)
print(f"eco_picture: {png}, {len(added)} listed cells, {len(shown)} in a window of "
      f"{window.width():.1f} x {window.height():.1f} um, {len(chosen)} labelled")
if hidden:
    left_out = [shorts[number] for number in range(len(shown)) if number not in chosen]
    print(f"eco_picture: no room for the labels of {', '.join(left_out)}")
