#!/usr/bin/env python3
# Spare cluster pitch

"""Derives the pitch of the spare gate clusters from the setup slack that a late change must keep.

A change that takes a spare gate sends a signal from its place to the nearest cluster and back. At a pitch P the
nearest cluster is at most P away (Manhattan), so the detour adds up to 2P of wire, driven once by the cell that
drives the signal now and once by the spare gate. Each leg's delay is the driver's delay per fF at the slow corner
times the wire's capacitance, since the wire's own resistance adds under 2% at these lengths.
"""

import argparse
import csv
import gzip
import math
import re


def load_slope(liberty, cell, slew_index=2):
    """Mean delay per fF of a cell's rise and fall, between the 2.88 and 11.52 fF points at a 20 ps input slew."""
    text = gzip.open(liberty, "rt").read() if liberty.endswith(".gz") else open(liberty).read()
    start = text.index(f"cell ({cell})")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    slopes = []
    for kind in ("cell_rise", "cell_fall"):
        table = body[body.index(kind):]
        loads = [float(value) for value in re.search(r'index_2 \("([^"]+)"', table).group(1).split(",")]
        rows = re.search(r"values \(([^;]+)\);", table).group(1)
        row = [float(value) for value in re.findall(r'"([^"]+)"', rows)[slew_index].split(",")]
        low, high = loads.index(2.88), loads.index(11.52)
        slopes.append((row[high] - row[low]) / (loads[high] - loads[low]))
    return sum(slopes) / len(slopes)


def record_slack(table, level):
    for row in csv.reader(open(table)):
        if row[:2] == [level, "setup_slack_ns"]:
            return float(row[2]) * 1000
    raise SystemExit(f"no setup slack of {level} in {table}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the AND-OR cells, standard VT")
    parser.add_argument("--cell", default="AO22x1_ASAP7_75t_R")
    parser.add_argument("--record", required=True, help="runs/signoff.csv")
    parser.add_argument("--level", default="hiu_eco1")
    parser.add_argument("--share", type=float, default=0.5, help="share of the worst slack for the detour")
    parser.add_argument("--wire-ff-per-um", type=float, default=0.173323, help="signal wire capacitance")
    parser.add_argument("--row-um", type=float, default=0.27)
    args = parser.parse_args()

    slope = load_slope(args.liberty, args.cell)
    slack = record_slack(args.record, args.level)
    budget = args.share * slack
    per_um = 2 * slope * args.wire_ff_per_um
    reach = budget / per_um
    pitch = math.floor(reach / args.row_um) * args.row_um
    print(f"worst setup slack of record ({args.level}): {slack:.1f} ps")
    print(f"detour budget: {args.share:.2f} of it, {budget:.1f} ps")
    print(f"{args.cell} at the slow corner: {slope:.2f} ps/fF; wire {args.wire_ff_per_um} fF/um")
    print(f"detour delay: {per_um:.2f} ps per um of distance to the cluster (two legs)")
    print(f"reach: {reach:.2f} um; pitch in whole rows: {pitch:.2f} um")
    print(f"PITCH {pitch:.2f}")


if __name__ == "__main__":
    main()
