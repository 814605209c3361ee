#!/usr/bin/env python3
"""Sort the failing setup endpoints of a timing report by cause."""
import re
import sys
from collections import defaultdict

PATH_LINE = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
CLOCKED = re.compile(r"clocked by (\S+)\)")
WIRE_FLOOR_PS = 20.0
MACRO = "fakeregfile"


def read_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        header = "\n".join(lines[:6])
        start = lines[0].split()[0]
        end_line = next(line for line in lines if line.startswith("Endpoint: "))
        end = end_line.split()[1]
        group = next(line for line in lines if line.startswith("Path Group: ")).split(": ")[1]
        clocks = CLOCKED.findall(header)
        slack_line = next((line for line in lines if line.strip().endswith("slack (VIOLATED)")), None)
        if slack_line is None:
            sys.exit(f"FAIL: no slack line for endpoint {end}")
        slack = float(slack_line.split()[0])

        # Data path: from the startpoint to the data arrival time
        steps = []
        for line in lines:
            if "data arrival time" in line:
                break
            match = PATH_LINE.match(line)
            if match:
                steps.append((match.group(5), float(match.group(2)), match.group(6)))
        if not steps:
            sys.exit(f"FAIL: no data path read for endpoint {end}")

        # A step into another instance is a wire, a step within one is a cell arc
        wire = 0.0
        cell = 0.0
        depth = 0
        previous = None
        for pin, delay, master in steps:
            instance = pin.rsplit("/", 1)[0]
            if previous is not None and instance == previous:
                cell += delay
                depth += 1
            elif previous is not None:
                wire += delay
            previous = instance
        masters = [master for _, _, master in steps]
        paths.append(dict(start=start, end=end, group=group, clocks=clocks, slack=slack, wire=wire, cell=cell,
                          depth=depth, macro=any(MACRO in master for master in (masters[0], masters[-1])),
                          start_cell=masters[0]))
    return paths


def cause(path):
    ports = ("cxl_", "mem_", "apb_", "scan_", "irq")
    if path["start"].startswith(ports) or path["end"].startswith(ports):
        return "port budget"
    if path["group"] == "path delay" or (len(path["clocks"]) == 2 and path["clocks"][0] != path["clocks"][1]):
        return "crossing maximum delay"
    if path["macro"]:
        return "macro access"
    # A path whose wires alone take more than its miss is a wire path
    if path["wire"] >= max(WIRE_FLOOR_PS, -path["slack"]):
        return "wire"
    return "gate depth"


def unit(name):
    return name.split(".")[0] if name.startswith("u_") else "top"


def main():
    paths = read_paths(open(sys.argv[1]).read())
    classes = defaultdict(list)
    for path in paths:
        classes[cause(path)].append(path)
    print(f"{len(paths)} failing endpoints, worst {min((p['slack'] for p in paths), default=0):.1f} ps, "
          f"total {sum(p['slack'] for p in paths):.1f} ps")
    print(f"{'cause':24} {'count':>5} {'worst ps':>9} {'TNS ps':>9} {'depth':>6} {'wire %':>7}  endpoint units")
    for name in ("gate depth", "wire", "macro access", "port budget", "crossing maximum delay"):
        group = classes.get(name, [])
        if not group:
            print(f"{name:24} {0:5d}")
            continue
        units = defaultdict(int)
        for path in group:
            units[unit(path["end"])] += 1
        worst = min(group, key=lambda p: p["slack"])
        share = 100 * sum(p["wire"] for p in group) / max(1e-9, sum(p["wire"] + p["cell"] for p in group))
        print(f"{name:24} {len(group):5d} {worst['slack']:9.1f} {sum(p['slack'] for p in group):9.1f} "
              f"{max(p['depth'] for p in group):6d} {share:7.1f}  "
              + ", ".join(f"{u} {n}" for u, n in sorted(units.items(), key=lambda item: -item[1])))
    print()
    for path in sorted(paths, key=lambda p: p["slack"])[:int(sys.argv[2]) if len(sys.argv) > 2 else 20]:
        print(f"{path['slack']:8.1f}  {cause(path):22} depth {path['depth']:2d} wire {path['wire']:6.1f}  "
              f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
