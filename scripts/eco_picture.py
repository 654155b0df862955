# ------------------------------------------------------------------
# eco_picture.py
# PNG of the ECO's cells among the placed cells
# ------------------------------------------------------------------
# Run as: klayout -zz -rd units=TSV -rd cells=TSV -rd png=FILE -r eco_picture.py
# Optional: -rd box=X1,Y1,X2,Y2 (um) for a fixed window, -rd labels=0

import sys

import pya

START_COLOUR = 0xc8c8c8
CLOCK_COLOUR = 0x111111
ADDED_COLOUR = 0xd62728
MARGIN       = 6.0
TEXT_SIZE    = 0.45
WIDTH        = int(globals().get("width", 900))
LABELS       = globals().get("labels", "1") != "0"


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

start, clock, added = [], [], []
with open(units) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "unit", "x1", "y1", "x2", "y2"]:
        fail(f"unexpected header in {units}: {header}")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{units} line {number} not understood: {line.strip()}")
        name, unit = fields[0].replace("\\", ""), fields[1]
        if unit in ("die", "keepout", "halo", "macro"):
            continue
        shape = pya.DBox(*(float(value) for value in fields[2:]))
        if name in added_names:
            added.append((name, shape))
        elif unit == "clock":
            clock.append(shape)
        else:
            start.append(shape)
missing = added_names - {name for name, _ in added}
if missing:
    fail(f"cells not placed: {', '.join(sorted(missing))}")

window = pya.DBox()
for _, shape in added:
    window += shape
window = window.enlarged(pya.DVector(MARGIN, MARGIN))
if "box" in globals():
    try:
        window = pya.DBox(*(float(value) for value in box.split(",")))
    except (TypeError, ValueError):
        fail(f"box {box} is not X1,Y1,X2,Y2")

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("zaniah_eco")
start_layer = layout.layer(1, 0)
clock_layer = layout.layer(2, 0)
added_layer = layout.layer(3, 0)
text_layer  = layout.layer(4, 0)
for shape in start:
    if shape.overlaps(window):
        top.shapes(start_layer).insert(shape)
for shape in clock:
    if shape.overlaps(window):
        top.shapes(clock_layer).insert(shape)
for name, cell_box in added:
    if not cell_box.overlaps(window):
        continue
    top.shapes(added_layer).insert(cell_box)
    if not LABELS:
        continue
    short = name.replace("u_sequencer.", "").replace("$_DFF_P_", "").replace("eco_", "").replace("spare_", "")
    text = pya.DText(short, pya.DTrans(1, False, cell_box.center().x + TEXT_SIZE / 2, cell_box.bottom + 0.1))
    text.size = TEXT_SIZE
    top.shapes(text_layer).insert(text)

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

for layer, colour in ((start_layer, START_COLOUR), (clock_layer, CLOCK_COLOUR), (added_layer, ADDED_COLOUR)):
    info  = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = 0xffffff if layer == start_layer else colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
info  = layout.get_info(text_layer)
props = pya.LayerPropertiesNode()
props.source = f"{info.layer}/{info.datatype}@1"
props.fill_color = 0xffffff
props.frame_color = 0xffffff
view.insert_layer(view.end_layers(), props)

height = round(WIDTH * window.height() / window.width())
view.max_hier()
view.zoom_box(window)
view.save_image_with_options(png, WIDTH, height, 0, 2, 0, pya.DBox(), False)
print(f"eco_picture: {png}, {len(added)} added cells in a window of {window.width():.1f} x {window.height():.1f} um")
