# ------------------------------------------------------------------
# layout_picture.py
# PNG of the placed cells coloured by unit
# ------------------------------------------------------------------
# Run as: klayout -zz -rd units=TSV -rd png=FILE -r layout_picture.py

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

WIDTH      = int(globals().get("width", 900))
TEXT_SIZE  = 3.6
LEGEND_GAP = 4.0
ROW_PITCH  = 7.0
SWATCH     = 4.0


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
        box = pya.DBox(*(float(value) for value in fields[2:]))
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

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("zaniah_units")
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



def label(text, x, y, rotation=0):
    shape = pya.DText(text, pya.DTrans(rotation, False, x, y))
    shape.size = TEXT_SIZE
    shape.font = 2
    top.shapes(text_layer).insert(shape)


top.shapes(outline_layer).insert(die)
top.shapes(keepout_layer).insert(keepout)
top.shapes(halo_layer).insert(halo)

# SRAM names run up the macro, which is far taller than wide.
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    label(name.split(".")[0], box.center().x + TEXT_SIZE / 2, box.bottom + 4.0, rotation=1)

# ------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------
# One column to the east of the die, from the top down.
legend_x = die.right + LEGEND_GAP
entries  = [(layers[name], text) for name, text, _ in UNITS]
entries += [(macro_layer, "SRAM macro"), (keepout_layer, "monitor keep-out"), (halo_layer, "keep-out halo")]
y = die.top - SWATCH
for layer, text in entries:
    top.shapes(layer).insert(pya.DBox(legend_x, y, legend_x + SWATCH, y + SWATCH))
    label(text, legend_x + SWATCH + 1.5, y + 0.2)
    y -= ROW_PITCH
label(f"die {die.width():.3f} x {die.height():.3f} um", legend_x, die.bottom)

# ------------------------------------------------------------------
# View
# ------------------------------------------------------------------
view = pya.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("apply-text-trans", "true"), ("text-color", "#000000"), ("default-text-size", str(TEXT_SIZE))]:
    view.set_config(key, value)
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()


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

extent = pya.DBox(die.left - 2.0, die.bottom - 2.0, legend_x + 90.0, die.top + 2.0)
height = int(globals().get("height", round(WIDTH * extent.height() / extent.width())))
view.max_hier()
view.zoom_box(extent)
view.save_image_with_options(png, WIDTH, height, 0, 2, 0, pya.DBox(), False)
print(f"layout_picture: {png}, {sum(len(boxes) for boxes in shapes.values())} cells, {len(macros)} macros")
