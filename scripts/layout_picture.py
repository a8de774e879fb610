import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1], sys.argv[2]

# unit colours, in data-flow order
colours = {
    "u_input": "#404040", "u_nco": "#1f77b4", "g_lane[0]": "#4e9fd6", "g_lane[1]": "#6baed6",
    "g_lane[2]": "#9ecae1", "u_interp": "#17becf", "u_gardner": "#2ca02c", "u_packer": "#98df8a",
    "u_frame": "#ff7f0e", "u_pilot": "#d62728", "u_fll": "#e377c2", "u_predictor": "#9467bd",
    "u_history": "#c5b0d5", "u_delay": "#8c564b", "u_derotator": "#bcbd22", "u_output": "#7f7f7f",
    "u_regs": "#e7ba52", "top": "#e8e8e8", "macro": "#b0b0b0",
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("kanun_demod")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0)
# unnamed gates are drawn pale, and registers, which keep their unit's name, in the unit's colour
outline = layout.layer(100, 0)

with open(boxes_file) as handle:
    for line in handle:
        unit, name, x0, y0, x1, y1 = line.split()
        unit = unit.replace("\\", "")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            top.shapes(outline).insert(box)
            continue
        top.shapes(layers.get(unit, layers["top"])).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
properties = lay.LayerPropertiesNode()
properties.source = "101/0"
properties.fill_color = 0xffffff
properties.frame_color = 0x000000
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)
for unit, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (layer + 1)
    properties.fill_color = int(colours[unit][1:], 16)
    properties.frame_color = int(colours[unit][1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 830)
