# Pictures of the ECO's bounded route: where the routed nets lie on the die,
# and one window around new delay cells with the routed wires in colour and
# the held wires in grey
# PICTURE_DB=FILE PICTURE_NETS=FILE PICTURE_PNG=PREFIX openroad -python flow/image_eco.py
# writes PREFIX_die.png and PREFIX_window.png. With PICTURE_CELLS naming
# instances (separated by spaces) the pictures show a metal patch: those
# cells in place of the ECO's delay cells.

import os
import sys

import odb
import pya

database_file = os.environ.get("PICTURE_DB", "")
nets_file = os.environ.get("PICTURE_NETS", "")
prefix = os.environ.get("PICTURE_PNG", "")
for name, path in (("database", database_file), ("net list", nets_file)):
    if not os.path.isfile(path):
        sys.exit(f"image_eco: no {name} at '{path}'")
if not prefix:
    sys.exit("image_eco: no output prefix (set PICTURE_PNG)")

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(nets_file) as listing:
    # Tcl list items: braces around names with brackets
    routed = {line.strip().strip("{}") for line in listing if line.strip()}
missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"image_eco: {len(missing)} listed nets are not in the database, {missing[0]} among them")
cell_names = os.environ.get("PICTURE_CELLS", "").split()
if cell_names:
    new_cells = [block.findInst(name) for name in cell_names]
    if None in new_cells:
        sys.exit(f"image_eco: {cell_names[new_cells.index(None)]} is not in the database")
    change, cells_text = "metal patch", "spare cells that the metal patch uses"
else:
    new_cells = [inst for inst in block.getInsts() if inst.getName().startswith("eco_hold_")]
    if not new_cells:
        sys.exit("image_eco: the database holds no ECO delay cell")
    change, cells_text = "ECO", "ECO delay cells"
new_names = {inst.getName() for inst in new_cells}

layer_colours = {"M1": 0x9aa5b1, "M2": 0x2b6cb0, "M3": 0x2f855a, "M4": 0xc05621,
                 "M5": 0x6b46c1, "M6": 0x319795, "M7": 0x97266d}


def wire_boxes(net):
    """Segments and vias of a net's wire as (layer name, box) pairs"""
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            rect = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia()
                name = via.getBottomLayer().getName() if via else "M1"
                boxes.append(("via", rect))
            else:
                boxes.append((shape.getTechLayer().getName(), rect))
    return boxes


def draw(png, window, held, legend):
    picture = pya.Layout()
    picture.dbu = 1 / dbu
    canvas = picture.create_cell("eco")
    styles = []

    def layer(fill, frame=None, hollow=False, pattern=0):
        styles.append((fill, frame if frame is not None else fill, hollow, pattern))
        return picture.layer(len(styles) - 1, 0)

    def add(target, rect):
        # Clipped to the window
        canvas.shapes(target).insert(pya.Box(max(rect.xMin(), x0), max(rect.yMin(), y0),
                                             min(rect.xMax(), x1), min(rect.yMax(), y1)))

    x0, y0, x1, y1 = window
    inside = lambda r: r.xMax() >= x0 and r.xMin() <= x1 and r.yMax() >= y0 and r.yMin() <= y1
    outline = layer(0xffffff, 0x4a5568, hollow=True)
    canvas.shapes(outline).insert(pya.Box(x0, y0, x1, y1))
    cell_layer = layer(0xedf2f7, 0xcbd5e0)
    macro_layer = layer(0xe2e8f0, 0x718096)
    for inst in block.getInsts():
        rect = inst.getBBox()
        if not inside(rect) or inst.getName() in new_names:
            continue
        master = inst.getMaster()
        if master.isBlock():
            add(macro_layer, rect)
        elif not master.isFiller() and held:
            add(cell_layer, rect)
    held_layer = layer(0xa0aec0, 0xa0aec0, pattern=0)
    routed_layers = {name: layer(colour, colour) for name, colour in layer_colours.items()}
    via_layer = layer(0x1a202c, 0x1a202c)
    new_layer = layer(0xe53e3e, 0x9b2c2c)
    for net in block.getNets():
        if net.isSpecial():
            continue
        is_routed = net.getName() in routed
        if not is_routed and not held:
            continue
        for name, rect in wire_boxes(net):
            if not inside(rect):
                continue
            if not is_routed:
                if name != "via":
                    add(held_layer, rect)
            elif name == "via":
                if held:
                    add(via_layer, rect)
            elif name in routed_layers:
                add(routed_layers[name], rect)
    for inst in new_cells:
        rect = inst.getBBox()
        if inside(rect):
            if held:
                add(new_layer, rect)
            else:
                # A marker large enough to see on the whole die
                cx, cy = (rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2
                r = int(0.9 * dbu)
                canvas.shapes(new_layer).insert(pya.Box(cx - r, cy - r, cx + r, cy + r))
    # Legend under the picture
    text_layer = layer(0x1a202c)
    step = (y1 - y0) // 22
    y = y0 - step
    for text, colour in legend:
        swatch = layer(colour, colour)
        canvas.shapes(swatch).insert(pya.Box(x0, y - step // 3, x0 + step, y + step // 3))
        label = pya.Text(text, pya.Trans(pya.Point(x0 + int(1.5 * step), y)))
        label.valign = pya.VAlign.VAlignCenter
        label.size = int(step * 0.7)
        canvas.shapes(text_layer).insert(label)
        y -= step

    view = pya.LayoutView()
    index = view.create_layout(False)
    view.active_cellview().layout().assign(picture)
    view.active_cellview().cell_name = "eco"
    view.max_hier()
    view.clear_layers()
    for number, (fill, frame, hollow, pattern) in enumerate(styles):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(step * 0.7 / dbu))
    view.zoom_box(pya.DBox(x0 / dbu - 1, (y - step) / dbu, x1 / dbu + 1, y1 / dbu + 1))
    view.save_image(png, 1400, 1000)


die = block.getDieArea()
draw(f"{prefix}_die.png", (die.xMin(), die.yMin(), die.xMax(), die.yMax()), False,
     [(f"{len(routed)} nets routed by the {change} (M2 blue, M3 green, M4 orange, M5 violet)", 0x2b6cb0),
      (f"{len(new_cells)} {cells_text}", 0xe53e3e)])

# The window around the new cell with the most routed wire near it
half_x, half_y = int(7 * dbu), int(4.5 * dbu)
def routed_near(inst):
    rect = inst.getBBox()
    cx, cy = (rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2
    count = 0
    for other in new_cells:
        o = other.getBBox()
        if abs(o.xMin() - cx) < half_x and abs(o.yMin() - cy) < half_y:
            count += 1
    return count, cx, cy
centre_x, centre_y = (die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2
inner = [inst for inst in new_cells
         if die.xMin() + half_x <= inst.getBBox().xMin() <= die.xMax() - half_x
         and die.yMin() + half_y <= inst.getBBox().yMin() <= die.yMax() - half_y]
count, cx, cy = max(routed_near(inst) for inst in (inner or new_cells))
if cell_names:
    # The metal patch's window: its cells with 20 um round them, in the
    # die's proportions
    margin = 20 * dbu
    xs = [x for inst in new_cells for x in (inst.getBBox().xMin(), inst.getBBox().xMax())]
    ys = [y for inst in new_cells for y in (inst.getBBox().yMin(), inst.getBBox().yMax())]
    cx, cy = (min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2
    half_x = max((max(xs) - min(xs)) // 2 + margin, int(((max(ys) - min(ys)) // 2 + margin) * 1.4))
    half_y = int(half_x / 1.4)
    cx = min(max(cx, die.xMin() + half_x), die.xMax() - half_x)
    cy = min(max(cy, die.yMin() + half_y), die.yMax() - half_y)
    count = len(new_cells)
draw(f"{prefix}_window.png", (cx - half_x, cy - half_y, cx + half_x, cy + half_y), True,
     [(f"wires that the {change} routed (M2 blue, M3 green, M4 orange)", 0x2b6cb0),
      ("held wires, as the route stage left them", 0xa0aec0),
      (cells_text, 0xe53e3e)])
print(f"image_eco: {len(routed)} routed nets, {len(new_cells)} {cells_text}, window at "
      f"({cx / dbu:.1f}, {cy / dbu:.1f}) um with {count} of them")
