#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# drawing order, bottom first: name in the kit's layer properties, color, stipple (0 solid,
# 1 hollow), line width
LAYER_STYLES = [
    ("M9 drawing", 0x505050, 1, 1),
    ("M8 drawing", 0x404040, 1, 1),
    ("Active drawing", 0x18243a, 0, 0),
    ("M1 drawing", 0x202c40, 0, 0),
    ("M2 drawing", 0x222e44, 0, 0),
    ("M3 drawing", 0x2c2a48, 0, 0),
    ("M4 drawing", 0x4080ff, 1, 1),
    ("M5 drawing", 0x20c0a0, 1, 1),
    ("M6 drawing", 0xc0b020, 1, 1),
    ("M7 drawing", 0xff5050, 1, 1),
]

# The mesh straps cover half the die, so they go under everything else as outlines, from
# the cell's own shapes only, since the via pads on M8 and M9 would grey out the picture.
MESH_LAYERS = {"M8 drawing", "M9 drawing"}
DIE_LAYER = "Die area"

# macros and outlines on top: frame color, fill color, stipple, line width
MACRO_STYLE = (0xffa040, 0xc06000, 0, 2)
BLOCK_STYLE = (0x00e0ff, 0x00e0ff, 1, 2)
DIE_STYLE = (0xffffff, 0xffffff, 1, 2)
MARK_STYLE = (0xffffff, 0xffffff, 0, 1)
DRAWING_WORKERS = 4


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


# the kit lists the die area on two datatypes, and def2stream writes datatype 0
def kit_layers(path):
    if not os.path.isfile(path):
        fail(f"no layer properties at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot parse {path}: {error}")
    numbers = {}
    for node in root.iter("properties"):
        name = (node.findtext("name") or "").split(" - ")[0].strip()
        match = re.fullmatch(r"(\d+)/(\d+)@1", (node.findtext("source") or "").strip())
        if name and match:
            number = (int(match.group(1)), int(match.group(2)))
            if name not in numbers or number[1] == 0:
                numbers[name] = number
    return numbers


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 3 and words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0, 0):
                fail(f"macro {macro} in {path} has an ORIGIN offset, which is not handled")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def style_node(source, frame, fill, dither, width):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.transparent = False
    node.width = width
    return node


parser = argparse.ArgumentParser(description="Draw the layout picture of a final GDS.")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("width", nargs="?", type=int, default=1600)
parser.add_argument("--lef", nargs="*", default=[], help="LEFs giving the size of macros that are empty in the GDS (added to MACRO_LEFS)")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="draw only this box, in um")
parser.add_argument("--mark", nargs=3, metavar=("DEF", "PATTERN", "LEF"),
                    help="fill the cells of the DEF whose names match a pattern, sized by the LEFs (lists separated by commas)")
args = parser.parse_args()
if not 100 <= args.width <= 8000:
    fail(f"width {args.width} is outside 100 to 8000 pixels")

if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
numbers = kit_layers(os.path.join(os.environ["PDK_ROOT"], "asap7", "klayout", "asap7.lyp"))
missing = [name for name in [name for name, *_ in LAYER_STYLES] + [DIE_LAYER] if name not in numbers]
if missing:
    fail(f"kit layer properties lack {', '.join(missing)}")
die_number = numbers[DIE_LAYER]

# read
start = time.time()
if not os.path.isfile(args.gds):
    fail(f"no GDS at {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    fail(f"cannot read {args.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells, expected one")
top = tops[0]
cells = [top] + [layout.cell(index) for index in top.called_cells()]

# macros without layout get their LEF outline on a scratch layer, in memory only
lefs = os.environ.get("MACRO_LEFS", "").split() + args.lef
sizes = lef_sizes(lefs)
empty = [cell for cell in cells[1:] if cell.is_empty()]
unknown = [cell.name for cell in empty if cell.name not in sizes]
if unknown:
    fail(f"no LEF size for the empty cells {', '.join(unknown)}")
used = {(info.layer, info.datatype) for info in layout.layer_infos()}
macro_number = next((number, 0) for number in range(1000, 2000) if (number, 0) not in used)
macro_layer = layout.layer(*macro_number)
for cell in empty:
    width, height = sizes[cell.name]
    cell.shapes(macro_layer).insert(db.DBox(0, 0, width, height))


def has_shapes(number):
    index = layout.find_layer(*number)
    return index is not None and any(not cell.shapes(index).is_empty() for cell in cells)


drawn = [(name, numbers[name], *style) for name, *style in LAYER_STYLES if has_shapes(numbers[name])]
if not drawn:
    fail(f"{top.name} has no shapes on {', '.join(name for name, *_ in LAYER_STYLES)}")

# marked cells, from their places in the DEF, on another scratch layer
marked = 0
if args.mark:
    def_path, pattern, lef_path = args.mark
    masters = lef_sizes(lef_path.split(","))
    if not os.path.isfile(def_path):
        fail(f"no DEF at {def_path}")
    units = None
    mark_number = next((number, 0) for number in range(2000, 3000) if (number, 0) not in used)
    mark_layer = layout.layer(*mark_number)
    place = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for line in open(def_path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = place.match(line)
        if not match or not any(fnmatch.fnmatchcase(match.group(1).replace("\\", ""), one) for one in pattern.split(",")):
            continue
        if units is None or match.group(2) not in masters:
            fail(f"cannot size {match.group(1)} ({match.group(2)}) from {lef_path}")
        width, height = masters[match.group(2)]
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        top.shapes(mark_layer).insert(db.DBox(x, y, x + width, y + height))
        marked += 1
    if not marked:
        fail(f"no cell of {def_path} matches {pattern}")

# view
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", str(DRAWING_WORKERS))
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.clear_layers()

for name, (layer, datatype), color, dither, width in drawn:
    node = style_node(f"{layer}/{datatype}@1", color, color, dither, width)
    if name in MESH_LAYERS:
        node.set_upper_hier_level(1, False)
    view.insert_layer(view.end_layers(), node)

# blocks are outlined by their own die area, one level down
die_source = f"{die_number[0]}/{die_number[1]}@1"
outlines = style_node(die_source, *BLOCK_STYLE)
outlines.set_lower_hier_level(1, False)
view.insert_layer(view.end_layers(), outlines)
if empty:
    view.insert_layer(view.end_layers(), style_node(f"{macro_number[0]}/0@1", *MACRO_STYLE))
die = style_node(die_source, *DIE_STYLE)
die.set_upper_hier_level(1, False)
view.insert_layer(view.end_layers(), die)
if marked:
    view.insert_layer(view.end_layers(), style_node(f"{mark_number[0]}/0@1", *MARK_STYLE))

# draw
view.max_hier()
box = top.dbbox()
if box.empty():
    fail(f"{top.name} has an empty bounding box")
margin = 0.01 * max(box.width(), box.height())
target = box.enlarged(margin, margin)
if args.window:
    target = db.DBox(*args.window)
    if target.empty() or not target.overlaps(box):
        fail(f"window {args.window} lies outside the die")
height = max(1, round(args.width * target.height() / target.width()))
try:
    if os.path.exists(args.png):
        os.remove(args.png)
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, target, False)
except Exception as error:
    fail(f"cannot write {args.png}: {error}")
if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
    fail(f"no image written to {args.png}")

# summary
die_index = layout.find_layer(*die_number)
blocks = Counter(instance.cell.name for instance in top.each_inst()
                 if die_index is not None and not instance.cell.shapes(die_index).is_empty())
placements = db.RecursiveInstanceIterator(layout, top)
placements.targets = [cell.cell_index() for cell in empty]
macro_count = sum(1 for _ in placements) if empty else 0
blocks_text = ", ".join(f"{count} {name}" for name, count in sorted(blocks.items())) or "no blocks"
layer_names = " ".join(name.split()[0] for name, number, *_ in sorted(drawn, key=lambda layer: layer[1]))
print(f"{top.name}: die {box.width():.3f} x {box.height():.3f} um, {blocks_text}, {macro_count} macros, "
      f"layers {layer_names}{f', {marked} cells marked' if marked else ''} into {args.png} ({args.width}x{height}, {os.path.getsize(args.png)} bytes, {time.time() - start:.1f} s)")
