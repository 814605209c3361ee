#!/usr/bin/env python3
# Mutant kill sets of two benches

import argparse
import csv
import io
import re
import sys

COLUMNS = ["number", "draw", "verdict", "run", "change"]
VERDICTS = {"caught", "hung", "survived", "equivalent", "set aside"}

# A run that hangs on a mutant catches it, as a failing run does
CAUGHT = {"caught", "hung"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read a mutants.csv of the sign-off's mutant check, with the source path cut back to rtl/
# Lines of the extracted reference that start with # are its title.
def read_mutants(path):
    try:
        with open(path, newline="") as handle:
            text = "".join(line for line in handle if not line.startswith("#"))
    except OSError as error:
        fail(f"{path}: {error}")
    reader = csv.DictReader(io.StringIO(text))
    if reader.fieldnames != COLUMNS:
        fail(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
    rows = list(reader)
    if not rows:
        fail(f"{path}: no mutants")
    mutants = {}
    for row in rows:
        if row["draw"] not in ("all", "control") or row["verdict"] not in VERDICTS or not row["number"].isdigit():
            fail(f"{path}: unparsed row {row}")
        change = re.sub(r"^\S*?/rtl/", "rtl/", row["change"])
        key = (row["draw"], row["number"])
        if key in mutants:
            fail(f"{path}: mutant {key} listed twice")
        mutants[key] = {"verdict": row["verdict"], "run": row["run"], "change": change}
    return mutants


# Keep the columns that the comparison needs, with the path cut back
def extract(source, target, title):
    mutants = read_mutants(source)
    with open(target, "w", newline="") as handle:
        handle.write(f"# {title}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for (draw, number), mutant in sorted(mutants.items(), key=lambda item: (item[0][0], int(item[0][1]))):
            writer.writerow([number, draw, mutant["verdict"], mutant["run"], mutant["change"]])
    print(f"wrote {len(mutants)} mutants to {target}")


# Every mutant that the reference bench caught must be caught by the new one, from the same draw
def compare(reference_path, new_path):
    reference = read_mutants(reference_path)
    new = read_mutants(new_path)
    if set(reference) != set(new):
        fail(f"the draws differ: {sorted(set(reference) ^ set(new))}")
    lost = []
    for key in sorted(reference, key=lambda item: (item[0], int(item[1]))):
        if reference[key]["change"] != new[key]["change"]:
            fail(f"mutant {key} differs: '{reference[key]['change']}' against '{new[key]['change']}'")
        old_verdict = reference[key]["verdict"]
        new_verdict = new[key]["verdict"]
        print(f"{key[0]:8s} {key[1]:>4s}  {old_verdict:10s} {reference[key]['run']:22s} "
              f"{new_verdict:10s} {new[key]['run']}")
        if old_verdict in CAUGHT and new_verdict not in CAUGHT:
            lost.append(key)
    for draw in ("all", "control"):
        old_count = sum(1 for key in reference if key[0] == draw and reference[key]["verdict"] in CAUGHT)
        new_count = sum(1 for key in new if key[0] == draw and new[key]["verdict"] in CAUGHT)
        print(f"{draw}: {old_count} caught by the reference bench, {new_count} by the new bench")
    if lost:
        fail(f"the new bench lets through mutants that the reference bench caught: {lost}")
    print("PASS: the new bench catches every mutant that the reference bench caught")


# After an RTL patch the draw moves, so mutants are paired by their change with the line number left out
# A paired mutant that the reference bench caught must still be caught, and a mutant that only the patched RTL has
# must be caught or proved equivalent.
def unnumbered(change):
    return re.sub(r"^(rtl/[^:]+):\d+:", r"\1:", change)


def compare_patched(reference_path, new_path):
    reference = read_mutants(reference_path)
    new = read_mutants(new_path)
    old_by_change = {}
    for key, mutant in reference.items():
        old_by_change.setdefault((key[0], unnumbered(mutant["change"])), []).append(mutant)
    lost = []
    uncaught_new = []
    paired = 0
    for key in sorted(new, key=lambda item: (item[0], int(item[1]))):
        mutant = new[key]
        matches = old_by_change.get((key[0], unnumbered(mutant["change"])), [])
        if matches:
            paired += 1
            old_verdict = matches[0]["verdict"]
            print(f"{key[0]:8s} {key[1]:>4s}  paired     {old_verdict:10s} {mutant['verdict']:10s} {mutant['run']}")
            if old_verdict in CAUGHT and mutant["verdict"] not in CAUGHT:
                lost.append(key)
        else:
            print(f"{key[0]:8s} {key[1]:>4s}  new        {'':10s} {mutant['verdict']:10s} {mutant['run']}  {mutant['change']}")
            if mutant["verdict"] not in CAUGHT and mutant["verdict"] != "equivalent":
                uncaught_new.append(key)
    print(f"{paired} of {len(new)} mutants paired with the reference draw by their change")
    if lost:
        fail(f"the new bench lets through paired mutants that the reference bench caught: {lost}")
    if uncaught_new:
        fail(f"mutants drawn only from the patched RTL survive: {uncaught_new}")
    print("PASS: every paired mutant caught before is caught, and every new mutant is caught or equivalent")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extract", nargs=3, metavar=("MUTANTS_CSV", "TARGET", "TITLE"))
    parser.add_argument("--compare", nargs=2, metavar=("REFERENCE", "MUTANTS_CSV"))
    parser.add_argument("--compare-patched", nargs=2, metavar=("REFERENCE", "MUTANTS_CSV"))
    arguments = parser.parse_args()
    if arguments.extract:
        extract(*arguments.extract)
    elif arguments.compare:
        compare(*arguments.compare)
    elif arguments.compare_patched:
        compare_patched(*arguments.compare_patched)
    else:
        fail("give --extract, --compare or --compare-patched")


if __name__ == "__main__":
    main()
