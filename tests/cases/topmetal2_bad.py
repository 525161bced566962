import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_bad")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.Box(0, 0, 100000, 10000))
top.shapes(topmetal2).insert(db.Box(0, 14000, 100000, 24000))
layout.write(sys.argv[1])
