# ================================================================
#  layout_picture.py  PNG picture of a placed block, flops by unit
# ================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE.png [-rd width=800]
# The boxes file comes from scripts/dump_placement.tcl.

import pya

width = int(globals().get("width", "800"))

# Unit colours
colours = {
    "macro": 0x9a9a9a, "lane0": 0x2f6fbf, "lane1": 0x3fa34d, "zone": 0xd9822b,
    "degamma": 0x8e44ad, "frame_bus": 0xc0392b, "fabric": 0x17a2b8, "other": 0xc8c8c8,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("nefta_pcu")
layers = {unit: layout.layer(number, 0) for number, unit in enumerate(colours, 1)}
frame = layout.layer(100, 0)

with open(globals()["boxes"]) as boxes:
    for line in boxes:
        unit, *numbers = line.split()
        box = pya.DBox(*map(float, numbers))
        if unit == "die":
            top.shapes(frame).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                pya.DPoint(box.right, box.bottom), box.p1], 4.0))
        else:
            top.shapes(layers[unit]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for unit, layer in list(layers.items()) + [("frame", frame)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    colour = colours.get(unit, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

bounds = top.dbbox()
height = int(width * bounds.height() / bounds.width())
view.save_image(globals()["png"], width, height)
print(f"wrote {globals()['png']} ({width} x {height})")
