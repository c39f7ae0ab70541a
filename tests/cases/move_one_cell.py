"""Writes a copy of a layout with one standard cell moved by one site (0.46 um), as a bad input of the XOR."""

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_fd_sc_hd__nand2_"):
        instance.transform(db.Trans(db.Vector(460, 0)))
        print(f"moved one {name} by 0.46 um")
        break
else:
    sys.exit("no NAND2 to move")
layout.write(target)
