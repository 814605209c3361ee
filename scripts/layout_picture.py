"""Floorplan picture of the final DEF"""
import collections
import pathlib
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

WIDTH, HEIGHT = 800, 670
KEEPOUT_UM = 20.0
FANOUT_LIMIT = 24
PIN_UM = 1.6
TEXT_UM = 2.4
LEGEND_COLUMNS = 5
LEGEND_ROW_UM = 4.2
OVERSAMPLING = 3

# Unit colours
UNITS = {
    "u_tracker": ("tracker", 0x2f6fd0),
    "u_ingress": ("ingress", 0xf08a1c),
    "u_containment": ("containment", 0x2ea043),
    "u_merger": ("merger", 0xd63a3a),
    "u_regs": ("registers", 0xb8b820),
    "u_write_buffer": ("write buffer", 0x9a6a3c),
    "u_mem_issue": ("memory issue", 0xe05aa8),
    "u_completion_cross": ("completion cross", 0x17b0c0),
    "u_header_queue": ("header queue", 0x8a5cc8),
}
NEUTRAL = {
    "clock": ("clock tree", 0x202020),
    "hold": ("hold buffers", 0x7a7a7a),
    "glue": ("top level", 0xbcbcbc),
    "fill": ("fill and taps", 0xe4e4e4),
    "changed": ("ECO cells", 0xff00ff),
}

CLOCK_NAME = re.compile(r"clkbuf|clkload|root_delay_buf|clock_mux")
# Synthesis and repair name their cells _123_ or word123, so these carry no unit
ANONYMOUS_NAME = re.compile(r"_\d+_|(?!input|output)[a-z]+\d+$")


def fail(message):
    sys.exit(f"layout_picture: {message}")


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {path}")
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} announces {match.group(1)} entries, {len(statements)} parsed")
    return statements


def read_lef_sizes(lef_dir):
    sizes, blocks = {}, set()
    files = sorted(pathlib.Path(lef_dir).glob("*.lef"))
    if not files:
        fail(f"no LEF files in {lef_dir}")
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words == ["END", macro]:
                macro = None
    print(f"{len(sizes)} LEF macros from {len(files)} files in {lef_dir}")
    return sizes, blocks


def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return first if first in UNITS else None


def classify(name, master, blocks):
    if master in blocks:
        return "macro"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "fill"
    if name.startswith("hold") or master.startswith("HB"):
        return "hold"
    if CLOCK_NAME.search(name):
        return "clock"
    if unit_of(name):
        return unit_of(name)
    if ANONYMOUS_NAME.match(name):
        return None
    return "glue"


def spread_units(owner, nets, free):
    # Give each unnamed cell the unit that most of its neighbours belong to
    # Synthesis flattens the design and only registers and macros keep the unit in their names, so the logic between
    # them is assigned by connectivity. Nets above FANOUT_LIMIT pins (scan enable, resets) are left out.
    nets_of = collections.defaultdict(list)
    for members in nets:
        for member in members:
            if member in free:
                nets_of[member].append(members)
    frontier = {cell for cell in free if any(o in owner for net in nets_of[cell] for o in net)}
    while frontier:
        found = {}
        for cell in frontier:
            votes = collections.Counter(owner[o] for net in nets_of[cell] for o in net if o in owner)
            found[cell] = votes.most_common(1)[0][0]
        owner.update(found)
        free -= found.keys()
        frontier = {o for cell in found for net in nets_of[cell] for o in net if o in free}
    return free


def read_def(def_path, sizes, blocks):
    try:
        text = pathlib.Path(def_path).read_text()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {def_path}")
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    # Place the components
    cells = []
    for statement in section(text, "COMPONENTS", def_path):
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not head or not place:
            fail(f"{def_path}: component without placement: {statement[:80]}")
        name, master = head.groups()
        if master not in sizes:
            fail(f"{def_path}: no LEF size for master {master} of {name}")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        cells.append((name, classify(name, master, blocks), kdb.DBox(x, y, x + width, y + height)))

    # Collect the signal pins
    pins = []
    for statement in section(text, "PINS", def_path):
        if re.search(r"\+\s*(SPECIAL|USE\s+(POWER|GROUND))", statement):
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place:
            fail(f"{def_path}: pin without placement: {statement[:80]}")
        pins.append((int(place.group(1)) / scale, int(place.group(2)) / scale))

    # Collect the cells on each signal net
    nets = []
    for statement in section(text, "NETS", def_path):
        if re.search(r"\+\s*USE\s+(CLOCK|POWER|GROUND)", statement):
            continue
        members = [cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])]
        members = [cell for cell in members if cell != "PIN"]
        if 1 < len(members) <= FANOUT_LIMIT:
            nets.append(members)
    return die_box, cells, pins, nets


def tint(color, amount):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw(layout, top, die_box, cells, owner, pins, highlight=None):
    x0, y0, x1, y1 = die_box
    styles = []

    def add_layer(color, dither=0, frame=None, width=1):
        styles.append((len(styles) + 1, color, dither, color if frame is None else frame, width))
        return top.shapes(layout.layer(len(styles), 0))

    # Set up one layer per colour class, the last on top
    layers = {"fill": add_layer(NEUTRAL["fill"][1])}
    for unit, (_, color) in UNITS.items():
        layers[unit] = add_layer(color)
    for kind in ("glue", "hold", "clock", "changed"):
        layers[kind] = add_layer(NEUTRAL[kind][1])
    macro_layers = {unit: add_layer(tint(color, 0.55), 0, color, 2) for unit, (_, color) in UNITS.items()}
    macro_layers[None] = add_layer(tint(NEUTRAL["glue"][1], 0.5), 0, 0x606060, 2)
    keepout_layer = add_layer(0xc02020, 5, 0xc02020, 2)
    pin_layer = add_layer(0x000000)
    outline_layer = add_layer(0x000000, 1, 0x000000, 2)
    # Give the text layer a white frame, because the view marks each text origin in the frame colour
    text_layer = add_layer(0xffffff, 1)

    # Draw the cells and the labelled macros
    counts = collections.Counter()
    for name, kind, box in cells:
        if kind == "macro":
            unit = unit_of(name)
            macro_layers[unit].insert(box)
            label = kdb.DText(UNITS[unit][0] if unit else "macro", kdb.DTrans(kdb.DTrans.R90, box.center()))
            label.size, label.halign, label.valign = TEXT_UM, kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignCenter
            text_layer.insert(label)
            counts["macros"] += 1
            continue
        kind = owner.get(name, kind) or "glue"
        if highlight and (name in highlight if isinstance(highlight, set) else name.startswith(highlight)):
            kind = "changed"
        layers[kind].insert(box)
        counts[kind] += 1
    for kind in list(UNITS) + list(NEUTRAL) + ["macros"]:
        label = UNITS[kind][0] if kind in UNITS else NEUTRAL[kind][0] if kind in NEUTRAL else kind
        print(f"  {label:18s} {counts[kind]:6d}")
    if not sum(counts.values()):
        fail("no components drawn")

    # Draw the keep-out, the pin marks and the die outline
    keepout_layer.insert(kdb.DBox(x1 - KEEPOUT_UM, y0, x1, y0 + KEEPOUT_UM))
    sides = collections.Counter()
    for x, y in pins:
        side = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        sides[side] += 1
        pin_layer.insert({
            "west": kdb.DBox(x0 - PIN_UM, y - 0.15, x0, y + 0.15),
            "east": kdb.DBox(x1, y - 0.15, x1 + PIN_UM, y + 0.15),
            "south": kdb.DBox(x - 0.15, y0 - PIN_UM, x + 0.15, y0),
            "north": kdb.DBox(x - 0.15, y1, x + 0.15, y1 + PIN_UM),
        }[side])
    print("pins: " + ", ".join(f"{sides[side]} {side}" for side in ("west", "east", "north", "south")))
    outline_layer.insert(kdb.DBox(x0, y0, x1, y1))

    # Fit the die and the legend rows below it to the picture
    entries = [(layers[unit], label) for unit, (label, _) in UNITS.items()]
    entries += [(layers[kind], NEUTRAL[kind][0]) for kind in ("clock", "hold", "glue", "fill")]
    if highlight:
        entries += [(layers["changed"], NEUTRAL["changed"][0])]
    entries += [(keepout_layer, "keep-out")]
    rows = -(-len(entries) // LEGEND_COLUMNS)
    frame = kdb.DBox(x0 - 2 * PIN_UM, y0 - 4 * PIN_UM - rows * LEGEND_ROW_UM, x1 + 2 * PIN_UM, y1 + 2 * PIN_UM)
    aspect = WIDTH / HEIGHT
    if frame.width() < frame.height() * aspect:
        frame = frame.enlarged(kdb.DVector((frame.height() * aspect - frame.width()) / 2, 0))
    else:
        frame = frame.enlarged(kdb.DVector(0, (frame.width() / aspect - frame.height()) / 2))

    # Draw the legend
    column_um = (frame.width() - 2 * PIN_UM) / LEGEND_COLUMNS
    for number, (shapes, label) in enumerate(entries):
        x = frame.left + 2 * PIN_UM + (number % LEGEND_COLUMNS) * column_um
        y = y0 - 3 * PIN_UM - (number // LEGEND_COLUMNS) * LEGEND_ROW_UM
        shapes.insert(kdb.DBox(x, y - TEXT_UM, x + TEXT_UM, y))
        text = kdb.DText(label, kdb.DTrans(kdb.DVector(x + 1.5 * TEXT_UM, y - TEXT_UM / 2)))
        text.size, text.valign = TEXT_UM, kdb.VAlign.VAlignCenter
        text_layer.insert(text)
    return styles, frame


def main(def_path, lef_dir, image_path, highlight=None, label=None):
    if label:
        NEUTRAL["changed"] = (label, NEUTRAL["changed"][1])
    # Read a list of cell names to mark from a file given as @FILE
    if highlight and highlight.startswith("@"):
        with open(highlight[1:]) as names:
            highlight = {line.split()[0] for line in names if line.strip()}
        if not highlight:
            fail(f"no cell names to mark in {highlight}")
    sizes, blocks = read_lef_sizes(lef_dir)
    die_box, cells, pins, nets = read_def(def_path, sizes, blocks)
    x0, y0, x1, y1 = die_box
    print(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {len(cells)} components, {len(pins)} signal pins, {len(nets)} nets")

    # Assign the unnamed logic to units
    owner = {name: unit_of(name) for name, kind, _ in cells if kind in UNITS or (kind == "macro" and unit_of(name))}
    free = {name for name, kind, _ in cells if kind is None}
    unnamed = len(free)
    print(f"{len(owner)} cells and macros named by unit, {unnamed} unnamed cells")
    left = spread_units(owner, nets, free)
    print(f"{unnamed - len(left)} unnamed cells assigned by connectivity, {len(left)} left to the top level")

    # Build the picture layout
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hiu")
    styles, frame = draw(layout, top, die_box, cells, owner, pins, highlight)

    # Render it
    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, fill, dither, frame_color, width in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color, node.frame_color, node.dither_pattern, node.width = fill, frame_color, dither, width
        view.insert_layer(view.end_layers(), node)
    settings = {
        "background-color": "#ffffff", "grid-visible": "false", "text-visible": "true", "text-color": "#000000",
        "text-font": "2", "default-text-size": str(TEXT_UM), "text-lazy-rendering": "false",
    }
    for key, value in settings.items():
        view.set_config(key, value)
    view.save_image_with_options(image_path, WIDTH, HEIGHT, 0, OVERSAMPLING, 0, frame, False)
    print(f"floorplan picture in {image_path}")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5, 6):
        sys.exit("usage: layout_picture.py FINAL.def LEF_DIR PICTURE.png [NAME_PREFIX | @NAME_LIST [LABEL]]")
    main(*sys.argv[1:])
