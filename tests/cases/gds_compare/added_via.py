# One more instance of the via cell VIA_Via2_YX in the top, on top of an existing one, as routing
# that a metal-only change adds
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
via = layout.cell("VIA_Via2_YX")
if via is None:
    sys.exit(f"{source}: no cell VIA_Via2_YX")
first = next(instance for instance in top.each_inst() if instance.cell_index == via.cell_index())
top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(0, 4800)) * first.trans))
layout.write(target)
