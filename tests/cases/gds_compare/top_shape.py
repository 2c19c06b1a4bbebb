# One box of 0.48 by 0.48 um added to the top cell on LAYER/DATATYPE, near the die's lower-left corner
import sys

import klayout.db as db

source, target, layer, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox()
corner = db.Point(box.left + 10000, box.bottom + 10000)
top.shapes(layout.layer(layer, datatype)).insert(db.Box(corner, corner + db.Vector(480, 480)))
layout.write(target)
