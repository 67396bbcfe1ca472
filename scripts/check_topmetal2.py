# ================================================================
#  check_topmetal2.py  No TopMetal2 shape anywhere in the GDS
# ================================================================

# Run as: $PYTHON_EXE scripts/check_topmetal2.py GDS

import collections
import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 2:
    print("usage: check_topmetal2.py GDS", file=sys.stderr)
    sys.exit(2)
gds = sys.argv[1]

# ----------------------------------------------------------------
#  TopMetal2 layers of the kit
# ----------------------------------------------------------------

layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# (layer, datatype) -> purpose
purposes = {}

with open(layer_map) as text:
    for line in text:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, kind, layer, datatype = fields
        if name == "TopMetal2" or (name == "NAME" and kind.startswith("TopMetal2/")):
            key = (int(layer), int(datatype))
            purposes.setdefault(key, "map " + (kind if name == "TopMetal2" else "NAME " + kind))

with open(layer_properties) as text:
    properties = text.read()
for name, layer, datatype in re.findall(r"<name>TopMetal2\.(\w+)</name>\s*<source>(\d+)/(\d+)", properties):
    purposes[(int(layer), int(datatype))] = name

layer_numbers = {layer for layer, _ in purposes}
if (134, 0) not in purposes or len(layer_numbers) != 1:
    print(f"check_topmetal2: no single TopMetal2 layer found in {layer_map} and {layer_properties}",
          file=sys.stderr)
    sys.exit(1)
layer_number = layer_numbers.pop()

# ----------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"check_topmetal2: cannot read {gds}: {error}", file=sys.stderr)
    sys.exit(1)

top_cells = layout.top_cells()
if not top_cells:
    print(f"check_topmetal2: {gds} has no top cell", file=sys.stderr)
    sys.exit(1)
if len(top_cells) > 1:
    names = " ".join(cell.name for cell in top_cells)
    print(f"check_topmetal2: {gds} has {len(top_cells)} top cells ({names}), all are searched")

# A datatype on the TopMetal2 layer that neither file names is counted too
for info in layout.layer_infos():
    if info.layer == layer_number:
        purposes.setdefault((info.layer, info.datatype), "not in the kit's files")

# ----------------------------------------------------------------
#  Count over the whole hierarchy
# ----------------------------------------------------------------

# Shapes are counted once for each placement of the cell that holds them
failed = False
offenders = []
print(f"{'layer':<7}  {'purpose':<28} {'shapes':>8} {'texts':>8}")
for layer, datatype in sorted(purposes):
    shapes = 0
    texts = 0
    holders = collections.Counter()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        for top in top_cells:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                if iterator.shape().is_text():
                    texts += 1
                else:
                    shapes += 1
                holders[layout.cell(iterator.cell_index()).name] += 1
                iterator.next()
    print(f"{layer:>3}/{datatype:<3}  {purposes[(layer, datatype)]:<28} {shapes:>8} {texts:>8}")
    if shapes or texts:
        failed = True
        offenders += [(f"{layer}/{datatype}", cell, count) for cell, count in holders.most_common()]

for layer, cell, count in offenders:
    print(f"  {layer} held by cell {cell}: {count}")

top_names = " ".join(cell.name for cell in top_cells)
if failed:
    print(f"check_topmetal2: FAIL, {gds} (top {top_names}) holds TopMetal2")
    sys.exit(1)
print(f"check_topmetal2: pass, no TopMetal2 in {gds} (top {top_names}, {layout.cells()} cells)")
