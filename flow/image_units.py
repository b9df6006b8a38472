# Layout picture of the final bpu: macros, standard cells by unit, signal pins
# PICTURE_DB=FILE PICTURE_PNG=FILE openroad -python flow/image_units.py

import os
import re
import sys
from collections import Counter, defaultdict

import odb
import pya

database_file = os.environ.get("PICTURE_DB", "")
png_file = os.environ.get("PICTURE_PNG", "")
if not os.path.isfile(database_file):
    sys.exit(f"image_units: no database at '{database_file}' (set PICTURE_DB)")
if not png_file:
    sys.exit("image_units: no output file (set PICTURE_PNG)")

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    sys.exit(f"image_units: {database_file} holds no block")

# Units by top-level instance name, in legend order
units = [
    ("u_nfp", "next-fetch predictor", 0x4e79a7),
    ("u_hist", "history", 0x76b7b2),
    ("u_ras", "return stacks", 0xb07aa1),
    ("u_tables", "tables", 0xf28e2b),
    ("u_select", "provider select", 0xe15759),
    ("u_redirect", "back-end redirect", 0xedc948),
    ("u_ftq_link", "metadata and east links", 0x59a14f),
    ("u_update", "update", 0x9c755f),
    ("u_ring", "register ring", 0xff9da7),
    ("u_tap", "TAP", 0x17becf),
    ("u_mbist", "memory BIST", 0xbcbd22),
    ("sync", "synchronizers and resets", 0x5b2c6f),
    ("spare", "spare cell groups", 0xff00ff),
]
unit_order = {name: index for index, (name, _, _) in enumerate(units)}
other_colour = 0xbfbfbf
pin_colour = 0x1a202c
macro_colour = 0x2d3748


def unit_of(instance_name):
    prefix = instance_name.split(".")[0]
    if re.fullmatch(r"u_\w+_(sync|reset)", prefix):
        return "sync"
    if re.match(r"spare_\d+_", prefix):
        return "spare"
    return prefix if prefix in unit_order else None


# Cells of the picture
macros = []
cells = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
    elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        cells.append(instance)
if len(macros) != 14:
    sys.exit(f"image_units: {len(macros)} macros in {database_file}, expected 14")

# Synthesis flattened the design, so only registers and macros keep their unit
# names. Every cell that synthesis left unnamed takes the unit of the nearest
# named cells through its nets, by majority. Cells that later stages added
# (clock tree, repair, hold, scan lockup) keep their own names and are drawn
# in grey. Clock and scan pins and nets of more than 32 cells join no cells.
label = {}
for instance in macros + cells:
    unit = unit_of(instance.getName())
    if unit:
        label[instance.getId()] = unit
named = set(label)

neighbours = defaultdict(set)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = {term.getInst().getId() for term in net.getITerms()
               if term.getMTerm().getSigType() != "CLOCK" and term.getMTerm().getName() not in ("SI", "SE")}
    if len(members) > 32:
        continue
    for member in members:
        neighbours[member] |= members - {member}

frontier = list(named)
while frontier:
    votes = defaultdict(Counter)
    for instance_id in frontier:
        for neighbour in neighbours[instance_id]:
            if neighbour not in label:
                votes[neighbour][label[instance_id]] += 1
    for instance_id, count in votes.items():
        label[instance_id] = min(count, key=lambda unit: (-count[unit], unit_order[unit]))
    frontier = list(votes)

# Picture layout, one layer per style, drawn in this order
picture = pya.Layout()
picture.dbu = 1 / block.getDbUnitsPerMicron()
canvas = picture.create_cell("bpu")
styles = []


def new_layer(fill, frame=None, hollow=False, width=0):
    styles.append((fill, frame if frame is not None else fill, hollow, width))
    return picture.layer(len(styles) - 1, 0)


def box(rectangle):
    return pya.Box(rectangle.xMin(), rectangle.yMin(), rectangle.xMax(), rectangle.yMax())


def write(layer, text, x, y, align=pya.HAlign.HAlignLeft):
    shape = pya.Text(text, pya.Trans(pya.Point(x, y)))
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    canvas.shapes(layer).insert(shape)


micron = block.getDbUnitsPerMicron()

unit_layers = {name: new_layer(colour) for name, _, colour in units}
other_layer = new_layer(other_colour)
counts = Counter()
for instance in cells:
    instance_id = instance.getId()
    unit = label.get(instance_id) if instance_id in named or instance.getName().startswith("_") else None
    canvas.shapes(unit_layers[unit] if unit else other_layer).insert(box(instance.getBBox()))
    counts[unit or "other"] += 1

# Macros, their pin edges and names
macro_fill = new_layer(0xf4f4f4, macro_colour, width=1)
macro_pins = new_layer(macro_colour)
text_layer = new_layer(0x1a202c)
for instance in macros:
    outline = box(instance.getBBox())
    canvas.shapes(macro_fill).insert(outline)
    pins = pya.Box()
    for term in instance.getITerms():
        if term.getMTerm().getSigType() == "SIGNAL":
            pins += box(term.getBBox())
    canvas.shapes(macro_pins).insert(pins.enlarged(int(0.4 * micron), 0))
    table, bank = re.search(r"u_(t\d|base)_bank(\d)", instance.getName()).groups()
    centre = outline.center()
    for line, text in enumerate((table.upper() if table != "base" else "base", "bank", bank)):
        write(text_layer, text, centre.x, centre.y - line * int(2.6 * micron), pya.HAlign.HAlignCenter)

# Signal pins as ticks across the die edge, and their name prefixes by side
die = box(block.getDieArea())
pin_layer = new_layer(pin_colour)
tick = int(1.2 * micron)
sides = {side: defaultdict(list) for side in ("west", "east", "south", "north")}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        shape = box(pin.getBBox())
        if shape.left <= die.left:
            side, shape = "west", pya.Box(die.left - tick, shape.bottom, die.left + tick // 2, shape.top)
        elif shape.right >= die.right:
            side, shape = "east", pya.Box(die.right - tick // 2, shape.bottom, die.right + tick, shape.top)
        elif shape.bottom <= die.bottom:
            side, shape = "south", pya.Box(shape.left, die.bottom - tick, shape.right, die.bottom + tick // 2)
        else:
            side, shape = "north", pya.Box(shape.left, die.top - tick // 2, shape.right, die.top + tick)
        canvas.shapes(pin_layer).insert(shape)
        sides[side][term.getName().split("_")[0]].append(term.getName())
pin_count = sum(len(names) for groups in sides.values() for names in groups.values())
captions = [f"{side} {sum(len(names) for names in groups.values())}: "
            + ", ".join(sorted(os.path.commonprefix(names) for names in groups.values()))
            for side, groups in sides.items()]

# Die outline
outline_layer = new_layer(0x4a5568, hollow=True, width=1)
canvas.shapes(outline_layer).insert(die)

# Legend below the die
entries = [(name, f"{description} ({name})" if name not in ("sync", "spare") else description) for name, description, _ in units]
entries += [("other", "clock tree, repair, hold, lockups"), ("macro", "SRAM macro, pin edge dark"), ("pin", "signal pin")]
swatch = int(2.4 * micron)
columns = 3
column_width = die.width() // columns
row_height = int(4 * micron)
top = die.bottom - int(4 * micron)
for index, (name, text) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = top - (index // columns) * row_height
    square = pya.Box(x, y - swatch, x + swatch, y)
    if name == "pin":
        canvas.shapes(pin_layer).insert(square)
    elif name == "macro":
        canvas.shapes(macro_fill).insert(square)
        canvas.shapes(macro_pins).insert(pya.Box(x + swatch * 3 // 4, y - swatch, x + swatch, y))
    else:
        canvas.shapes(unit_layers.get(name, other_layer)).insert(square)
    write(text_layer, text, x + swatch + int(1 * micron), y - swatch // 2)

# Pin prefixes by side and a scale bar
rows = (len(entries) + columns - 1) // columns
y = top - rows * row_height - swatch // 2
write(text_layer, "pins " + "    ".join(captions[:2] + captions[3:]), die.left, y)
write(text_layer, "pins " + captions[2], die.left, y - row_height)
write(text_layer, f"drawn by flow/image_units.py from {os.path.basename(database_file)}", die.right, y - row_height,
      pya.HAlign.HAlignRight)
write(text_layer, "Logic cells without a unit name take the unit of the nearest named cells through their nets.",
      die.left, y - 2 * row_height)
bar = pya.Box(die.right - 20 * micron, y - int(0.3 * micron), die.right, y + int(0.3 * micron))
canvas.shapes(pin_layer).insert(bar)
write(text_layer, "20 um", bar.left - int(1 * micron), y, pya.HAlign.HAlignRight)

# Render
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, (fill, frame, hollow, width) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#1a202c")

bounds = canvas.bbox().enlarged(int(2 * micron), int(2 * micron))
width = 1000
height = round(width * bounds.height() / bounds.width())
view.save_image_with_options(png_file, width, height, 0, 1, 0, bounds.to_dtype(picture.dbu), False)

print(f"image_units: {png_file}, {len(macros)} macros, {pin_count} signal pins, "
      + ", ".join(f"{name} {counts[name]}" for name in list(unit_order) + ["other"]))
