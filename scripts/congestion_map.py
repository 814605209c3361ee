"""Routing demand map from global-route guides"""
import argparse
import re
import sys

# Track pitch (um) and the global router's capacity cut of each signal layer, as flow/pre_grt.tcl sets them
LAYERS = {
    "M2": ("H", 0.036, 0.25),
    "M3": ("V", 0.036, 0.25),
    "M4": ("H", 0.048, 0.15),
    "M5": ("V", 0.048, 0.20),
    "M6": ("H", 0.064, 0.10),
    "M7": ("V", 0.064, 0.15),
}
MARKS = [(0.5, " "), (0.7, "."), (0.85, ":"), (1.0, "+"), (float("inf"), "#")]


def read_def(path):
    """Return the die box and the macros' boxes in um."""
    units, die, macros = None, None, []
    sizes = {"fakeregfile_128x64": (8.36, 33.6)}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.search(r"- \S+ fakeregfile_128x64 .*\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", line)
            if match:
                x, y = (int(value) / units for value in match.groups())
                width, height = sizes["fakeregfile_128x64"]
                macros.append((x, y, x + width, y + height))
    if units is None or die is None:
        sys.exit(f"FAIL: no units or outline in {path}")
    return die, macros


def read_guides(path, units):
    """Yield (layer, x0, y0, x1, y1) in um for every guide box."""
    count = 0
    with open(path) as guide_file:
        for line in guide_file:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                count += 1
                yield (fields[4], *(int(value) / units for value in fields[:4]))
    if not count:
        sys.exit(f"FAIL: no guides on M2 to M7 in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--units", type=float, default=1000.0)
    parser.add_argument("--bin", type=float, default=5.4)
    args = parser.parse_args()

    die, macros = read_def(args.def_path)
    columns = int((die[2] - die[0]) / args.bin) + 1
    rows = int((die[3] - die[1]) / args.bin) + 1
    demand = {"H": [[0.0] * columns for _ in range(rows)], "V": [[0.0] * columns for _ in range(rows)]}
    capacity = {"H": 0.0, "V": 0.0}
    for direction, pitch, cut in LAYERS.values():
        capacity[direction] += args.bin / pitch * (1.0 - cut) * args.bin

    # Spread each guide's wire length over the bins it crosses
    # A guide is one global-route cell wide, so a horizontal one holds one wire along its length.
    for layer, x0, y0, x1, y1 in read_guides(args.guides, args.units):
        direction = LAYERS[layer][0]
        if direction == "H":
            row = min(rows - 1, int(((y0 + y1) / 2 - die[1]) / args.bin))
            start, end = x0 - die[0], x1 - die[0]
            for column in range(int(start / args.bin), min(columns, int(end / args.bin) + 1)):
                overlap = min(end, (column + 1) * args.bin) - max(start, column * args.bin)
                if overlap > 0:
                    demand["H"][row][column] += overlap
        else:
            column = min(columns - 1, int(((x0 + x1) / 2 - die[0]) / args.bin))
            start, end = y0 - die[1], y1 - die[1]
            for row in range(int(start / args.bin), min(rows, int(end / args.bin) + 1)):
                overlap = min(end, (row + 1) * args.bin) - max(start, row * args.bin)
                if overlap > 0:
                    demand["V"][row][column] += overlap

    def in_macro(row, column):
        x = die[0] + (column + 0.5) * args.bin
        y = die[1] + (row + 0.5) * args.bin
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros)

    # Print a map for each direction, north up, and the share of bins over each mark per third of the die
    for direction in ("H", "V"):
        name = "horizontal (M2, M4, M6)" if direction == "H" else "vertical (M3, M5, M7)"
        print(f"Demand over capacity, {name}, {args.bin} um bins; "
              "' ' < 50%, '.' < 70%, ':' < 85%, '+' < 100%, '#' over, 'm' macro")
        thirds = [[], [], []]
        for row in reversed(range(rows)):
            line = ""
            for column in range(columns):
                if in_macro(row, column):
                    line += "m"
                    continue
                ratio = demand[direction][row][column] / capacity[direction]
                line += next(mark for limit, mark in MARKS if ratio < limit)
                thirds[min(2, column * 3 // columns)].append(ratio)
            print("|" + line + "|")
        for index, ratios in enumerate(thirds):
            ratios.sort()
            mean = sum(ratios) / len(ratios)
            high = ratios[int(0.95 * (len(ratios) - 1))]
            over = sum(ratio >= 0.85 for ratio in ratios)
            print(f"{direction} {['west', 'middle', 'east'][index]} third: mean {100 * mean:.0f}%, "
                  f"95th percentile {100 * high:.0f}%, {over} of {len(ratios)} bins at 85% or more")


if __name__ == "__main__":
    main()
