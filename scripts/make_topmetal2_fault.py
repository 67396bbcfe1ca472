# ================================================================
#  make_topmetal2_fault.py  GDS copy with one TopMetal2 rectangle
# ================================================================

# Run as: $PYTHON_EXE scripts/make_topmetal2_fault.py GDS OUT

import sys

import klayout.db as db

if len(sys.argv) != 3:
    print("usage: make_topmetal2_fault.py GDS OUT", file=sys.stderr)
    sys.exit(2)
gds, out = sys.argv[1:3]

topmetal2_drawing = (134, 0)
side_um = 10.0

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# One square at the centre of the top cell
centre = top.dbbox().center()
square = db.DBox(centre.x - side_um / 2, centre.y - side_um / 2, centre.x + side_um / 2, centre.y + side_um / 2)
top.shapes(layout.layer(*topmetal2_drawing)).insert(square)

layout.write(out)
print(f"make_topmetal2_fault: {out} has a {side_um:g} um TopMetal2 square at "
      f"({centre.x:.2f}, {centre.y:.2f}) in {top.name}")
