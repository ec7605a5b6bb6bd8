"""Writes a layout whose only n-well reaches no tap, for check_wells.py."""

import pya

layout = pya.Layout()
layout.dbu = 0.001
well = layout.layer(1, 0)
tap = layout.create_cell("TAPCELL_ASAP7_75t_R")
tap.shapes(well).insert(pya.Box(0, 0, 108, 270))
top = layout.create_cell("wells_bad")
top.shapes(well).insert(pya.Box(0, 0, 20000, 270))
top.insert(pya.CellInstArray(tap.cell_index(), pya.Trans(50000, 0)))
layout.write(out)
