"""Supply feed points of the top-level M9 straps"""
import os
import re
import sys

# Top-level M9 straps over the block, in block coordinates (um)
M9_PITCH = 21.6
M9_FIRST = {"VDD": 3.6, "VSS": 14.4}


def m8_straps(def_path):
    """Return the M8 stripes of each supply net as (y, x_start, x_end) in um."""
    if not os.path.isfile(def_path):
        sys.exit(f"FAIL: no DEF at {def_path}")
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    in_special = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                stripe = re.search(r"M8 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+|\*) \)", line)
                if stripe and net in straps:
                    x0, y, x1 = (int(value) / units for value in stripe.groups()[:3])
                    straps[net].append((y, min(x0, x1), max(x0, x1)))
    if units is None:
        sys.exit(f"FAIL: no UNITS line in {def_path}")
    for name, found in straps.items():
        if not found:
            sys.exit(f"FAIL: no M8 stripes of {name} in {def_path}")
    return straps


def main(def_path):
    straps = m8_straps(def_path)
    for net, stripes in straps.items():
        points = []
        for y, x_start, x_end in sorted(stripes):
            x = M9_FIRST[net]
            while x <= x_end:
                if x >= x_start:
                    points.append(f'["M8", {x:.1f}, {y:.2f}]')
                x += M9_PITCH
        print(f"# {net}: {len(stripes)} M8 stripes, {len(points)} crossings", file=sys.stderr)
        rows = [", ".join(points[index:index + 6]) for index in range(0, len(points), 6)]
        print(f"sources.{net} = [" + ",\n               ".join(rows) + "]")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: feed_points.py FINAL.def")
    main(sys.argv[1])
