# The hand-off GDS read back in KLayout: one top cell, rpq, and the cells that hold no shapes.
# Run as klayout -b -rd view=GDS -r scripts/read_gds.py.
import os
import sys

import pya

layout = pya.Layout()
layout.read(view)
name = os.path.basename(view)

tops = [cell.name for cell in layout.top_cells()]
if tops != ["rpq"]:
    print(f"FAIL: {name} has the top cells {', '.join(tops) or 'none'}, not rpq alone")
    sys.exit(1)

top = layout.top_cell().dbbox()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"read back {name}: top cell rpq, {top.width():.2f} x {top.height():.2f} um, {layout.cells()} cells")
if empty:
    print(f"cells without shapes: {', '.join(empty)}")
