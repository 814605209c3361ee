"""Monitor keep-out in the final GDS"""
import re
import sys

import klayout.db as kdb

KEEPOUT_UM = 20.0
LOW_LAYERS = {
    "V0": 18, "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30,
    "V3": 35, "M4": 40, "V4": 45, "M5": 50, "V5": 55,
}


def die_area(def_path):
    text = open(def_path).read(200000)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"FAIL: no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    return [int(value) / scale for value in die.groups()]


def main(def_path, gds_path):
    x0, y0, x1, y1 = die_area(def_path)
    print(f"die {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um, keep-out {KEEPOUT_UM} um square at the southeast corner")

    # Load the layout and the keep-out box
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"FAIL: {gds_path} has no top cell")
    dbu = layout.dbu
    box = kdb.Box(round((x1 - KEEPOUT_UM) / dbu), round(y0 / dbu), round(x1 / dbu), round((y0 + KEEPOUT_UM) / dbu))
    inner = box.enlarged(-1, -1)

    # Count cell instances over the box
    # Via cells that the router writes are left to the layer check, because vias above M6 may cross the keep-out.
    failures = 0
    cells = [inst for inst in top.each_overlapping_inst(inner) if not inst.cell.name.upper().startswith("VIA")]
    for inst in cells[:10]:
        print(f"  cell {inst.cell.name} at {inst.bbox().to_dtype(dbu)}")
    print(f"cells in the keep-out: {len(cells)}")
    failures += len(cells)

    # Count metal and via shapes below M6 over the box
    for name, number in LOW_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = kdb.Region(top.begin_shapes_rec_overlapping(index, inner)) & kdb.Region(inner)
        count = region.count()
        if count:
            print(f"{name}: {count} shapes in the keep-out, first at {next(iter(region.each())).bbox().to_dtype(dbu)}")
        failures += count

    if failures:
        print(f"FAIL: {failures} cells or shapes below M6 in the keep-out")
        return 1
    print("PASS: the keep-out holds no cell and no metal below M6")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_keepout.py FINAL.def FINAL.gds")
    sys.exit(main(sys.argv[1], sys.argv[2]))
