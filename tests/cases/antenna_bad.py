import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
top = layout.create_cell("antenna_bad")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(-1000000, 1600, 625, 1770))
layout.write(sys.argv[1])
