#!/usr/bin/env python3
"""Small layouts for the mask-layer check: a base, a revision with one Metal2
wire moved (passes), one with an Activ shape moved and one equal to the base
(both must fail)."""
import sys

import klayout.db as db


def layout(activ_shift=0, metal_shift=0):
    result = db.Layout()
    result.dbu = 0.001
    cell = result.create_cell("inverter")
    cell.shapes(result.layer(1, 0)).insert(db.Box(0 + activ_shift, 0, 1000, 500))
    cell.shapes(result.layer(8, 0)).insert(db.Box(0, 0, 200, 2000))
    top = result.create_cell("block")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(5000, 0)))
    top.shapes(result.layer(10, 0)).insert(db.Box(0, 1000 + metal_shift, 6000, 1200 + metal_shift))
    return result


out = sys.argv[1]
layout().write(f"{out}/base.gds")
layout(metal_shift=400).write(f"{out}/metal.gds")
layout(activ_shift=100).write(f"{out}/activ.gds")
layout().write(f"{out}/same.gds")
