# Layout picture of the routed bpu from its GDS: routing layers M2 to M9
# klayout -b -r flow/image_routed.py -rd gds_file=FILE -rd png_file=FILE

import pya

# ASAP7 GDS numbers of M2 to M9, lower layers fainter
layers = [("M2", 20, 0x4a90d9), ("M3", 30, 0x38a169), ("M4", 40, 0xd69e2e), ("M5", 50, 0xdd6b20),
          ("M6", 60, 0x9f7aea), ("M7", 70, 0xe53e3e), ("M8", 80, 0x718096), ("M9", 90, 0x2d3748)]

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
for name, number, color in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if number < 80 else 2
    properties.transparent = number >= 80
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
