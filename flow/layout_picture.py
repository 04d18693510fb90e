# Willet-CDE layout picture

import collections
import os
import re
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, "scripts")
from cell_units import NAMES, NO_UNIT, assign_units, driven_wires

database = os.environ.get("DATABASE", "build/flow/final.odb")
png_file = os.environ.get("PICTURE", "runs/layout.png")
width = int(os.environ.get("WIDTH", "1000"))
title = os.environ.get("TITLE", "")


def fail(reason):
    print(f"layout_picture: {reason}")
    sys.exit(1)


# Colours of the units, in legend order
# Lanes alternate between two tones so that each lane stays visible in the grid.
COLOURS = dict(zip(NAMES, ("#3d72b4", "#4f9a44", "#ee8a2a", "#9b63a8", "#d23c3c", "#d9b526")))
COLOURS[NO_UNIT] = "#b4b4b4"
LANE_TONES = ("#ee8a2a", "#f7bf7a")

# Read the database
if not os.path.exists(database):
    fail(f"no {database}")
print(f"layout_picture: reading {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
if block is None:
    fail(f"{database} holds no block")
scale = 1.0 / block.getDbUnitsPerMicron()
die = block.getDieArea()

# Sort the cells from the macros and the physical cells
cells = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
        cells[inst.getName()] = inst
if not cells or not macros:
    fail("no cells or no macros")

# Give each cell its unit
nets = [[iterm.getInst().getName() for iterm in net.getITerms()] for net in block.getNets()
        if net.getSigType() not in ("POWER", "GROUND") and not net.getName().startswith("clknet")]
units, lanes, passes, spread, unnamed = assign_units(cells, nets, driven_wires())
print(f"layout_picture: {len(cells)} cells, {len(macros)} macros, {spread} of {unnamed} logic cells placed in a unit in {passes} passes")

# Count the cells of each unit
tally = collections.Counter(units.get(name, NO_UNIT) for name in cells)
for name in NAMES + [NO_UNIT]:
    print(f"layout_picture: {tally[name]:6d} cells  {name}")

# Build the picture in um on a layout of its own
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("cde")
styles = []


def box(rect):
    return kdb.DBox(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)


def add_layer(shapes, fill, frame=None, pattern=0, line=1, transparent=False):
    index = layout.layer(len(styles), 0)
    for shape in shapes:
        top.shapes(index).insert(shape)
    styles.append((index, fill, frame or fill, pattern, line, transparent))


def label(string, x, y, size, horizontal="center", vertical="center", rotate=False):
    text = kdb.DText(string, kdb.DTrans(kdb.DTrans.R90 if rotate else kdb.DTrans.R0, kdb.DVector(x, y)))
    text.size = size
    text.halign = {"left": kdb.HAlign.HAlignLeft, "center": kdb.HAlign.HAlignCenter, "right": kdb.HAlign.HAlignRight}[horizontal]
    text.valign = {"bottom": kdb.VAlign.VAlignBottom, "center": kdb.VAlign.VAlignCenter, "top": kdb.VAlign.VAlignTop}[vertical]
    return text


die_box = box(die)
texts = []

# Shade the die in bins by the unit with the most cell area
# Single cells are below a pixel, so each bin of 1.08 um (four rows) takes one colour.
bin_size = 1.08
area = collections.defaultdict(collections.Counter)
for name, inst in cells.items():
    outline = box(inst.getBBox())
    center = outline.center()
    key = (int((center.x - die_box.left) / bin_size), int((center.y - die_box.bottom) / bin_size))
    unit = units.get(name, NO_UNIT)
    if unit == "lanes":
        unit = f"lanes {lanes.get(name, 0) % 2}"
    area[key][unit] += outline.area()
shades = collections.defaultdict(kdb.Region)
for (column, row), votes in area.items():
    if sum(votes.values()) < 0.2 * bin_size * bin_size:
        continue
    unit = max(votes, key=votes.get)
    x = die_box.left + column * bin_size
    y = die_box.bottom + row * bin_size
    shades[unit].insert(kdb.DBox(x, y, x + bin_size, y + bin_size).to_itype(layout.dbu))
for name in NAMES:
    if name == "lanes":
        for tone, shade in enumerate(LANE_TONES):
            add_layer([shades[f"lanes {tone}"].merged()], shade)
    else:
        add_layer([shades[name].merged()], COLOURS[name])
add_layer([shades[NO_UNIT].merged()], COLOURS[NO_UNIT])

# Number each lane at the middle of its cells
middles = collections.defaultdict(list)
for name, lane in lanes.items():
    if units.get(name) == "lanes":
        middles[lane].append(box(cells[name].getBBox()).center())
for lane, points in sorted(middles.items()):
    points.sort(key=lambda point: point.x)
    x = points[len(points) // 2].x
    points.sort(key=lambda point: point.y)
    texts.append(label(f"lane {lane}", x, points[len(points) // 2].y, 3.0))

# Draw the macros with their names, sized to fit
macro_boxes = []
for inst in macros:
    outline = box(inst.getBBox())
    macro_boxes.append(outline)
    rotate = outline.height() > 1.5 * outline.width()
    length, breadth = (outline.height(), outline.width()) if rotate else (outline.width(), outline.height())
    name = inst.getName().split(".")[0]
    master = inst.getMaster().getName()
    size = min(3.0, 0.9 * length / (0.55 * len(name)), breadth / 3)
    center = outline.center()
    shift = kdb.DVector(-0.6 * size, 0) if rotate else kdb.DVector(0, 0.6 * size)
    texts.append(label(name, (center + shift).x, (center + shift).y, size, rotate=rotate))
    texts.append(label(master, (center - shift).x, (center - shift).y, 0.7 * size, rotate=rotate))
add_layer(macro_boxes, "#f2f2f2", "#303030", 0, 2)

# Draw the M8 and M9 straps faintly
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() in ("M8", "M9"):
                straps.append(box(wire))
if not straps:
    fail("no M8 or M9 straps")
add_layer(straps, "#8090b0", "#a8b4cc", 1, 1, True)

# Mark the pins on the edges and name each side's ports
mark = 1.6
side_ports = collections.defaultdict(set)
marks = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        center = box(bpin.getBBox()).center()
        if center.x <= die_box.left + 0.5:
            side, outer = "west", kdb.DBox(die_box.left - mark, center.y - 0.1, die_box.left, center.y + 0.1)
        elif center.x >= die_box.right - 0.5:
            side, outer = "east", kdb.DBox(die_box.right, center.y - 0.1, die_box.right + mark, center.y + 0.1)
        elif center.y >= die_box.top - 0.5:
            side, outer = "north", kdb.DBox(center.x - 0.1, die_box.top, center.x + 0.1, die_box.top + mark)
        else:
            side, outer = "south", kdb.DBox(center.x - 0.1, die_box.bottom - mark, center.x + 0.1, die_box.bottom)
        marks.append(outer)
        side_ports[side].add(re.sub(r"\[.*", "", bterm.getName()))
if set(side_ports) != {"west", "east", "north", "south"}:
    fail(f"pins on {', '.join(sorted(side_ports))} only")
add_layer(marks, "#000000")


def port_list(names):
    apb = sorted(name for name in names if name.startswith("apb_"))
    rest = sorted(name for name in names if not name.startswith("apb_"))
    return ", ".join((["apb_*"] if apb else []) + rest)


gap = mark + 2.2
middle = die_box.center()
texts.append(label(port_list(side_ports["north"]), middle.x, die_box.top + gap, 3.0))
texts.append(label(port_list(side_ports["south"]), middle.x, die_box.bottom - gap, 3.0))
texts.append(label(port_list(side_ports["west"]), die_box.left - gap, middle.y, 3.0, rotate=True))
texts.append(label(port_list(side_ports["east"]), die_box.right + gap, middle.y, 3.0, rotate=True))

# Draw the die outline
add_layer([die_box], "#000000", "#000000", 1, 2)

# Draw the legend under the die, two entries a row
entries = [(name, COLOURS[name]) for name in NAMES + [NO_UNIT]]
entries += [("macro", "#f2f2f2"), ("M8 and M9 straps", "#a8b4cc")]
column = (die_box.width() + 2 * gap) / 2
first_row = die_box.bottom - 2 * gap - 3.5
for number, (name, colour) in enumerate(entries):
    x = die_box.left - gap + (number % 2) * column
    y = first_row - (number // 2) * 4.5
    if name == "lanes":
        add_layer([kdb.DBox(x, y - 1.4, x + 2.5, y + 1.4)], LANE_TONES[0], "#404040", 0, 1)
        add_layer([kdb.DBox(x + 2.5, y - 1.4, x + 5.0, y + 1.4)], LANE_TONES[1], "#404040", 0, 1)
    else:
        add_layer([kdb.DBox(x, y - 1.4, x + 5.0, y + 1.4)], colour, "#404040", 0, 1)
    count = f" ({tally[name]:,} cells)" if name in tally else ""
    texts.append(label(f"{name}{count}", x + 6.5, y, 2.6, "left"))
last_row = first_row - ((len(entries) + 1) // 2) * 4.5
if title:
    texts.append(label(title, die_box.left - gap, last_row, 2.6, "left"))
index = layout.layer(len(styles), 0)
for text in texts:
    top.shapes(index).insert(text)

# Show each layer in its style
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")

# Use KLayout's scalable font, because the default bitmap font ignores the text size.
view.set_config("text-font", "2")
view.set_config("text-color", "#101010")
view.set_config("apply-text-trans", "true")
cell_view = view.show_layout(layout, False)
view.clear_layers()
styles.append((index, "#101010", "#101010", 1, 1, False))
for index, fill, frame, pattern, line, transparent in styles:
    properties = klay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@{cell_view + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save a small PNG of the whole drawing
bound = kdb.DBox(die_box.left - gap - 4.0, last_row - 3.0, die_box.right + gap + 4.0, die_box.top + gap + 3.0)
height = round(width * bound.height() / bound.width())
view.save_image_with_options(png_file, width, height, 0, 1, 0, bound, False)
print(f"layout_picture: wrote {png_file}, {width} x {height} px, {os.path.getsize(png_file) // 1024} kB")
