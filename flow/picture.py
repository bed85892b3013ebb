# Routed layout picture of mfe
#
# Run as: klayout -zz -rd gds=GDS -rd lyp=LYP -rd out=PNG -r flow/picture.py

import os
import re

import pya

WIDTH = 1000
MARGIN = 4.0
LEGEND = 84

def_file = globals().get("def_file") or os.path.splitext(gds)[0] + ".def"
lef_dir = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(lyp))), "lef")

# Read the die, the regions and the macros from the DEF
# The macros are empty cells in the GDS and the fences reach it only as
# unnamed shapes, so both come from the DEF beside the GDS (or -rd
# def_file=DEF).
die = None
regions = []
macros = []
scale = 1000.0
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            x1, y1, x2, y2 = [float(v) / scale for v in re.findall(r"-?\d+", line)]
            die = pya.DBox(x1, y1, x2, y2)
        elif re.match(r"\s+- egress_\d+ \(", line):
            x1, y1, x2, y2 = [float(v) / scale for v in re.findall(r"-?\d+", line.split(None, 2)[2])[:4]]
            regions.append((line.split()[1], pya.DBox(x1, y1, x2, y2)))
        elif re.match(r"\s+- \S+ fakeram7_\w+ \+ (PLACED|FIXED)", line):
            fields = line.split()
            x, y = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line).groups()
            macros.append((fields[1].replace("\\", ""), fields[2], float(x) / scale, float(y) / scale))
        elif line.startswith("END COMPONENTS"):
            break
if die is None or not regions or not macros:
    raise RuntimeError(f"picture: no die, regions or macros in {def_file}")
print(f"picture: {len(macros)} macros and {len(regions)} regions from {def_file}")

# Size the macros from their LEF
sizes = {}
for master in {macro[1] for macro in macros}:
    with open(os.path.join(lef_dir, master + ".lef")) as stream:
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read()).groups()
    sizes[master] = (float(width), float(height))

# Load the layout
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu = layout.dbu


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def box(dbox):
    return pya.Box.from_dbox(dbox.transformed(pya.DCplxTrans(1.0 / dbu)))


# Bin the standard cells by area, leaving out vias, fill, decap and taps
BIN = 2.0
columns = int(die.width() / BIN) + 1
rows = int(die.height() / BIN) + 1
area = [0.0] * (columns * rows)
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("VIA", "FILLER", "DECAP", "TAP", "fakeram")):
        continue
    cell = inst.dbbox()
    column = min(int((cell.center().x - die.left) / BIN), columns - 1)
    row = min(int((cell.center().y - die.bottom) / BIN), rows - 1)
    area[row * columns + column] += cell.area()

# Shade the bins in five steps of density
for index, fraction in enumerate(area):
    density = fraction / (BIN * BIN)
    if density < 0.05:
        continue
    step = sum(density >= limit for limit in (0.3, 0.5, 0.65, 0.8))
    x = die.left + (index % columns) * BIN
    y = die.bottom + (index // columns) * BIN
    top.shapes(layer(1000, step)).insert(box(pya.DBox(x, y, x + BIN, y + BIN)))

# Draw the macros and the egress regions
for name, master, x, y in macros:
    width, height = sizes[master]
    kind = 1 if master == "fakeram7_64x256" else 2
    top.shapes(layer(1010, kind)).insert(box(pya.DBox(x, y, x + width, y + height)))
for name, region in regions:
    top.shapes(layer(1020)).insert(box(region))
top.shapes(layer(1050)).insert(box(die))

# Mark the signal pins by edge, drawn 1.5 um deep so that they show
pin_layers = [19, 20, 30, 40, 50, 60, 70]
pin_count = {"north": 0, "south": 0, "west": 0, "east": 0}
for number in pin_layers:
    for shape in top.shapes(layer(number, 251)).each():
        pin = shape.dbbox()
        if abs(pin.top - die.top) < 0.1:
            side, mark = "north", pya.DBox(pin.left, die.top - 1.5, pin.right, die.top)
        elif abs(pin.bottom - die.bottom) < 0.1:
            side, mark = "south", pya.DBox(pin.left, die.bottom, pin.right, die.bottom + 1.5)
        elif abs(pin.left - die.left) < 0.1:
            side, mark = "west", pya.DBox(die.left, pin.bottom, die.left + 1.5, pin.top)
        else:
            side, mark = "east", pya.DBox(die.right - 1.5, pin.bottom, die.right, pin.top)
        pin_count[side] += 1
        top.shapes(layer(1030, list(pin_count).index(side))).insert(box(mark.enlarged(0.05, 0.05)))
print("picture: signal pins " + ", ".join(f"{count} {side}" for side, count in pin_count.items()))

# Write labels as polygons, since klayout -zz has no font for the painter
font = pya.TextGenerator.default_generator()


def label(text, x, y, height, anchor="centre"):
    region = font.text(text, dbu, height / font.dheight())
    extent = region.bbox()
    if anchor == "centre":
        dx = x / dbu - extent.center().x
    else:
        dx = x / dbu - extent.left
    dy = y / dbu - extent.center().y
    top.shapes(layer(1040)).insert(region.moved(int(dx), int(dy)))


macro_row = pya.DBox()
queues = pya.DBox()
for name, master, x, y in macros:
    width, height = sizes[master]
    number = re.search(r"\[(\d+)\]", name).group(1)
    macro_row += pya.DBox(x, y, x + width, y + height)
    if master == "fakeram7_64x256":
        label(f"bank {number}", x + width / 2, y + height / 2, 3.0)
    else:
        queues += pya.DBox(x, y, x + width, y + height)
        label(f"queue {number}", x + width / 2, y + height / 2, 1.8)
fences = pya.DBox()
for name, region in regions:
    fences += region
    label(name.replace("_", " "), region.center().x, region.center().y, 1.8)

# Name the bands above and below the macro row and the centre
label("crossbar and egress flops", die.center().x, (macro_row.top + fences.bottom) / 2, 3.0)
label("allocator", queues.center().x, queues.center().y, 2.0)
label("ingress, line allocator, ring", die.center().x, (die.bottom + macro_row.bottom) / 2, 3.0)

# Lay out the legend below the die, in layout units
pixel = (die.width() + 2 * MARGIN) / WIDTH
window = pya.DBox(die.left - MARGIN, die.bottom - MARGIN - LEGEND * pixel, die.right + MARGIN, die.top + MARGIN)
height = int(round(window.height() / pixel))
legend_y = die.bottom - MARGIN - LEGEND * pixel * 0.5
entries = [
    ((1010, 1), "SRAM bank 64x256"),
    ((1010, 2), "pointer queue 64x21"),
    ((1020, 0), "egress region (fence)"),
    (None, "standard-cell density"),
    ((80, 0), "M8 strap"),
    ((90, 0), "M9 strap"),
    ((50, 0), "signal metal M3 to M7"),
    (None, None),
    ((1030, 0), "egress pins"),
    ((1030, 1), "ingress pins"),
    ((1030, 2), "ring and scan pins"),
]
for index, (source, text) in enumerate(entries):
    x = die.left + (index % 4) * 54.0
    y = legend_y + (1 - index // 4) * 5.0
    if text is None:
        continue
    if source is None:
        for step in range(5):
            top.shapes(layer(1000, step)).insert(box(pya.DBox(x + step * 1.6, y - 1.2, x + step * 1.6 + 1.6, y + 1.2)))
        label(text, x + 9.5, y, 2.0, "left")
    else:
        top.shapes(layer(*source)).insert(box(pya.DBox(x, y - 1.2, x + 4.0, y + 1.2)))
        label(text, x + 5.5, y, 2.0, "left")
label(f"mfe routed, {die.width():.2f} x {die.height():.2f} um", die.left + 3 * 54.0, legend_y - 5.0, 2.0, "left")
view.add_missing_layers()

# Style every layer, and render the groups one at a time
# Each group is multiplied onto the picture, so that its white background
# leaves the groups below unchanged and a low opacity keeps a group faint.
style = {
    (1000, 0): (0xfdf2e9, 0xfdf2e9, 0, 0), (1000, 1): (0xfae5d3, 0xfae5d3, 0, 0),
    (1000, 2): (0xf5cba7, 0xf5cba7, 0, 0), (1000, 3): (0xf0b27a, 0xf0b27a, 0, 0),
    (1000, 4): (0xe59866, 0xe59866, 0, 0),
    (30, 0): (0x7f8c8d, 0x7f8c8d, 0, 0), (40, 0): (0x7f8c8d, 0x7f8c8d, 0, 0),
    (50, 0): (0x7f8c8d, 0x7f8c8d, 0, 0), (60, 0): (0x7f8c8d, 0x7f8c8d, 0, 0),
    (70, 0): (0x7f8c8d, 0x7f8c8d, 0, 0),
    (80, 0): (0x2e86c1, 0x2e86c1, 0, 0), (90, 0): (0x8e44ad, 0x8e44ad, 0, 0),
    (1010, 1): (0x85c1e9, 0x1b4f72, 0, 2), (1010, 2): (0x82e0aa, 0x186a3b, 0, 2),
    (1020, 0): (0xffffff, 0xc0392b, 1, 2),
    (1030, 0): (0xe74c3c, 0xe74c3c, 0, 0), (1030, 1): (0x2874a6, 0x2874a6, 0, 0),
    (1030, 2): (0x27ae60, 0x27ae60, 0, 0), (1030, 3): (0x000000, 0x000000, 0, 0),
    (1040, 0): (0x17202a, 0x17202a, 0, 0),
    (1050, 0): (0xffffff, 0x5d6d7e, 1, 1),
}
passes = [
    ({(1000, step) for step in range(5)}, 1.0),
    ({(30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}, 0.22),
    ({(80, 0), (90, 0)}, 0.2),
    ({(1010, 1), (1010, 2)}, 0.8),
    ({(1020, 0), (1030, 0), (1030, 1), (1030, 2), (1030, 3), (1040, 0), (1050, 0)}, 1.0),
]
picture = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
picture.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(picture)
painter.setCompositionMode(pya.QPainter.CompositionMode_Multiply)
for shown, opacity in passes:
    entry = view.begin_layers()
    while not entry.at_end():
        props = entry.current()
        source = (props.source_layer, props.source_datatype)
        props.visible = source in shown
        if source in style:
            fill, frame, pattern, width = style[source]
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = pattern
            props.width = width
        view.set_layer_properties(entry, props)
        entry.next()
    view.zoom_box(window)
    painter.setOpacity(opacity)
    painter.drawImage(0, 0, view.get_image(WIDTH, height))
painter.end()
if not picture.save(out, "PNG"):
    raise RuntimeError(f"picture: could not write {out}")
print(f"picture: wrote {out}, {WIDTH} x {height} pixels")
