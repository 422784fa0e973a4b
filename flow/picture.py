# ============================================================================
# picture.py : floorplan picture of a DEF, cells tinted by unit
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
# A cell's unit is the top-level instance in its name, as in the unit count
# of the flow. Cells without one were added by the flow (buffers, hold cells,
# the clock tree). Taps and fillers are left out.
UNITS = [
    ("u_detect",     "#59a14f"),
    ("u_alloc",      "#8cd17d"),
    ("u_engine",     "#4e79a7"),
    ("gen_pulse[0]", "#f28e2b"),
    ("gen_pulse[1]", "#e15759"),
    ("gen_pulse[2]", "#b07aa1"),
    ("u_delay",      "#9c755f"),
    ("u_output",     "#76b7b2"),
    ("u_config",     "#edc948"),
    ("u_ring_if",    "#17becf"),
    ("u_cmd_fifo",   "#ff9da7"),
    ("u_rsp_fifo",   "#d37295"),
    ("resets",       "#393b79"),
    ("top level",    "#a0a0a0"),
]
RESET_UNITS = ("u_clk_reset", "u_ring_reset", "u_ring_reset_to_core", "u_core_reset_to_ring")
PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MARK        = "#d000d0"
MACRO_FRAME = "#202020"
KEEPOUT     = "#c00000"
CONGESTION  = "#ff00ff"
CHANNEL     = "#404040"
PIN         = "#000000"
WIRE        = "#dcdcdc"
TEXT        = "#000000"
BACKGROUND  = "#ffffff"

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def unit_of(name):
    head = name.split(".")[0]
    if "." not in name:
        return "top level"
    if head in RESET_UNITS:
        return "resets"
    return head


def lighter(colour, share):
    value = int(colour[1:], 16)
    channels = [(value >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(c + (255 - c) * share) for c in channels]
    return "#%02x%02x%02x" % tuple(mixed)


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width",  type=int, default=1000)
parser.add_argument("--wires",  action="store_true")
parser.add_argument("--labels", action="store_true")
parser.add_argument("--title",  default="")
parser.add_argument("--mark",   default="",
                    help="record whose 'spare ROLE CELL NAME' lines, or a macro gate report, name cells to ring")
parser.add_argument("--mark-label", default="marked cells")
parser.add_argument("--congestion", default="",
                    help="global route congestion report whose overflowing gcell edges are drawn")
parser.add_argument("--density", type=float, default=0.0,
                    help="draw the cell density in square bins of this many um in place of the units")
args = parser.parse_args()

if not os.path.isfile(args.def_file):
    sys.exit("picture: no DEF at " + args.def_file)

# ----------------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------------
if "PLATFORM_DIR" not in os.environ:
    sys.exit("picture: PLATFORM_DIR is not set")
lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
lef_files = [os.path.join(lef_dir, name) for name in
             ["asap7_tech_1x_201209.lef",
              "asap7sc7p5t_28_L_1x_220121a.lef",
              "asap7sc7p5t_28_SL_1x_220121a.lef",
              "fakeram7_256x32.lef",
              "fakeram7_256x34.lef",
              "fakeram7_128x64.lef",
              "fakeregfile_128x64.lef"]]
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit("picture: no LEF at " + path)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.instance_property_name = "name"
config.pin_property_name = "pin"
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_routing = args.wires
config.produce_via_geometry = False
options.lefdef_config = config

source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()
dbu = source.dbu

# The component count in the header guards against a partial read.
with open(args.def_file) as handle:
    declared = None
    for line in handle:
        found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
        if found:
            declared = int(found.group(1))
            break
if declared is None:
    sys.exit("picture: no COMPONENTS section in " + args.def_file)


def layer_of(name):
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            return index
    return None


def region_of(name):
    index = layer_of(name)
    return db.Region(top.shapes(index)) if index is not None else db.Region()


outline = layer_of("OUTLINE")
die = db.Region(top.shapes(outline)).bbox() if outline is not None else db.Box()
if die.empty():
    sys.exit("picture: no die area in " + args.def_file)

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------
# Anything taller than two rows is a macro.
row_height = round(0.27 / dbu)
outlines = {}
unit_boxes = {unit: [] for unit, _ in UNITS}
macros = []
placed = 0
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    placed += 1
    master = instance.cell
    if PHYSICAL.match(master.name):
        continue
    if master.cell_index() not in outlines:
        outlines[master.cell_index()] = master.bbox_per_layer(outline)
    box = outlines[master.cell_index()].transformed(instance.trans)
    unit = unit_of(name)
    if unit not in unit_boxes:
        sys.exit("picture: no colour for unit %s (cell %s)" % (unit, name))
    if box.height() > 2 * row_height:
        macros.append((name, unit, box))
    else:
        unit_boxes[unit].append(box)

# Cells to ring, by name: the used spares of a metal change's record, or the
# gates of the placement's macro gate report
marked_names = set()
if args.mark:
    with open(args.mark) as handle:
        for line in handle:
            found = (re.match(r"^spare\s+\S+\s+\S+\s+(\S+)", line)
                     or re.match(r"^\S+\s+(\S+\.u_clock_gate\.\S+)\s", line))
            if found:
                marked_names.add(found.group(1).replace("\\", ""))
    if not marked_names:
        sys.exit("picture: no cells to mark in " + args.mark)
marked = []
for instance in top.each_inst():
    # Names are compared without their escapes, which the reader may drop
    if str(instance.property("name")).replace("\\", "") in marked_names:
        marked.append(instance.bbox())
if len(marked) != len(marked_names):
    sys.exit("picture: %d of the %d cells to mark are in %s" % (len(marked), len(marked_names), args.def_file))

# Overflowing gcell edges of a global route's congestion report, each with
# its box in um
congested = []
if args.congestion:
    if not os.path.isfile(args.congestion):
        sys.exit("picture: no congestion report at " + args.congestion)
    with open(args.congestion) as handle:
        for line in handle:
            found = re.match(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if found:
                lx, ly, ux, uy = (round(float(value) / dbu) for value in found.groups())
                congested.append(db.Box(lx, ly, ux, uy))
            elif line.startswith("violation type:") or not line.strip() or line.startswith("\t"):
                continue
            else:
                sys.exit("picture: unread line in %s: %s" % (args.congestion, line.rstrip()))

# Cell density: standard-cell area over the free area of each bin, cells
# counted at their centres, macros taken off the free area
DENSITY_CLASSES = [(0.0, "#e8f1fa", "under 40%"), (0.4, "#a6c8e6", "40 to 55%"), (0.55, "#5b9bd5", "55 to 70%"),
                   (0.7, "#f0a030", "70 to 85%"), (0.85, "#c00000", "85% and over")]
density_bins = {label: [] for _, _, label in DENSITY_CLASSES}
if args.density > 0:
    step_dbu = round(args.density / dbu)
    cell_area = {}
    for unit in unit_boxes:
        for box in unit_boxes[unit]:
            key = ((box.center().x - die.left) // step_dbu, (box.center().y - die.bottom) // step_dbu)
            cell_area[key] = cell_area.get(key, 0.0) + box.area()
    macro_region = db.Region([box for _, _, box in macros])
    for ix in range((die.width() + step_dbu - 1) // step_dbu):
        for iy in range((die.height() + step_dbu - 1) // step_dbu):
            bin_box = db.Box(die.left + ix * step_dbu, die.bottom + iy * step_dbu,
                             min(die.right, die.left + (ix + 1) * step_dbu), min(die.top, die.bottom + (iy + 1) * step_dbu))
            free = bin_box.area() - (macro_region & db.Region(bin_box)).area()
            if free < 0.25 * bin_box.area():
                continue
            share = cell_area.get((ix, iy), 0.0) / free
            label = [label for low, _, label in DENSITY_CLASSES if share >= low][-1]
            density_bins[label].append(bin_box)

if placed != declared:
    sys.exit("picture: read %d of the %d components" % (placed, declared))
if not macros:
    sys.exit("picture: no macros in " + args.def_file)

# ----------------------------------------------------------------------------
# Keep-out and blocked channels
# ----------------------------------------------------------------------------
# The keep-out is where every signal layer is obstructed. Placement blockages
# outside it are the channels between macro columns.
keepout = region_of(ROUTING_LAYERS[0] + ".BLK")
for layer in ROUTING_LAYERS[1:]:
    keepout &= region_of(layer + ".BLK")
keepout.merge()
if keepout.is_empty():
    sys.exit("picture: no keep-out on %s in %s" % ("-".join(ROUTING_LAYERS), args.def_file))
channels = region_of("PLACEMENT_BLK") - keepout

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins are grouped by name for their labels: the buses by prefix, the rest
# by their own name.
pin_groups = {}
for layer in ROUTING_LAYERS:
    index = layer_of(layer + ".PIN")
    if index is None:
        continue
    for shape in top.shapes(index).each():
        name = shape.property("pin")
        if name is None:
            continue
        name = str(name)
        bus = re.match(r"^(in|out|scan|ring)_", name)
        group = bus.group(1) + "_*" if bus else re.sub(r"\[\d+\]$", "", name)
        pin_groups.setdefault(group, []).append(shape.bbox())
if not pin_groups:
    sys.exit("picture: no signal pins in " + args.def_file)

# ----------------------------------------------------------------------------
# Scale
# ----------------------------------------------------------------------------
# Sizes are set in pixels of a picture 1000 wide and scale with the width.
# The legend's column and the pin labels take the room beside the die.
extras = (["macro", "blocked channel", "keep-out", "pin"] + ([args.mark_label] if marked else [])
          + (["overflow (%d gcell edges)" % len(congested)] if args.congestion else []))
if args.density > 0:
    legend_labels = ["cells " + label for _, _, label in DENSITY_CLASSES] + extras
else:
    legend_labels = [unit for unit, _ in UNITS if unit_boxes[unit]] + extras
legend_pixels = 12 * (3.5 + 0.85 * max(len(label) for label in legend_labels))
scale = die.width() * dbu / (1000 - legend_pixels - 100)
size = 14 * scale
tick = round(8 * scale / dbu)
girth = round(max(0.6, 1.2 * scale) / 2 / dbu)

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
styles = []


def new_layer(fill, frame, dither=0, width=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame, dither, width))
    return index


def um(value):
    return round(value / dbu)


# Labels wait in a list until the picture's extent is known.
texts = []


def text(string, x, y, size, rotate=False, anchor="left"):
    halign = {"left": db.DText.HAlignLeft, "centre": db.DText.HAlignCenter, "right": db.DText.HAlignRight}[anchor]
    texts.append((string, x * dbu, y * dbu, size, rotate, halign))


def text_length(string, size):
    return um(0.85 * size * len(string))


# Layers are drawn in the order made, the last on top.
if args.wires:
    wire_layer = new_layer(WIRE, WIRE)
    for layer in ROUTING_LAYERS:
        index = layer_of(layer)
        if index is not None:
            canvas.shapes(wire_layer).insert(db.Region(top.shapes(index)))

unit_layer = {}
density_layer = {}
if args.density > 0:
    for _, colour, label in DENSITY_CLASSES:
        density_layer[label] = new_layer(colour, colour)
        canvas.shapes(density_layer[label]).insert(db.Region(density_bins[label]).merged())
else:
    for unit, colour in UNITS:
        unit_layer[unit] = new_layer(colour, colour)
        canvas.shapes(unit_layer[unit]).insert(db.Region(unit_boxes[unit]).merged())

macro_layer = {}
for unit, colour in UNITS:
    macro_layer[unit] = new_layer(lighter(colour, 0.65) if args.density <= 0 else "#e0e0e0", MACRO_FRAME, width=2)
for name, unit, box in macros:
    canvas.shapes(macro_layer[unit]).insert(box)

channel_layer = new_layer(CHANNEL, CHANNEL, dither=5, width=1)
canvas.shapes(channel_layer).insert(channels)
keepout_layer = new_layer(KEEPOUT, KEEPOUT, dither=9, width=3)
canvas.shapes(keepout_layer).insert(keepout)

die_layer = new_layer(TEXT, TEXT, dither=1, width=1)
canvas.shapes(die_layer).insert(die)

pin_layer = new_layer(PIN, PIN)
# Each marked cell gets a ring a few microns out, so that it shows at the
# picture's scale.
mark_layer = new_layer(MARK, MARK, dither=1, width=3)
for box in marked:
    ring = db.Region(box.enlarged(um(3 * scale), um(3 * scale))) - db.Region(box.enlarged(um(2 * scale), um(2 * scale)))
    canvas.shapes(mark_layer).insert(ring)
# Overflowing gcell edges, enlarged to show at the picture's scale
congestion_layer = new_layer(CONGESTION, CONGESTION, width=2)
for box in congested:
    canvas.shapes(congestion_layer).insert(box.enlarged(um(1.5 * scale), um(1.5 * scale)))
text_layer = new_layer(BACKGROUND, BACKGROUND)

# ----------------------------------------------------------------------------
# Pin markers and labels
# ----------------------------------------------------------------------------
placed_labels = {"west": [], "east": [], "south": [], "north": []}


def edge_of(point):
    distances = {"west": point.x - die.left, "east": die.right - point.x,
                 "south": point.y - die.bottom, "north": die.top - point.y}
    return min(distances, key=distances.get)


for group, boxes in sorted(pin_groups.items(), key=lambda item: item[1][0].center().x + item[1][0].center().y):
    span = db.Box()
    for box in boxes:
        span += box
        centre = box.center()
        edge = edge_of(centre)
        if edge == "west":
            marker = db.Box(die.left - tick, centre.y - girth, die.left, centre.y + girth)
        elif edge == "east":
            marker = db.Box(die.right, centre.y - girth, die.right + tick, centre.y + girth)
        elif edge == "south":
            marker = db.Box(centre.x - girth, die.bottom - tick, centre.x + girth, die.bottom)
        else:
            marker = db.Box(centre.x - girth, die.top, centre.x + girth, die.top + tick)
        canvas.shapes(pin_layer).insert(marker)

    # A label that would run into its neighbour on the same edge moves aside
    # or one line further out.
    edge = edge_of(span.center())
    along = span.center().y if edge in ("west", "east") else span.center().x
    length = text_length(group, size)
    margin = um(size)
    choices = [(line, anchor) for line in range(4) for anchor in ("centre", "right", "left")]
    for line, anchor in choices:
        low = {"centre": along - length // 2, "right": along - length, "left": along}[anchor]
        if not any(low - margin < high and low + length + margin > other_low and line == other_line
                   for other_low, high, other_line in placed_labels[edge]):
            break
    placed_labels[edge].append((low, low + length, line))
    gap = tick + um(size * (1.0 + 1.4 * line))
    middle = low + length // 2
    if edge == "west":
        text(group, die.left - gap, middle, size, rotate=True, anchor="centre")
    elif edge == "east":
        text(group, die.right + gap, middle, size, rotate=True, anchor="centre")
    elif edge == "south":
        text(group, middle, die.bottom - gap, size, anchor="centre")
    else:
        text(group, middle, die.top + gap, size, anchor="centre")

# ----------------------------------------------------------------------------
# Macro, channel and keep-out labels
# ----------------------------------------------------------------------------
if args.labels:
    # Kernel macros take their generator's tint, so their labels leave it out.
    for name, unit, box in macros:
        parts = [part for part in name.split(".") if part not in ("u_macro", "u_pulse_gen")]
        label = parts[-1].removeprefix("u_")
        if label == "ram":
            label = unit.removeprefix("u_") + " ram"
        width = box.width() * dbu
        height = box.height() * dbu
        flat = min(0.8 * width / (0.85 * len(label)), 0.5 * height)
        upright = min(0.8 * height / (0.85 * len(label)), 0.5 * width)
        text(label, box.center().x, box.center().y, min(9 * scale, max(flat, upright)),
             rotate=upright > flat, anchor="centre")

    for polygon in channels.each():
        box = polygon.bbox()
        text("blocked", box.center().x, box.center().y, 9 * scale, rotate=True, anchor="centre")

box = keepout.bbox()
note = "no cells, no M1-M7"
note_size = min(size, box.width() * dbu * 0.85 / (0.85 * len(note)))
text("PLL keep-out", box.center().x, box.center().y + um(note_size), note_size * 1.2, anchor="centre")
text(note, box.center().x, box.center().y - um(note_size), note_size, anchor="centre")

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
# One column east of the die, the scale bar and title below it
extra_layers = ([macro_layer["top level"], channel_layer, keepout_layer, pin_layer] + ([mark_layer] if marked else [])
                + ([congestion_layer] if args.congestion else []))
if args.density > 0:
    layers = [density_layer[label] for _, _, label in DENSITY_CLASSES] + extra_layers
else:
    layers = [unit_layer[unit] for unit, _ in UNITS if unit_boxes[unit]] + extra_layers
legend_size = 12 * scale
swatch = um(legend_size)
step = um(legend_size * 1.6)
x = die.right + tick + um(size * 3.5)
y = die.top - swatch // 2
for label, layer in zip(legend_labels, layers):
    canvas.shapes(layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    text(label, x + swatch + um(legend_size * 0.6), y, legend_size)
    y -= step

y -= step // 2
bar = um(max(length for length in (10.0, 20.0, 50.0) if length < legend_pixels * scale * 0.6))
canvas.shapes(pin_layer).insert(db.Box(x, y - um(scale), x + bar, y + um(scale)))
text("%d um" % round(bar * dbu), x + bar + um(legend_size * 0.6), y, legend_size)
if args.title:
    text(args.title, x, y - step, legend_size)

# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------
extent = canvas.bbox()
for string, label_x, label_y, label_size, rotate, halign in texts:
    length = text_length(string, label_size) * dbu
    start = {db.DText.HAlignLeft: 0.0, db.DText.HAlignCenter: -length / 2, db.DText.HAlignRight: -length}[halign]
    mark = db.DBox(start, -0.8 * label_size, start + length, 0.8 * label_size)
    if rotate:
        mark = mark.transformed(db.DTrans(db.DTrans.R90))
    mark = mark.moved(label_x, label_y)
    extent += db.Box(um(mark.left), um(mark.bottom), um(mark.right), um(mark.top))
extent = extent.enlarged(um(10 * scale), um(10 * scale))
target = db.DBox(extent.left * dbu, extent.bottom * dbu, extent.right * dbu, extent.top * dbu)
height = round(args.width * target.height() / target.width())

# The stick font draws one pixel wide, so each label is laid three times
# across a pixel of the oversampled picture to read as bold.
oversampling = 2
pixel = target.width() / (args.width * oversampling)
for string, label_x, label_y, label_size, rotate, halign in texts:
    for dx in (0, 1, 2):
        for dy in (0, 1, 2):
            label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0,
                                                db.DVector(label_x + dx * pixel, label_y + dy * pixel)))
            label.size = label_size
            label.halign = halign
            label.valign = db.DText.VAlignCenter
            canvas.shapes(text_layer).insert(label)

view = lay.LayoutView()
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
for number, fill, frame, dither, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", TEXT)
view.set_config("text-lazy-rendering", "false")

partial = args.png_file + ".part.png"
view.save_image_with_options(partial, args.width, height, 1, oversampling, 0, target, False)

# Generated-file note, as a text chunk after the PNG header
with open(partial, "rb") as handle:
    image = handle.read()
note = b"Comment\0Generated by flow/picture.py from " + os.path.basename(args.def_file).encode() + b", not edited by hand"
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 8 + struct.unpack(">I", image[8:12])[0] + 4
with open(partial, "wb") as handle:
    handle.write(image[:header_end] + chunk + image[header_end:])
os.replace(partial, args.png_file)
print("picture: %s, %d x %d, %d cells, %d macros" % (args.png_file, args.width, height, placed, len(macros)))
