# two wide TopMetal2 lines 3 um apart over 100 um, which the TopMetal2 check must fail
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_case")
layer = layout.layer(134, 0)
top.shapes(layer).insert(db.DBox(0.0, 0.0, 100.0, 6.0))
top.shapes(layer).insert(db.DBox(0.0, 9.0, 100.0, 15.0))
layout.write(sys.argv[1])
