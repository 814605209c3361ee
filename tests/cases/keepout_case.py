"""Bad input for the keep-out check: a 60 um die with a cell, M3 and a via in the southeast corner"""
import sys

import klayout.db as kdb

out_dir = sys.argv[1]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("keepout_case")
top.shapes(layout.layer(235, 0)).insert(kdb.Box(0, 0, 60000, 60000))
top.shapes(layout.layer(30, 0)).insert(kdb.Box(45000, 5000, 45100, 15000))
top.shapes(layout.layer(60, 0)).insert(kdb.Box(40000, 2000, 60000, 2500))
top.shapes(layout.layer(55, 0)).insert(kdb.Box(50000, 2000, 50050, 2050))
filler = layout.create_cell("FILLERxp5_ASAP7_75t_L")
filler.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 54, 270))
top.insert(kdb.CellInstArray(filler.cell_index(), kdb.Trans(kdb.Point(52000, 8000))))
layout.write(f"{out_dir}/keepout_case.gds")
with open(f"{out_dir}/keepout_case.def", "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN keepout_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    handle.write("DIEAREA ( 0 0 ) ( 60000 60000 ) ;\nEND DESIGN\n")
print(f"wrote {out_dir}/keepout_case.gds and .def")
