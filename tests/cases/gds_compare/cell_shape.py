# One Metal1 box added inside the standard cell sg13g2_nand2_1, which every instance then carries
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.cell("sg13g2_nand2_1")
if cell is None:
    sys.exit(f"{source}: no cell sg13g2_nand2_1")
cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 160, 160))
layout.write(target)
