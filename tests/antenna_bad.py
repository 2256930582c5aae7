#!/usr/bin/env python3
"""Writes a layout that breaks the antenna rule, for the strict antenna check's own test.

One sg13g2_inv_1 from the kit's GDS, with a 60 x 60 um Metal2 plate joined by a Via1 to its input pin and no
diode: a Metal2 to gate area ratio of about 15,000 against the limit of 200.
    tests/antenna_bad.py OUT.gds
"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
cell = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_bad")
top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(via1).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
top.shapes(metal2).insert(db.DBox(0.30, 1.50, 60.30, 61.50))
layout.write(out)
