"""Draws the boxes that flow/lib/layout_boxes.tcl wrote as a PNG, in KLayout (klayout -zz -r)."""
import os
import pya

STYLE = {
    "die": (0x404040, 0),
    "core": (0x808080, 0),
    "reserved": (0x3060c0, 0),
    "supply": (0xc0c040, 0),
    "tap": (0x404040, 1),
    "logic": (0x40a040, 1),
    "buffer": (0xe08030, 1),
    "flop": (0x4080ff, 1),
    "macro": (0xd04040, 1),
    "pin": (0xffffff, 1),
    "spare": (0xff40ff, 1),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, 1)}
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.show_layout(layout, False)
for kind, (color, filled) in STYLE.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer = list(STYLE).index(kind) + 1
    properties.source_datatype = 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if filled else 1
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.remove_unused_layers()
view.max_hier()
view.zoom_fit()
size = int(os.environ.get("SIZE", "900"))
view.save_image(os.environ["PNG"], size, size)
