"""Bad input for the via enclosure check: two V5 cuts at M5 line ends without 11 nm of metal beyond them

It draws one enclosed cut on each cut layer V1 to V7 and on V5:
- a 24 nm M5 strap that ends flush with the 24 x 288 nm cut on an M6 strap (no enclosure at the end; must fail),
- the same strap's cut inside its length (must pass),
- a 24 x 24 nm cut 10 nm from an M5 line end (must fail) and one 11 nm from it (must pass).
"""
import sys

import klayout.db as kdb

out_dir = sys.argv[1]
layout = kdb.Layout()
# The flow's GDS unit, 0.25 nm; coordinates below are in nm
layout.dbu = 0.00025
top = layout.create_cell("via_enclosure_case")


def draw(number, left, bottom, right, top_edge):
    top.shapes(layout.layer(number, 0)).insert(kdb.Box(4 * left, 4 * bottom, 4 * right, 4 * top_edge))


# One cut on each cut layer of the block, with 20 nm of its metals on every side
for offset, (cut, below, above) in enumerate([(21, 19, 20), (25, 20, 30), (35, 30, 40), (45, 40, 50),
                                              (55, 50, 60), (65, 60, 70), (75, 70, 80)]):
    x = 1000 + offset * 500
    draw(cut, x, 1000, x + 24, 1032)
    draw(below, x - 20, 980, x + 44, 1052)
    draw(above, x - 20, 980, x + 44, 1052)

# A 24 nm M5 strap from y 5000 to 9000 on two M6 straps, with 24 x 288 nm cuts at its lower end and inside it
draw(50, 5000, 5000, 5024, 9000)
draw(60, 4000, 5000, 7000, 5288)
draw(55, 5000, 5000, 5024, 5288)
draw(60, 4000, 7000, 7000, 7288)
draw(55, 5000, 7000, 5024, 7288)

# 24 nm M5 wires with 24 x 24 nm cuts 10 nm and 11 nm from their upper ends, under M6 wires
draw(50, 8000, 5000, 8024, 6038)
draw(55, 8000, 6004, 8024, 6028)
draw(60, 7900, 6004, 8100, 6028)
draw(50, 9000, 5000, 9024, 6039)
draw(55, 9000, 6004, 9024, 6028)
draw(60, 8900, 6004, 9100, 6028)

layout.write(f"{out_dir}/via_enclosure_case.gds")
print(f"wrote {out_dir}/via_enclosure_case.gds")
