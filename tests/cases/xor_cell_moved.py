# A copy of a layout with one NAND2 moved four sites to the east, which the layout XOR must reject.
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith("NAND2x1"):
        instance.transform(db.DTrans(4 * 0.054, 0.0))
        print(f"moved {instance.cell.name} to {instance.dcplx_trans}")
        break
else:
    sys.exit(f"no NAND2x1 cell in {source}")
layout.write(target)
