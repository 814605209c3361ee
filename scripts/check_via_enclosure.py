"""Via enclosure on two opposite sides, over the whole final GDS

The kit's rules Vn.Mm.EN want each cut enclosed by a metal on at least two opposite sides by a minimum. This
measures that for every cut of the die, at line ends too: a cut passes where the metal, merged, covers the cut
widened by the minimum to the left and right, or to the bottom and top. It reads the drawn layers (datatype 0), as
the kit's deck does, and fails on any cut that is not so enclosed, on a missing layer of the block, or on a cut that
is not a rectangle.

usage: check_via_enclosure.py GDS
"""
import sys

import klayout.db as kdb

# (rule, cut layer, metal layer, minimum in nm, the block has the cut layer)
RULES = [
    ("V1.M1.EN.1", 21, 19, 2, True),
    ("V2.M2.EN.1", 25, 20, 5, True),
    ("V3.M3.EN.1", 35, 30, 5, True),
    ("V3.M4.EN.2", 35, 40, 11, True),
    ("V4.M4.EN.1", 45, 40, 11, True),
    ("V5.M5.EN.1", 55, 50, 11, True),
    ("V6.M6.EN.1", 65, 60, 11, True),
    ("V7.M7.EN.1", 75, 70, 11, True),
    ("V8.M8.EN.1", 85, 80, 20, False),
    ("V8.M9.EN.2", 85, 90, 20, False),
    ("V9.M9.EN.1", 95, 90, 20, False),
]
SHOWN = 20


def flat_region(layout, top, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return None
    return kdb.Region(top.begin_shapes_rec(index))


def widened(boxes, dx, dy):
    region = kdb.Region()
    region.merged_semantics = False
    for box in boxes:
        region.insert(kdb.Box(box.left - dx, box.bottom - dy, box.right + dx, box.top + dy))
    return region


def enclosure(box, metal, direction, limit):
    """Metal beyond the cut on one side, in database units, up to limit"""
    step = 0
    while step < limit:
        grown = {
            "left": kdb.Box(box.left - step - 1, box.bottom, box.right, box.top),
            "right": kdb.Box(box.left, box.bottom, box.right + step + 1, box.top),
            "bottom": kdb.Box(box.left, box.bottom - step - 1, box.right, box.top),
            "top": kdb.Box(box.left, box.bottom, box.right, box.top + step + 1),
        }[direction]
        if not (kdb.Region(grown) - metal).is_empty():
            return step
        step += 1
    return step


def main(gds_path):
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    if top is None:
        print(f"FAIL: {gds_path} has no top cell")
        return 1
    dbu = layout.dbu
    per_nm = 0.001 / dbu
    if abs(per_nm - round(per_nm)) > 1e-6 or round(per_nm) < 1:
        print(f"FAIL: database unit {dbu} um is not a whole fraction of a nm")
        return 1
    per_nm = round(per_nm)

    failures = 0
    errors = 0
    for rule, cut_number, metal_number, minimum_nm, required in RULES:
        minimum = minimum_nm * per_nm
        cuts_region = flat_region(layout, top, cut_number)
        metal_full = flat_region(layout, top, metal_number)
        if cuts_region is None or cuts_region.is_empty():
            if required:
                print(f"FAIL: {rule}: no shapes on layer {cut_number}/0")
                errors += 1
            else:
                print(f"{rule}: no cuts on layer {cut_number}/0, not used by the block")
            continue
        if metal_full is None:
            print(f"FAIL: {rule}: no metal on layer {metal_number}/0 for {cuts_region.count()} cuts")
            errors += 1
            continue
        metal = metal_full.merged()

        # One box a cut, as drawn
        cuts_region.merged_semantics = False
        boxes = []
        for polygon in cuts_region.each():
            if not polygon.is_box():
                print(f"FAIL: {rule}: cut at {polygon.bbox().to_dtype(dbu)} is not a rectangle")
                errors += 1
                continue
            boxes.append(polygon.bbox())

        # Cuts whose widened box leaves the metal, in both directions
        wide_out = widened(boxes, minimum, 0).not_inside(metal)
        tall_out = widened(boxes, 0, minimum).not_inside(metal)
        wide_bad = {(b.left + minimum, b.bottom, b.right - minimum, b.top) for b in (p.bbox() for p in wide_out.each())}
        tall_bad = {(b.left, b.bottom + minimum, b.right, b.top - minimum) for b in (p.bbox() for p in tall_out.each())}
        bad = sorted(wide_bad & tall_bad)
        print(f"{rule}: {len(boxes)} cuts, {len(bad)} not enclosed by {minimum_nm} nm on two opposite sides")
        for left, bottom, right, top_edge in bad[:SHOWN]:
            box = kdb.Box(left, bottom, right, top_edge)
            local = metal & kdb.Region(box.enlarged(400 * per_nm, 400 * per_nm))
            sides = {side: enclosure(box, local, side, 200 * per_nm) for side in ("left", "right", "bottom", "top")}
            sides = {side: (f"{value / per_nm:g}" if value < 200 * per_nm else "200+")
                     for side, value in sides.items()}
            centre = box.center().to_dtype(dbu)
            print(f"  {rule} at ({centre.x:.3f}, {centre.y:.3f}) um, cut {box.width() / per_nm:g} x "
                  f"{box.height() / per_nm:g} nm, "
                  f"enclosure left {sides['left']}, right {sides['right']}, bottom {sides['bottom']}, "
                  f"top {sides['top']} nm")
        if len(bad) > SHOWN:
            print(f"  ... {len(bad) - SHOWN} more")
        failures += len(bad)

    print(f"FIGURE via_enclosure_failures {failures}")
    if errors:
        print(f"FAIL: the check could not read {errors} layers or cuts")
        return 1
    if failures:
        print(f"FAIL: {failures} cuts not enclosed on two opposite sides")
        return 1
    print("PASS: every cut is enclosed on two opposite sides")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
