"""Bad views for the views check"""
import os
import re
import sys

good_dir, bad_dir = sys.argv[1], sys.argv[2]
os.makedirs(bad_dir, exist_ok=True)

# Link the views that stay good
for name in os.listdir(good_dir):
    target = os.path.join(bad_dir, name)
    if re.match(r"hiu(_\w+)?\.(v|lib|sdc)$|hiu_\w+_ports\.txt$", name) and not os.path.lexists(target):
        os.symlink(os.path.abspath(os.path.join(good_dir, name)), target)


def rewrite(name, change):
    path = os.path.join(bad_dir, name)
    text = open(os.path.join(good_dir, name)).read()
    if os.path.lexists(path):
        os.remove(path)
    new_text = change(text)
    if new_text == text:
        sys.exit(f"the bad case changed nothing in {name}")
    with open(path, "w") as handle:
        handle.write(new_text)


# Widen the abstract by one site and move one west pin to the east edge
def bad_lef(text):
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))
    text = re.sub(r"SIZE\s+([\d.]+)\s+BY", lambda match: f"SIZE {width + 0.054:.3f} BY", text, count=1)
    for match in re.finditer(r"PIN (cxl_\S+)\n(?:.*\n)*?\s+(RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;)", text):
        x0, y0, x1, y1 = (float(value) for value in match.groups()[2:])
        if x0 == 0.0 and y0 > 25.0:
            print(f"moving {match.group(1)} to the east edge")
            rect = f"RECT {width - (x1 - x0):.3f} {y0:.3f} {width:.3f} {y1:.3f} ;"
            return text[:match.start(2)] + rect + text[match.end(2):]
    sys.exit("no west CXL pin above the keep-out")


# Drop the irq pin from the typical view
def bad_liberty(text):
    start = text.index('pin("irq")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 1:]
    sys.exit("pin irq has no end")


# Move the block's fast-corner output hold 100 ps away from the view
def bad_figures(text):
    return re.sub(r"^output hold (\S+)", lambda match: f"output hold {float(match.group(1)) + 100.0:.3f}", text, flags=re.M)


rewrite("hiu.lef", bad_lef)
rewrite("hiu_typ.lib", bad_liberty)
rewrite("hiu_fast_ports.txt", bad_figures)
print(f"wrote the bad views in {bad_dir}")
