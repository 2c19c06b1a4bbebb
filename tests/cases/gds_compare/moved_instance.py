# The top's instance spare_g05_nand2_1 moved one site (0.48 um) to the right
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
moved = 0
for instance in top.each_inst():
    if instance.property(1) == "spare_g05_nand2_1":
        instance.transform(db.Trans(db.Vector(480, 0)))
        moved += 1
if moved != 1:
    sys.exit(f"{source}: {moved} instances named spare_g05_nand2_1")
layout.write(target)
