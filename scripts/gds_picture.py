# ================================================================
#  gds_picture.py  PNG picture of the routed GDS
# ================================================================

# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=FILE.gds -rd png=FILE.png [-rd width=1400]

import os
import sys

import pya

gds = globals().get("gds", "")
png = globals().get("png", "")
width = int(globals().get("width", "1400"))


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given apart
def fail(message):
    print(f"gds_picture: {message}", file=sys.stderr)
    sys.exit(1)


if not gds or not png:
    fail("give -rd gds=FILE and -rd png=FILE")
if not os.path.isfile(gds) or not os.access(gds, os.R_OK):
    fail(f"cannot read {gds}")

# ----------------------------------------------------------------
#  Layer table
# ----------------------------------------------------------------

candidates = [
    os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
    os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyp"),
]
properties_file = next((path for path in candidates if os.path.isfile(path)), None)
if properties_file is None:
    fail("no sg13g2.lyp under $PDK_ROOT or $FLOW_HOME")

# Drawn metals, bottom to top, with the brightness each is drawn at
metals = {
    (8, 0):   ("Metal1",    -150),
    (10, 0):  ("Metal2",    -130),
    (30, 0):  ("Metal3",     -50),
    (50, 0):  ("Metal4",     -40),
    (67, 0):  ("Metal5",    -110),
    (126, 0): ("TopMetal1",    0),
}
macro_prefix = "RM_IHPSG13_"

# ----------------------------------------------------------------
#  Read and mark the macros
# ----------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} is unreadable: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{gds} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()

# The outlines go on a named layer in the top cell, so they are drawn
# although every cell below the top is hidden.
outline = layout.layer(pya.LayerInfo("macro_outline"))
macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith(macro_prefix):
        top.shapes(outline).insert(instance.dbbox())
        macros += 1

wires = 0
for number, datatype in metals:
    index = layout.find_layer(number, datatype)
    if index is not None:
        wires += top.shapes(index).size()
if wires == 0:
    fail(f"{top.name} holds no wiring on Metal1 to TopMetal1")

# ----------------------------------------------------------------
#  View
# ----------------------------------------------------------------

background = 0x000000
view = pya.LayoutView()
view.set_config("background-color", f"#{background:06x}")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)

# Kit colours
view.load_layer_props(properties_file, False)
styles = {}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    if key in metals:
        styles[key] = node.dup()
    iterator.next()
missing = [name for key, (name, _) in metals.items() if key not in styles]
if missing:
    fail(f"{properties_file} has no entry for {', '.join(missing)}")
view.clear_layers()

# Later layers are drawn over earlier ones. The kit's stipples are replaced
# by solid fill because they beat against the wire pitch at this scale. The
# macro bodies lie under Metal5 and TopMetal1, which cross them, and their
# rims are drawn last.
for key, (name, brightness) in metals.items():
    node = styles[key]
    node.dither_pattern = 0
    node.fill_brightness = brightness
    node.frame_brightness = brightness
    view.insert_layer(view.end_layers(), node)
    if name == "Metal4":
        body = pya.LayerPropertiesNode()
        body.source = "macro_outline@1"
        body.fill_color = 0x303030
        body.frame_color = 0x303030
        body.dither_pattern = 0
        view.insert_layer(view.end_layers(), body)

rim = pya.LayerPropertiesNode()
rim.source = "macro_outline@1"
rim.frame_color = 0xffffff
rim.dither_pattern = 1
rim.width = 2
view.insert_layer(view.end_layers(), rim)

# Top cell only, where the router put the wires. The standard cells and the
# SRAM contents would fill every row with Metal1 and Metal2 at this scale.
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()

# ----------------------------------------------------------------
#  Render and check
# ----------------------------------------------------------------

bounds = top.dbbox()
height = round(width * bounds.height() / bounds.width())
pixels = view.get_pixels_with_options(width, height, 0, 3, 0.0, bounds)

drawn = 0
samples = 0
for y in range(0, height, 4):
    for x in range(0, width, 4):
        drawn += (pixels.pixel(x, y) & 0xffffff) != background
        samples += 1
coverage = drawn / samples
if coverage < 0.05:
    fail(f"picture is nearly empty ({coverage:.1%} of pixels drawn)")

pixels.write_png(png)
print(f"gds_picture: wrote {png} ({width} x {height}), {macros} macros, "
      f"{wires} top-level shapes, {coverage:.0%} of pixels drawn")
