import os
import re
from collections import Counter
from itertools import groupby

import pya

width_px = 1300
height_px = 1040
text_px = 12
edge_px = 34

# LEF CELLS
sizes = {}
classes = {}
for name in lefs.split():
    with open(os.path.join("build/platform/asap7/lef", name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                macro = words[1]
            elif words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:-1])
            elif words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

# DEF COMPONENTS AND PINS
components = []
pins = []
section = None
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            microns = int(words[3])
        elif words[0] == "DIEAREA":
            die = pya.Box(*[int(word) for word in words[2:4] + words[6:8]])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and words[1:] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = words.index("(")
            x, y = int(words[place + 1]), int(words[place + 2])
            components.append((words[1].replace("\\", ""), words[2], x, y, words[place + 4]))
        elif section == "PINS" and words[0] == "-":
            pins.append({"name": words[1], "signal": "USE SIGNAL" in line})
        elif section == "PINS" and words[:2] == ["+", "LAYER"]:
            pins[-1]["box"] = pya.Box(*[int(word) for word in words[4:6] + words[8:10]])
        elif section == "PINS" and words[:2] == ["+", "PLACED"]:
            pins[-1]["box"].move(int(words[3]), int(words[4]))
        elif words[0] == "NETS":
            break

# UNITS
# A unit is the top-level instance that starts a cell name. Synthesis flattens
# the design and renumbers its logic cells, so mostly registers and clock gates
# keep the prefix. Clock tree buffers are named after the unit that they drive
# and are left grey.
def group(name, master):
    kind = classes.get(master)
    unit = re.split(r"[./]", name)[0]
    if kind == "BLOCK":
        return master
    if kind not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        return None
    if unit != name and not unit.startswith(("clkbuf", "clkload")):
        return unit
    return "other cells"


counts = Counter(group(name, master) for name, master, x, y, orient in components)
macros = sorted((key for key in counts if classes.get(key) == "BLOCK"), reverse=True)
units = [key for key, count in counts.most_common() if key not in macros + [None, "other cells"]]
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x393b79, 0x637939, 0xad494a]

# LAYERS
layout = pya.Layout()
layout.dbu = 1 / microns
top = layout.create_cell("image")
styles = []


def layer(fill, frame=None, width=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, width))
    return top.shapes(index)


other_cells = layer(0xd0d0d0)
unit_cells = {unit: layer(palette[index % len(palette)]) for index, unit in enumerate(units)}
macro_colours = [0xf2deb4, 0xd2e0f0, 0xdcefd6]
macro_blocks = {master: layer(macro_colours[index % 3], 0x202020, 2) for index, master in enumerate(macros)}
die_frame = layer(None, 0x404040, 1)
pin_marks = layer(0x101010)
text = layer(0x101010)

# TEXT
font = pya.TextGenerator.default_generator()


def label(string):
    shape = font.text(string, layout.dbu, 1)
    shape.move(-shape.bbox().left, -shape.bbox().center().y)
    return shape


letter = label("X").bbox().height()


def text_width_px(string):
    return label(string).bbox().width() * text_px / letter


# SCALE
# The legend goes in rows under the die, so its height is known before the
# die is fitted to the picture.
legend = [(unit_cells[unit], unit) for unit in units] + [(other_cells, "other cells")]
legend += [(macro_blocks[master], master) for master in macros]
legend = [(shapes, f"{key} {counts[key]}") for shapes, key in legend]
rows = [[]]
row_px = 0
for shapes, string in legend:
    entry_px = 20 + text_width_px(string) + 24
    if row_px + entry_px > width_px - 2 * edge_px:
        rows.append([])
        row_px = 0
    rows[-1].append((shapes, string))
    row_px += entry_px
legend_px = 22 * len(rows) + 8
scale = min((width_px - 2 * edge_px) / die.width(), (height_px - 2 * edge_px - legend_px) / die.height())
window = pya.Box(0, 0, round(width_px / scale), round(height_px / scale))
window.move(die.center().x - window.center().x, die.top + round(edge_px / scale) - window.top)


def write(string, x, y, align=0.5, angle=0):
    lines = string.split("\n")
    for number, line in enumerate(lines):
        shape = label(line).transformed(pya.ICplxTrans(text_px / scale / letter))
        shape.move(-round(shape.bbox().width() * align), round((len(lines) / 2 - number - 0.5) * 1.5 * text_px / scale))
        text.insert(shape.transformed(pya.Trans(angle, False, x, y)))


# CELLS AND MACROS
for name, master, x, y, orient in components:
    key = group(name, master)
    if key is None:
        continue
    width, height = [round(size * microns) for size in sizes[master]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if key in macro_blocks:
        macro_blocks[key].insert(box)
        indices = re.findall(r"g_(\w+)\[(\d+)\]", name)
        write("\n".join(f"{block}{index}" for block, index in indices), box.center().x, box.center().y)
    else:
        unit_cells.get(key, other_cells).insert(box)
die_frame.insert(die)

# PINS
tick = round(9 / scale)
half = round(1 / scale)
sides = {}
for pin in pins:
    if not pin["signal"]:
        continue
    centre = pin["box"].center()
    gaps = {"W": centre.x - die.left, "E": die.right - centre.x, "S": centre.y - die.bottom, "N": die.top - centre.y}
    side = min(gaps, key=gaps.get)
    if side == "W":
        mark = pya.Box(die.left - tick, centre.y - half, die.left + tick // 3, centre.y + half)
    elif side == "E":
        mark = pya.Box(die.right - tick // 3, centre.y - half, die.right + tick, centre.y + half)
    elif side == "S":
        mark = pya.Box(centre.x - half, die.bottom - tick, centre.x + half, die.bottom + tick // 3)
    else:
        mark = pya.Box(centre.x - half, die.top - tick // 3, centre.x + half, die.top + tick)
    pin_marks.insert(mark)
    prefix = pin["name"].split("_")[0].split("[")[0]
    sides.setdefault(side, []).append((centre.x if side in "NS" else centre.y, prefix))

# PIN LABELS
# One label per run of pins with the same name prefix. Runs too short for
# their own label share one.
offset = tick + round((4 + text_px / 2) / scale)
for side, marks in sides.items():
    marks.sort()
    clusters = [[marks[0]]]
    for mark in marks[1:]:
        if mark[0] - clusters[-1][-1][0] > round(20 / scale):
            clusters.append([])
        clusters[-1].append(mark)
    for cluster in clusters:
        runs = [list(run) for prefix, run in groupby(cluster, key=lambda mark: mark[1])]
        if any((run[-1][0] - run[0][0]) * scale < text_width_px(run[0][1]) + 12 for run in runs):
            runs = [cluster]
        for run in runs:
            string = " ".join(dict.fromkeys(prefix for position, prefix in run))
            middle = (run[0][0] + run[-1][0]) // 2
            if side == "N":
                write(string, middle, die.top + offset)
            elif side == "S":
                write(string, middle, die.bottom - offset)
            elif side == "W":
                write(string, die.left - offset, middle, angle=1)
            else:
                write(string, die.right + offset, middle, angle=3)

# LEGEND
swatch = round(14 / scale)
y = die.bottom - round((edge_px + 14) / scale)
for row in rows:
    x = window.left + round(edge_px / scale)
    for shapes, string in row:
        shapes.insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        write(string, x + round(20 / scale), y, align=0)
        x += round((20 + text_width_px(string) + 24) / scale)
    y -= round(22 / scale)

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.dither_pattern = 1 if fill is None else 0
    properties.fill_color = frame if fill is None else fill
    properties.frame_color = frame
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(image, width_px, height_px, 0, 2, 0, window.to_dtype(layout.dbu), False)
print(f"layout_image: {image}")
