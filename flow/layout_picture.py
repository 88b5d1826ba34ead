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
top = layout.create_cell(data["top"])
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

# ----------------------------------------------------------------------
# Changes against a base
# ----------------------------------------------------------------------

# A metal-only change is drawn over the units: its used spare cells as
# outlined squares and the segments of its rerouted nets as thin lines,
# with a legend row below the die.
bottom = die[1] - 2
if "used_spares" in data:
    pixel = (die[2] - die[0] + 4) / width
    row = 16 * pixel
    bottom -= row

    # One cell is smaller than a pixel, so each mark is six pixels wide.
    half = 3 * pixel
    spare_layer = layout.layer(30, 0)
    for box in data["used_spares"].values():
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        top.shapes(spare_layer).insert(db.DBox(x - half, y - half, x + half, y + half))

    net_layer = layout.layer(31, 0)
    for lines in data["rerouted_nets"].values():
        for line in lines:
            top.shapes(net_layer).insert(db.DEdge(*line))

    legend = layout.layer(32, 0)
    y = die[1] - 2 - row / 2
    x = die[0] + 4 * pixel
    top.shapes(spare_layer).insert(db.DBox(x, y - half, x + 2 * half, y + half))
    text = db.DText(f"used spare cells ({len(data['used_spares'])})", db.DTrans(db.DVector(x + 10 * pixel, y)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(legend).insert(text)
    x = die[0] + (die[2] - die[0]) / 2
    top.shapes(net_layer).insert(db.DEdge(x, y, x + 12 * pixel, y))
    text = db.DText(f"rerouted nets ({len(data['rerouted_nets'])})", db.DTrans(db.DVector(x + 16 * pixel, y)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(legend).insert(text)

    for number, color, line_width in ((31, 0x000000, 1), (30, 0xff00ff, 2), (32, 0x000000, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 1
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, bottom, die[2] + 2, die[3] + 2))
view.save_image(png_path, width, int(width * (die[3] - bottom + 2) / (die[2] - die[0] + 4)))
print(f"wrote {png_path}")
