# Picture of the release 1.2 ECO's wires
import re
import sys

import klayout.lay as lay

sys.path.insert(0, "flow")
from eco_llr_hold import read_rules, read_widths, special_shapes, split_def  # noqa: E402

definition, nets_file, lef, cell_lef, target = sys.argv[1:6]
scale = 10
margin = 3000
colours = {"M1": 0x9e9e9e, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0xff7f0e, "M6": 0x9467bd}

# Read the changed nets' wires and the cells they join
head, statements, _ = split_def(definition)
widths = read_widths(lef)
rules = read_rules(head)
changed = set(line.strip() for line in open(nets_file) if line.strip())
shapes = []
members = set()
for statement in statements:
    name = statement.split()[1]
    if name not in changed:
        continue
    rectangles, _ = special_shapes(statement, widths, rules) or ([], [])
    shapes += rectangles
    members.update(instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", statement.partition(" + ")[0]))
print(f"picture_eco: {len(shapes)} shapes of {len(changed)} nets, {len(members)} cells")

# Size and place the cells
sizes = {}
master = None
for line in open(cell_lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "MACRO":
        master = words[1]
    elif master and len(words) >= 4 and words[0] == "SIZE":
        sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
cells = []
inside = False
for line in head:
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        inside = False
    elif inside:
        match = re.match(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) in members:
            cells.append((match.group(1), sizes[match.group(2)], int(match.group(3)), int(match.group(4))))

# Frame the picture on the wires
x0 = min(shape[1] for shape in shapes) - margin
y0 = min(shape[2] for shape in shapes) - margin
x1 = max(shape[3] for shape in shapes) + margin
y1 = max(shape[4] for shape in shapes) + margin
width = (x1 - x0) * scale // 1000
height = (y1 - y0) * scale // 1000
image = lay.PixelBuffer(width, height)
image.fill(0xffffffff)


def fill(left, bottom, right, top, colour):
    """Paint a box given in database units."""
    px0 = max(0, (left - x0) * scale // 1000)
    px1 = min(width - 1, max(px0, (right - x0) * scale // 1000))
    py0 = max(0, (y1 - top) * scale // 1000)
    py1 = min(height - 1, max(py0, (y1 - bottom) * scale // 1000))
    for y in range(py0, py1 + 1):
        for x in range(px0, px1 + 1):
            image.set_pixel(x, y, 0xff000000 | colour)


# Draw the cells as grey boxes, the spares darker, then the wires by layer
for name, (cell_width, cell_height), x, y in cells:
    fill(x, y, x + cell_width, y + cell_height, 0x404040 if name.startswith("spare_") else 0xc0c0c0)
for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
    for shape in shapes:
        if shape[0] == layer:
            fill(*shape[1:], colours[layer])
image.write_png(target)
print(f"picture_eco: wrote {target}, {width} x {height} pixels, {x0 / 1000:.1f} to {x1 / 1000:.1f} um by "
      f"{y0 / 1000:.1f} to {y1 / 1000:.1f} um")
