# ------------------------------------------------------------------
# power_picture.py
# PNG of the power map and its hottest window
# ------------------------------------------------------------------
# Run as: klayout -zz -rd def_file=FILE -rd power=TSV -rd lefs="FILES"
#         -rd settings=flow/settings.tcl -rd png=FILE -r power_picture.py

import math
import re
import sys

import pya

WINDOW_UM = 20.0
STEP_UM   = 2.0

# Colours are blended by hue, so the hue only falls along the scale, to
# avoid a detour through green and blue.
SCALE = [(0.00, 0xffffff), (0.08, 0xffffcc), (0.18, 0xffeda0), (0.25, 0xfed976), (0.35, 0xfeb24c),
         (0.45, 0xfd8d3c), (0.55, 0xfc4e2a), (0.70, 0xe31a1a), (0.85, 0xb00000), (1.00, 0x600000)]
WINDOW_COLOUR  = 0x0050ff
OUTLINE_COLOUR = 0x303030

WIDTH     = int(globals().get("width", 900))
TEXT_SIZE = 3.6
SWATCH    = 4.0


def fail(message):
    # Print first: KLayout drops the text of a SystemExit and ends with 0.
    print(f"power_picture: {message}", flush=True)
    sys.exit(1)


def setting(text, name):
    match = re.search(rf"^set\s+{name}\s+([0-9.]+)", text, re.M)
    if not match:
        fail(f"no {name} in {settings}")
    return float(match.group(1))


# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
sizes  = {}
blocks = set()
for lef in lefs.split():
    master = None
    with open(lef) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and words[:2] == ["END", master]:
                master = None
if not sizes:
    fail(f"no cell sizes in '{lefs}'")

with open(settings) as channel:
    text = channel.read()
monitor_halo = setting(text, "monitor_halo")

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# Components are kept in the order of the file, which is the order in
# which the hot-spot check adds them up, so both find the same window.
dbu        = None
die        = None
halo       = None
components = []
placement  = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
with open(def_file) as channel:
    section = None
    statement = ""
    for line in channel:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        words = statement.split()
        if section == "COMPONENTS":
            match = placement.search(statement)
            if not match:
                fail(f"component without a place: {statement.strip()}")
            components.append((words[1].replace("\\", ""), words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
        elif words[1] == "PLACEMENT" and "RECT" in words and "SOFT" not in words:
            start = words.index("RECT")
            halo = [int(words[start + 2]), int(words[start + 3]), int(words[start + 6]), int(words[start + 7])]
        statement = ""
if dbu is None or die is None or not components:
    fail("no units, die or components in the DEF")
if halo is None:
    fail("no placement blockage for the monitor in the DEF")

# ------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------
watts_of = {}
with open(power) as table:
    header = table.readline().rstrip("\n")
    if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"unexpected header in {power}: {header}")
    for number, line in enumerate(table, start=2):
        try:
            name, _, _, _, _, watts = line.rstrip("\n").split("\t")
            watts_of[name] = float(watts)
        except ValueError:
            fail(f"{power} line {number} not understood: {line.strip()}")

# ------------------------------------------------------------------
# Power map
# ------------------------------------------------------------------
# The same arithmetic as the hot-spot check, in the same order, so
# that a tie between two windows falls the same way.
x0      = die[0] / float(dbu)
y0      = die[1] / float(dbu)
span_x  = (die[2] - die[0]) / float(dbu)
span_y  = (die[3] - die[1]) / float(dbu)
columns = int(math.ceil(span_x / STEP_UM))
rows    = int(math.ceil(span_y / STEP_UM))
grid    = [0.0] * (columns * rows)

macros = []
found  = 0
total  = 0.0
for name, master, x, y, orient in components:
    if master not in sizes:
        fail(f"no LEF size for {master} of {name}")
    size_x, size_y = (round(value * dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    if master in blocks:
        macros.append((name, pya.DBox(x / dbu, y / dbu, (x + size_x) / dbu, (y + size_y) / dbu)))
    if name not in watts_of:
        continue
    watts = watts_of.pop(name)
    found += 1
    total += watts
    ax = x / float(dbu) - x0
    bx = (x + size_x) / float(dbu) - x0
    ay = y / float(dbu) - y0
    by = (y + size_y) / float(dbu) - y0
    area = max((bx - ax) * (by - ay), 1e-9)
    for column in range(int(ax / STEP_UM), min(columns - 1, int(bx / STEP_UM)) + 1):
        overlap_x = min(bx, (column + 1) * STEP_UM) - max(ax, column * STEP_UM)
        if overlap_x <= 0:
            continue
        for row in range(int(ay / STEP_UM), min(rows - 1, int(by / STEP_UM)) + 1):
            overlap_y = min(by, (row + 1) * STEP_UM) - max(ay, row * STEP_UM)
            if overlap_y <= 0:
                continue
            grid[row * columns + column] += watts * overlap_x * overlap_y / area
if watts_of:
    fail(f"{len(watts_of)} instances of the power table are not in the layout, first {next(iter(watts_of))}")
if found == 0 or total <= 0:
    fail(f"no instance power found in {power}")

# ------------------------------------------------------------------
# Hottest window
# ------------------------------------------------------------------
span = int(round(WINDOW_UM / STEP_UM))
best = -1.0
for row in range(rows - span + 1):
    for column in range(columns - span + 1):
        window = 0.0
        for r in range(row, row + span):
            start = r * columns + column
            window += sum(grid[start:start + span])
        if window > best:
            best, best_x, best_y = window, x0 + column * STEP_UM, y0 + row * STEP_UM

print(f"power_picture: {found} instances, {total * 1e3:.3f} mW")
print(f"power_picture: hottest window ({best_x:.1f} {best_y:.1f}) to ({best_x + WINDOW_UM:.1f} {best_y + WINDOW_UM:.1f}) um "
      f"holds {best * 1e3:.3f} mW")

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
# The scale ends at a round figure at or above the hottest square.
peak_mw  = max(grid) * 1e3
exponent = math.floor(math.log10(peak_mw))
tick_mw  = next(step * 10 ** exponent for step in (0.1, 0.2, 0.25, 0.5, 1.0) if peak_mw / (step * 10 ** exponent) <= 10)
top_mw   = tick_mw * math.ceil(peak_mw / tick_mw - 1e-9)

die_box  = pya.DBox(*(value / dbu for value in die))
halo_box = pya.DBox(*(value / dbu for value in halo))
keep_box = halo_box.enlarged(-monitor_halo, -monitor_halo)
hot_box  = pya.DBox(best_x, best_y, best_x + WINDOW_UM, best_y + WINDOW_UM)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("zaniah_power")
die_layer    = layout.layer(1, 0)
macro_layer  = layout.layer(2, 0)
keep_layer   = layout.layer(3, 0)
halo_layer   = layout.layer(4, 0)
window_layer = layout.layer(5, 0)
text_layer   = layout.layer(6, 0)

top.shapes(die_layer).insert(die_box)
top.shapes(keep_layer).insert(keep_box)
top.shapes(halo_layer).insert(halo_box)
top.shapes(window_layer).insert(hot_box)
for name, box in macros:
    top.shapes(macro_layer).insert(box)


def label(text, x, y, rotation=0):
    shape = pya.DText(text, pya.DTrans(rotation, False, x, y))
    shape.size = TEXT_SIZE
    shape.font = 2
    top.shapes(text_layer).insert(shape)


# Colour bar up the east side, then the key of the outlines below it
legend_x = die_box.right + 4.0
bar_y    = die_box.top - 70.0
label("mW per 2 x 2 um square", legend_x, die_box.top - 4.0)
ticks = int(round(top_mw / tick_mw))
for tick in range(ticks + 1):
    y = bar_y + 60.0 * tick / ticks
    label(f"{tick * tick_mw:g}", legend_x + 8.0, y - TEXT_SIZE / 2)
    top.shapes(die_layer).insert(pya.DBox(legend_x + 5.0, y - 0.1, legend_x + 6.5, y + 0.1))

key = [(macro_layer, "SRAM macro"), (keep_layer, "monitor keep-out"), (halo_layer, "keep-out halo"),
       (window_layer, f"hottest {WINDOW_UM:g} x {WINDOW_UM:g} um, {best * 1e3:.2f} mW")]
y = bar_y - 12.0
for layer, text in key:
    top.shapes(layer).insert(pya.DBox(legend_x, y, legend_x + SWATCH, y + SWATCH))
    label(text, legend_x + SWATCH + 1.5, y + 0.2)
    y -= 7.0
label(f"total {total * 1e3:.1f} mW", legend_x, die_box.bottom)

# Both images are coloured by the same scale.
bar_columns = 7
bar_rows    = 100
bar_data    = [top_mw * row / (bar_rows - 1) for row in range(bar_rows) for column in range(bar_columns)]
images = [(pya.Image(columns, rows, [value * 1e3 for value in grid]), pya.DCplxTrans(STEP_UM, 0, False, x0, y0)),
          (pya.Image(bar_columns, bar_rows, bar_data), pya.DCplxTrans(60.0 / bar_rows, 0, False, legend_x, bar_y))]

view = pya.LayoutView()
for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                        ("apply-text-trans", "true"), ("text-color", "#000000"), ("default-text-size", str(TEXT_SIZE))]:
    view.set_config(name, value)
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()


def add_layer(layer, fill, frame, pattern=1, width=1):
    info  = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


add_layer(halo_layer,   OUTLINE_COLOUR, OUTLINE_COLOUR)
add_layer(keep_layer,   OUTLINE_COLOUR, OUTLINE_COLOUR, pattern=5, width=2)
add_layer(macro_layer,  OUTLINE_COLOUR, OUTLINE_COLOUR, width=2)
add_layer(window_layer, WINDOW_COLOUR, WINDOW_COLOUR, width=3)
add_layer(die_layer,    0x000000, 0x000000, width=2)

# Text takes the view's text colour. The white frame of its layer hides
# the dot that the view draws at each text origin.
add_layer(text_layer,   0xffffff, 0xffffff)

for image, trans in images:
    image.trans = trans
    image.min_value = 0.0
    image.max_value = top_mw
    mapping = image.data_mapping
    mapping.clear_colormap()
    for value, colour in SCALE:
        mapping.add_colormap_entry(value, colour)
    image.data_mapping = mapping
    view.insert_image(image)

extent = pya.DBox(die_box.left - 2.0, die_box.bottom - 2.0, legend_x + 92.0, die_box.top + 2.0)
height = int(globals().get("height", round(WIDTH * extent.height() / extent.width())))
view.max_hier()
view.zoom_box(extent)
view.save_image_with_options(png, WIDTH, height, 0, 2, 0, pya.DBox(), False)
print(f"power_picture: {png}, {columns} x {rows} squares, scale 0 to {top_mw:g} mW")
