# ------------------------------------------------------------------
# layout_picture.py
# PNG of the placed cells coloured by unit
# ------------------------------------------------------------------
# Run as: klayout -zz -rd units=TSV -rd png=FILE -r layout_picture.py
# Optional: -rd width=PIXELS, -rd height=PIXELS

import sys

import pya

UNITS = [
    ("cancellation", "lane cancellation",                   0x1f77b4),
    ("correlator",   "correlator",                          0xff7f0e),
    ("sequencing",   "selector and sequencer",              0x2ca02c),
    ("ingress",      "ingress and pilot generator",         0xd62728),
    ("egress",       "egress",                              0x9467bd),
    ("registers",    "registers",                           0x8c564b),
    ("sram",         "SRAM wrappers",                       0xe377c2),
    ("clock",        "clock tree",                          0x111111),
    ("other",        "other (taps, fill, hold buffers)",    0xdcdcdc),
]
MACRO_COLOUR   = 0x505050
KEEPOUT_COLOUR = 0xc00000
WIDTH          = int(globals().get("width", 900))
FONT           = 2

# Sizes in pixels of the PNG
TEXT_SIZE      = 13
MIN_TEXT_SIZE  = 7
ROW_PITCH      = 21
SWATCH         = 11
SWATCH_GAP     = 6
LEGEND_GAP     = 14
EDGE           = 6
MACRO_PAD      = 4


def fail(message):
    # Print first: KLayout drops the text of a SystemExit and ends with 0.
    print(f"layout_picture: {message}", flush=True)
    sys.exit(1)


# ------------------------------------------------------------------
# Unit table
# ------------------------------------------------------------------
shapes = {name: [] for name, _, _ in UNITS}
macros = []
die = keepout = halo = None
with open(units) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "unit", "x1", "y1", "x2", "y2"]:
        fail(f"unexpected header in {units}: {header}")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{units} line {number} not understood: {line.strip()}")
        name, unit = fields[:2]
        try:
            box = pya.DBox(*(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{units} line {number} not understood: {line.strip()}")
        if unit == "die":
            die = box
        elif unit == "keepout":
            keepout = box
        elif unit == "halo":
            halo = box
        elif unit == "macro":
            macros.append((name, box))
        elif unit in shapes:
            shapes[unit].append(box)
        else:
            fail(f"{units} line {number} has unknown unit '{unit}'")
if die is None or keepout is None or halo is None or not macros:
    fail(f"{units} lacks the die, the keep-out or the macros")
if die.width() <= 0 or die.height() <= 0:
    fail(f"empty die {die} in {units}")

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
top = layout.create_cell("zaniah_units")
view.cellview(index).cell = top

layers = {}
for number, (name, _, _) in enumerate(UNITS, start=1):
    layers[name] = layout.layer(number, 0)
    for box in shapes[name]:
        top.shapes(layers[name]).insert(box)

outline_layer = layout.layer(20, 0)
macro_layer   = layout.layer(21, 0)
keepout_layer = layout.layer(22, 0)
halo_layer    = layout.layer(23, 0)
text_layer    = layout.layer(24, 0)

text_info = pya.TextInfo(view)
text_info.border = 0


def text_shape(text, size, rotation=0, x=0.0, y=0.0):
    shape = pya.DText(text, pya.DTrans(rotation, False, x, y))
    shape.size = size
    shape.font = FONT
    return shape


def text_box(text, size, rotation=0):
    return text_info.bbox(text_shape(text, size, rotation))


def write(text, size, left, bottom, rotation=0):
    extent = text_box(text, size, rotation)
    shape = text_shape(text, size, rotation, left - extent.left, bottom - extent.bottom)
    top.shapes(text_layer).insert(shape)
    return extent.moved(pya.DVector(left - extent.left, bottom - extent.bottom))


# ------------------------------------------------------------------
# Scale
# ------------------------------------------------------------------
# The legend column keeps its size in pixels, so the die takes the
# rest of the width whatever its size in um.
entries  = [(layers[name], text) for name, text, _ in UNITS]
entries += [(macro_layer, "SRAM macro"), (keepout_layer, "monitor keep-out"), (halo_layer, "keep-out halo")]
die_text = f"die {die.width():.3f} x {die.height():.3f} um"

# Text boxes scale with the text size, so one measure at size 1 serves.
plain_texts  = [die_text, f"{len(macros)} macro names not shown"]
legend_width = max([SWATCH + SWATCH_GAP + text_box(text, 1.0).width() * TEXT_SIZE for _, text in entries]
                   + [text_box(text, 1.0).width() * TEXT_SIZE for text in plain_texts])
die_pixels = WIDTH - 2 * EDGE - LEGEND_GAP - legend_width
if die_pixels < WIDTH / 3:
    fail(f"width {WIDTH} leaves {die_pixels:.0f} pixels for the die")
px = die.width() / die_pixels

# ------------------------------------------------------------------
# Die and macros
# ------------------------------------------------------------------
top.shapes(outline_layer).insert(die)
top.shapes(keepout_layer).insert(keepout)
top.shapes(halo_layer).insert(halo)

# SRAM names run up the macro, which is far taller than wide. A name
# that does not fit is set smaller, down to MIN_TEXT_SIZE, then left out.
written, unnamed = [], []
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    short = name.split(".")[0]
    unit_box = text_box(short, 1.0, rotation=1)
    pad  = 2 * MACRO_PAD * px
    size = min(TEXT_SIZE * px, (box.height() - pad) / unit_box.height(), (box.width() - pad) / unit_box.width())
    if size < MIN_TEXT_SIZE * px:
        unnamed.append(short)
        continue
    extent = text_box(short, size, rotation=1)
    left = box.center().x - extent.width() / 2
    written.append(write(short, size, left, box.bottom + MACRO_PAD * px, rotation=1))

# ------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------
# One column to the east of the die, from the top down, with the die
# size under the last entry.
if unnamed:
    entries.append((None, f"{len(unnamed)} macro name{'s' if len(unnamed) != 1 else ''} not shown"))
legend_x = die.right + LEGEND_GAP * px
size     = TEXT_SIZE * px
y        = die.top
for layer, text in entries + [(None, ""), (None, die_text)]:
    middle = y - ROW_PITCH * px / 2
    left = legend_x
    if layer is not None:
        top.shapes(layer).insert(pya.DBox(left, middle - SWATCH * px / 2, left + SWATCH * px, middle + SWATCH * px / 2))
        left += (SWATCH + SWATCH_GAP) * px
    if text:
        written.append(write(text, size, left, middle - text_box(text, size).height() / 2))
    y -= ROW_PITCH * px

for number, first in enumerate(written):
    if any(first.overlaps(second) for second in written[number + 1:]):
        fail(f"text at {first} would cover other text")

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


# Layers further down the list are drawn over those above them, so
# the fill of other cells comes first and outlines and text last.
for name, _, colour in reversed(UNITS):
    add_layer(layers[name], colour, colour)
add_layer(halo_layer,    0xffffff, KEEPOUT_COLOUR)
add_layer(keepout_layer, KEEPOUT_COLOUR, KEEPOUT_COLOUR, pattern=5, width=2)
add_layer(macro_layer,   0xf4f4f4, MACRO_COLOUR, width=2)
add_layer(outline_layer, 0x000000, 0x000000, pattern=1, width=2)

# Text takes the view's text colour. The white frame of its layer hides
# the dot that the view draws at each text origin.
add_layer(text_layer,    0xffffff, 0xffffff)

# ------------------------------------------------------------------
# Image
# ------------------------------------------------------------------
extent = pya.DBox(die.left - EDGE * px, min(die.bottom, y) - EDGE * px, legend_x + legend_width * px + EDGE * px,
                  die.top + EDGE * px)
height = round(extent.height() / px)
if "height" in globals():
    # A fixed height pads the picture at top and bottom to keep the scale.
    height = int(globals()["height"])
    if height * px < extent.height():
        fail(f"height {height} is less than the {round(extent.height() / px)} pixels the picture needs")
    extent = extent.enlarged(pya.DVector(0, (height * px - extent.height()) / 2))
view.max_hier()
view.zoom_box(extent)
view.save_image_with_options(png, WIDTH, height, 0, 2, 0, extent, False)
print(f"layout_picture: {png}, {sum(len(boxes) for boxes in shapes.values())} cells, {len(macros)} macros, "
      f"{die_text}")
if unnamed:
    print(f"layout_picture: no room for the names of {', '.join(unnamed)}")
