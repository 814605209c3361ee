"""Hand-off views check"""
import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

# Band for the view's port slack against the block's own, in ps
# The block counts each budget from one register near its mean clock arrival, with the SDC's derates on that
# register's clock path. A timer that reads the view takes the block's registers to switch on the ideal clock edge,
# and takes the view's minimum clock tree path off one side of each check and the maximum off the other. The view's
# slack can therefore exceed the block's by up to the spread between those two paths, taken as the widest of the three
# clocks at the corner. The margin on both sides covers the interpolation in the view's slew and load tables.
TABLE_MARGIN_PS = 10.0

SIDES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
LOW_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
KINDS = [("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")]


class ParseError(Exception):
    pass


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, good, text):
        if good:
            self.passed += 1
            print(f"ok    {text}")
        else:
            self.failed += 1
            print(f"FAIL  {text}")
        return good


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ParseError(f"{path} is missing or empty")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def sample(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# Plan
def read_pin_plan(io_pins_path, config_path):
    text = read_text(io_pins_path)
    plan = []
    for patterns, side in re.findall(r"set_io_pin_constraint\s+-pin_names\s+\[ports_like\s+\{([^}]*)\}\]\s+-region\s+(\w+):", text):
        if side not in SIDES:
            raise ParseError(f"{io_pins_path}: unknown region side {side}")
        plan.append((SIDES[side], patterns.split()))
    edge = re.search(r"^\s*set\s+keepout_edge\s+([\d.]+)", text, re.M)
    if len(plan) != 4 or not edge:
        raise ParseError(f"{io_pins_path}: expected four edge constraints and keepout_edge, found {len(plan)} and {bool(edge)}")
    config = read_text(config_path)
    layers = dict(re.findall(r"^\s*export\s+IO_PLACER_([HV])\s*\??=\s*(\S+)", config, re.M))
    if set(layers) != {"H", "V"}:
        raise ParseError(f"{config_path}: IO_PLACER_H and IO_PLACER_V not both set")
    return plan, float(edge.group(1)), layers


def planned_side(plan, name):
    base = name.split("[")[0]
    for side, patterns in plan:
        for pattern in patterns:
            regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
            if re.match(regex, base) or re.match(regex, name):
                return side
    return None


# DEF
def read_die(def_path):
    if not os.path.isfile(def_path):
        raise ParseError(f"{def_path} is missing")
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise ParseError(f"{def_path}: no UNITS or DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) not in (2, 4):
        raise ParseError(f"{def_path}: DIEAREA is not a rectangle")
    scale = float(units.group(1))
    xs = [x / scale for x, _ in points]
    ys = [y / scale for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


# LEF
def read_lef(path):
    text = read_text(path)
    tokens = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obs": []}
    position = 0

    def statement():
        nonlocal position
        if ";" not in tokens[position:position + 200]:
            raise ParseError(f"{path}: no ';' after '{' '.join(tokens[position:position + 4])}'")
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def numbers(words, where, count=None):
        if words[:1] == ["MASK"]:
            words = words[2:]
        try:
            values = [float(word) for word in words if word != "BY"]
        except ValueError:
            raise ParseError(f"{path}: bad numbers in {where}: {' '.join(words)}")
        if (count and len(values) != count) or not values or len(values) % 2:
            raise ParseError(f"{path}: wrong count of numbers in {where}: {' '.join(words)}")
        return values

    def shapes(owner):
        nonlocal position
        layer = None
        found = []
        while position < len(tokens):
            if tokens[position] == "END":
                position += 1
                return found
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise ParseError(f"{path}: {words[0]} before LAYER in {owner}")
                values = numbers(words[1:], owner, 4 if words[0] == "RECT" else None)
                xs, ys = values[0::2], values[1::2]
                found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif words[0] not in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
                raise ParseError(f"{path}: unexpected '{' '.join(words)}' in {owner}")
        raise ParseError(f"{path}: {owner} has no END")

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            if macro["name"] is not None:
                raise ParseError(f"{path}: more than one MACRO")
            macro["name"] = tokens[position + 1]
            position += 2
        elif word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while tokens[position] != "END":
                key = tokens[position]
                if key == "PORT":
                    position += 1
                    pin["shapes"] += shapes(f"pin {name}")
                    continue
                words = statement()
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key not in PIN_STATEMENTS and not key.startswith("ANTENNA"):
                    raise ParseError(f"{path}: unexpected '{' '.join(words)}' in pin {name}")
            if tokens[position + 1] != name:
                raise ParseError(f"{path}: pin {name} ends as {tokens[position + 1]}")
            position += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            macro["obs"] += shapes("OBS")
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1] in ("LIBRARY", macro["name"], "UNITS"):
            position += 2
        elif macro["name"] is not None and word in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            words = statement()
            if word == "SIZE":
                macro["size"] = tuple(numbers(words[1:], "SIZE", 2))
            elif word == "ORIGIN":
                macro["origin"] = tuple(numbers(words[1:], "ORIGIN", 2))
            elif word == "CLASS":
                macro["class"] = words[1]
        elif macro["name"] is None and word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "UNITS"):
            if word == "UNITS":
                position += 1
            else:
                statement()
        else:
            raise ParseError(f"{path}: unexpected '{word}' near token {position}")
    if macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return macro


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


# Liberty
def liberty_groups(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z_][\w.\[\]!$]*|[-+]?[\d.]+(?:[eE][-+]?\d+)?)|([{}();:,]))')
    root = {"kind": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    pending = []
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"{path}: cannot read line {line}")
            break
        position = match.end()
        value = match.group(1) or match.group(2) or match.group(3)
        pending.append(value)
        if value == "{":
            if len(pending) < 4 or pending[1] != "(" or pending[-2] != ")":
                raise ParseError(f"{path}: bad group header {' '.join(pending)}")
            args = [word.strip('"') for word in pending[2:-2] if word != ","]
            group = {"kind": pending[0], "args": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            pending = []
        elif value == "}":
            if len(pending) != 1 or len(stack) == 1:
                raise ParseError(f"{path}: unbalanced group near {' '.join(pending)}")
            stack.pop()
            pending = []
        elif value == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1]["attrs"][pending[0]] = " ".join(pending[2:-1]).strip('"')
            elif len(pending) >= 4 and pending[1] == "(" and pending[-2] == ")":
                stack[-1]["attrs"][pending[0]] = ",".join(word.strip('"') for word in pending[2:-2] if word != ",")
            pending = []
    if len(stack) != 1 or pending:
        raise ParseError(f"{path}: ends inside a group")
    return root


def liberty_ports(path, cell_name):
    root = liberty_groups(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise ParseError(f"{path}: no cell {cell_name}")
    types = {group["args"][0]: group["attrs"] for group in library["groups"] if group["kind"] == "type"}
    ports = {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            for name in group["args"]:
                ports[name] = group["attrs"].get("direction")
        elif group["kind"] == "bus":
            bits = [pin for pin in group["groups"] if pin["kind"] == "pin"]
            if bits:
                for pin in bits:
                    for name in pin["args"]:
                        ports[name] = pin["attrs"].get("direction", group["attrs"].get("direction"))
            else:
                bus_type = types.get(group["attrs"].get("bus_type"))
                if bus_type is None:
                    raise ParseError(f"{path}: bus {group['args'][0]} has no type")
                for name in expand(group["args"][0], int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                    ports[name] = group["attrs"].get("direction")
    if None in ports.values():
        raise ParseError(f"{path}: pins without a direction, such as {[n for n, d in ports.items() if d is None][0]}")
    return library["args"][0], ports, cells[0]


def clock_tree_paths(cell):
    found = {}
    for pin in cell["groups"]:
        if pin["kind"] != "pin":
            continue
        for timing in pin["groups"]:
            kind = timing["attrs"].get("timing_type", "")
            if kind.endswith("clock_tree_path"):
                values = [float(table["attrs"]["values"].split(",")[0]) for table in timing["groups"]
                          if table["kind"] == "cell_rise" and "values" in table["attrs"]]
                if len(values) != 1:
                    raise ParseError(f"{pin['args'][0]}: {kind} without one cell_rise table")
                found.setdefault(pin["args"][0], {})[kind.split("_")[0]] = values[0]
    return found


# Verilog
def verilog_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ParseError(f"{path}: no module {module}")
    order = [name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()]
    ports = {}
    widths = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            widths[name] = (int(msb), int(lsb)) if msb else (None, None)
            for bit in expand(name, *widths[name]):
                ports[bit] = direction.upper()
    missing = [name for name in order if name not in widths]
    if missing or not ports:
        raise ParseError(f"{path}: ports without a declaration, such as {missing[:1]}")
    return ports, [(name, widths[name]) for name in order]


def write_wrapper(path, ports, directions):
    lines = [f"module views_top ({', '.join(name for name, _ in ports)});"]
    for name, (msb, lsb) in ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {directions[name]}{width} {name};")
    lines.append(f"  hiu u_hiu ({', '.join(f'.{name}({name})' for name, _ in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_figures(path):
    figures = {}
    arrivals = {}
    for line in read_text(path).splitlines():
        words = line.split()
        kind = (words[0], words[1]) if len(words) == 3 else None
        if kind in KINDS or (kind and kind[0] == "arrival"):
            try:
                value = float(words[2])
            except ValueError:
                raise ParseError(f"{path}: no figure in '{line}'")
            if kind in KINDS:
                figures[kind] = value
            else:
                arrivals[kind[1]] = value
        elif words and words[0] != "corner":
            raise ParseError(f"{path}: cannot read '{line}'")
    return figures, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--io-pins", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILES")
    args = parser.parse_args()
    tally = Tally()
    views = args.views
    corners = [entry.split("=", 1)[0] for entry in args.liberty]
    if not corners:
        tally.check(False, "no corner's standard-cell Liberty given")

    def step(text, action):
        try:
            return action()
        except ParseError as error:
            tally.check(False, f"{text}: {error}")
            return None

    # Read the views
    print(f"Reading the views in {views}")
    plan = step("pin plan", lambda: read_pin_plan(args.io_pins, args.config))
    die = step("die", lambda: read_die(args.def_path))
    lef = step("LEF", lambda: read_lef(os.path.join(views, "hiu.lef")))
    netlist = step("netlist", lambda: verilog_ports(os.path.join(views, "hiu.v"), "hiu"))
    libraries = {}
    for corner in corners:
        libraries[corner] = step(f"{corner} Liberty", lambda: liberty_ports(os.path.join(views, f"hiu_{corner}.lib"), "hiu"))

    # Check the outline
    print("Outline")
    if lef and die:
        width, height = die[2] - die[0], die[3] - die[1]
        size = lef["size"]
        tally.check(abs(size[0] - width) < 0.0005 and abs(size[1] - height) < 0.0005,
                    f"LEF SIZE {size[0]:.3f} x {size[1]:.3f} um, DEF DIEAREA {width:.3f} x {height:.3f} um")
        tally.check(lef["name"] == "hiu" and lef["class"] == "BLOCK" and lef["origin"] == (0.0, 0.0),
                    f"macro {lef['name']}, CLASS {lef['class']}, ORIGIN {lef['origin'][0]:g} {lef['origin'][1]:g}")

    # Check pin edges and layers
    print("Pins")
    if lef and die and plan:
        sides, keepout_edge, layers = plan
        width, height = die[2] - die[0], die[3] - die[1]
        keepout = (width - keepout_edge, 0.0, width, keepout_edge)
        wanted_layer = {"west": layers["H"], "east": layers["H"], "north": layers["V"], "south": layers["V"]}
        faults = []
        counts = dict.fromkeys(wanted_layer, 0)
        lowest_east, last_south = height, 0.0
        for name, pin in lef["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            side = planned_side(sides, name)
            if side is None:
                faults.append(f"{name} is in no edge's plan")
                continue
            if len(pin["shapes"]) != 1:
                faults.append(f"{name} has {len(pin['shapes'])} shapes")
                continue
            layer, box = pin["shapes"][0]
            touches = {"west": box[0] <= 0.0, "east": box[2] >= width, "north": box[3] >= height, "south": box[1] <= 0.0}
            if not touches[side]:
                edges = [edge for edge, touching in touches.items() if touching] or ["inside"]
                faults.append(f"{name} is on the {'/'.join(edges)} edge, not {side}")
            elif layer != wanted_layer[side]:
                faults.append(f"{name} is on {layer}, not {wanted_layer[side]}")
            elif side == "east" and box[1] < keepout[3]:
                faults.append(f"{name} starts at y {box[1]:.3f}, inside the keep-out's {keepout[3]:g} um")
            elif side == "south" and box[2] > keepout[0]:
                faults.append(f"{name} ends at x {box[2]:.3f}, east of the keep-out's {keepout[0]:.3f} um")
            else:
                counts[side] += 1
                if side == "east":
                    lowest_east = min(lowest_east, box[1])
                elif side == "south":
                    last_south = max(last_south, box[2])
        for fault in faults[:10]:
            print(f"      {fault}")
        tally.check(not faults, f"signal pins on their planned edges and layers: "
                    + ", ".join(f"{side} {count}" for side, count in counts.items())
                    + (f"; {len(faults)} misplaced" if faults else ""))
        print(f"      lowest east pin starts at y {lowest_east:.3f} um, last south pin ends at x {last_south:.3f} um")

        # Check the keep-out
        print(f"Keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f} um")
        pin_shapes = [f"{name} on {layer}" for name, pin in lef["pins"].items() for layer, box in pin["shapes"]
                      if layer in LOW_LAYERS and overlaps(box, keepout)]
        tally.check(not pin_shapes, f"no pin shape on M1-M5 in the keep-out"
                    + (f": {sample(pin_shapes)}" if pin_shapes else ""))
        for layer in LOW_LAYERS:
            boxes = [box for obs_layer, box in lef["obs"] if obs_layer == layer]
            inside = [box for box in boxes if overlaps(box, keepout)]
            clipped = [(max(b[0], 0.0), max(b[1], 0.0), min(b[2], width), min(b[3], height)) for b in boxes]
            free = width * height - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
            covered = union_area([box for box in clipped if box[0] < box[2] and box[1] < box[3]])
            tally.check(not inside and abs(covered - free) < 1e-3 * free,
                        f"{layer} OBS: {len(inside)} in the keep-out, {covered:.1f} of {free:.1f} um2 outside it covered")

    # Check port names and directions
    print("Ports")
    lef_ports = None
    if lef:
        lef_ports = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if netlist:
        reference, order = netlist
        print(f"      hiu.v: {len(reference)} port bits in {len(order)} ports")
        others = [("hiu.lef", lef_ports)] + [(f"hiu_{corner}.lib", libraries[corner] and libraries[corner][1]) for corner in corners]
        for label, ports in others:
            if ports is None:
                continue
            ports = {name: direction.upper() for name, direction in ports.items()}
            missing = set(reference) - set(ports)
            extra = set(ports) - set(reference)
            turned = [name for name in set(ports) & set(reference) if ports[name] != reference[name]]
            faults = [f"{len(names)} {kind} ({sample(names)})" for kind, names in
                      (("missing", missing), ("extra", extra), ("with another direction", turned)) if names]
            tally.check(not faults, f"{label}: " + (", ".join(faults) if faults else f"{len(ports)} ports match hiu.v"))

    # Check each corner's timing view against the block's own port slack
    print("Port slack, view against block")
    work = os.path.join(views, "check")
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, "views_top.v")
    if netlist:
        reference, order = netlist
        write_wrapper(wrapper, order, {name: reference[expand(name, *width)[0]].lower() for name, width in order})
    for entry in args.liberty:
        corner, files = entry.split("=", 1)
        block, arrivals = step(f"{corner} block figures",
                               lambda: read_figures(os.path.join(views, f"hiu_{corner}_ports.txt"))) or (None, {})
        spread = None
        if libraries.get(corner):
            trees = step(f"{corner} clock tree paths", lambda: clock_tree_paths(libraries[corner][2])) or {}
            for clock in ("clk_core", "clk_mem", "pclk"):
                tree = trees.get(clock, {})
                if tally.check("min" in tree and "max" in tree and clock in arrivals,
                               f"{corner} {clock}: block mean arrival {arrivals.get(clock, float('nan')):.2f} ps, "
                               f"view clock tree paths {tree.get('min', float('nan')):.2f} to "
                               f"{tree.get('max', float('nan')):.2f} ps"):
                    spread = max(spread or 0.0, tree["max"] - tree["min"])
        if spread is not None:
            print(f"      {corner} band: view minus block from {-TABLE_MARGIN_PS:g} to {spread + TABLE_MARGIN_PS:.2f} ps")
        if not netlist:
            tally.check(False, f"{corner}: no test top without the netlist")
            continue
        log_path = os.path.join(work, f"timing_{corner}.log")
        environment = dict(os.environ, CORNER=corner, TECH_LEF=args.tech_lef, VIEW_LEF=os.path.join(views, "hiu.lef"),
                           VIEW_LIB=os.path.join(views, f"hiu_{corner}.lib"), LIBERTY=" ".join(files.split()),
                           WRAPPER=wrapper, SDC=args.sdc)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views_timing.tcl")
        print(f"      timing the test top with hiu_{corner}.lib, log in {log_path}")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.timer) + [script], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        view = {}
        errors = []
        for line in open(log_path):
            words = line.split()
            if words[:2] == ["FIGURE", corner] and len(words) == 5:
                try:
                    view[(words[2], words[3])] = float(words[4])
                except ValueError:
                    pass
            elif words[:1] == ["ERROR"] or line.startswith(("Error", "[ERROR")):
                errors.append(line.strip())
        if status != 0 or errors:
            tally.check(False, f"{corner}: the timer stopped (exit {status}): {errors[0] if errors else 'see ' + log_path}")
        for kind in KINDS:
            label = f"{corner} {kind[0]} {kind[1]}"
            if block is None or kind not in block:
                tally.check(False, f"{label}: no block figure in hiu_{corner}_ports.txt")
            elif kind not in view:
                tally.check(False, f"{label}: no figure from the view (see {log_path})")
            else:
                difference = view[kind] - block[kind]
                inside = spread is not None and -TABLE_MARGIN_PS <= difference <= spread + TABLE_MARGIN_PS
                tally.check(inside, f"{label}: block {block[kind]:.2f} ps, view {view[kind]:.2f} ps, "
                            f"difference {difference:+.2f} ps")

    print(f"views-check: {tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
