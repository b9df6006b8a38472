# Layout picture of a placed bpu, drawn by KLayout from the DEF: macros,
# registers, logic, buffers and taps in their own colours, and the signal
# pins. Power vias and straps are left out.
# klayout -b -r flow/image.py -rd def_file=FILE -rd png_file=FILE

import os
import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x34.lef", "fakeram7_256x32.lef")]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

groups = [
    ("macro", 0x9aa5b1, lambda name: name.startswith("fakeram")),
    ("register", 0x2b6cb0, lambda name: name.startswith(("SDF", "DFF", "DLL", "ICG"))),
    ("buffer", 0xdd6b20, lambda name: name.startswith(("BUF", "INV", "HB"))),
    ("tap", 0xcbd5e0, lambda name: name.startswith("TAP")),
    ("logic", 0x38a169, lambda name: True),
]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("bpu")
layers = {name: picture.layer(index, 0) for index, (name, _, _) in enumerate(groups)}
pins = picture.layer(len(groups), 0)

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    group = next(group for group, _, test in groups if test(name))
    canvas.shapes(layers[group]).insert(instance.bbox())
for layer in source.layer_indexes():
    if source.get_info(layer).name in ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
        for shape in top.shapes(layer).each():
            canvas.shapes(pins).insert(shape.bbox().enlarged(200, 200))
canvas.shapes(picture.layer(len(groups) + 1, 0)).insert(top.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = [colour for _, colour, _ in groups] + [0xc53030, 0x1a202c]
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if properties.source_layer == len(groups) + 1 else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
