# ----------------------------------------------------------------------
# layout_picture.py
# Render the unit boxes of a database to a PNG
# ----------------------------------------------------------------------

import json
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
data = json.load(open(boxes_path))

colors = {
    "macro":            0x5a5a5a,
    "g_lane[0].u_lane": 0x1f77b4,
    "g_lane[1].u_lane": 0x17becf,
    "g_lane[2].u_lane": 0x9467bd,
    "g_lane[3].u_lane": 0x8c564b,
    "u_sequencer":      0xd62728,
    "u_result":         0x2ca02c,
    "u_config":         0xff7f0e,
    "u_lock":           0xbcbd22,
    "u_acquisition":    0xe377c2,
    "u_pass":           0xf7b6d2,
    "u_reset":          0x000000,
    "top":              0x7f7f7f,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cumbia_pre")
die = data["die"]
outline = layout.layer(0, 0)
top.shapes(outline).insert(db.DBox(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)

# Outline first, then the units, macros last
properties = lay.LayerPropertiesNode()
properties.source = "0/0@1"
properties.frame_color = 0x000000
properties.fill_color = 0xffffff
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

for number, (name, color) in enumerate(colors.items(), start=1):
    if name not in data["boxes"]:
        continue
    layer = layout.layer(number, 0)
    for box in data["boxes"][name]:
        top.shapes(layer).insert(db.DBox(*box))
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image(png_path, width, int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
print(f"wrote {png_path}")
