# Floorplan picture
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

cells_file, target, source = sys.argv[1], sys.argv[2], sys.argv[3]
width_pixels = 1000

# Colour each cell by the unit that flow/size_units.tcl gives it
# A cell takes the unit of the registers it feeds through logic, or else of
# the registers that feed it. Hold buffers, the clock tree and the spare cells
# have their own colours.
units = [
    ("framer", "Framer", "#1f77b4"),
    ("engine", "Engine", "#9ecae1"),
    ("cmul", "Complex multipliers", "#d62728"),
    ("butterfly", "Butterfly", "#f7a6a6"),
    ("networks", "Bank networks", "#ff7f0e"),
    ("twiddle", "Twiddle ROMs", "#fdd0a2"),
    ("weight", "Weight unit", "#2ca02c"),
    ("demapper", "Demapper", "#9467bd"),
    ("llr_output", "LLR output", "#c5b0d5"),
    ("control", "Control", "#8c564b"),
    ("registers", "Registers", "#e377c2"),
    ("passthru", "Pass-through", "#17becf"),
    ("hold", "Hold buffers", "#bcbd22"),
    ("clock", "Clock tree", "#404040"),
    ("spare", "Spare cells", "#000000"),
    ("none", "Ties, scan ports", "#c7c7c7"),
]
interfaces = [
    ("smp_", "Samples", "#1f77b4"),
    ("pt_", "Pass-through", "#17becf"),
    ("llr_", "LLRs", "#9467bd"),
    ("chn_", "Channel link", "#2ca02c"),
    ("axil_", "AXI4-Lite", "#e377c2"),
    ("scan_", "Scan", "#808080"),
    ("", "Clocks, resets", "#000000"),
]

# Read cells, macros and pins
die = None
cells = []
macros = []
pins = []
with open(cells_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "cell":
            kind, unit = fields[1], fields[2]
            if kind == "hold":
                unit = "hold"
            elif kind == "clock_tree":
                unit = "clock"
            elif kind == "spare":
                unit = "spare"
            elif unit.startswith("cmul"):
                unit = "cmul"
            cells.append((unit, [float(value) for value in fields[3:7]]))
        elif fields[0] == "macro":
            macros.append((fields[1], [float(value) for value in fields[3:7]]))
        elif fields[0] == "pin":
            pins.append((fields[1], [float(value) for value in fields[2:6]]))
if die is None or not cells or not macros or not pins:
    sys.exit(f"picture: {cells_file} lacks the die, cells, macros or pins")
print(f"picture: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins from {cells_file}", flush=True)

# Build a layout with one layer per colour
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
colours = {}


def layer(name, colour):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
        colours[name] = colour
    return layers[name]


def box(corners):
    x0, y0, x1, y1 = corners
    return db.DBox(x0, y0, x1, y1)


for key, label, colour in units:
    layer("unit_" + key, colour)
for unit, corners in cells:
    if "unit_" + unit not in layers:
        sys.exit(f"picture: unit {unit} has no colour")
    top.shapes(layers["unit_" + unit]).insert(box(corners))

# Draw the die outline and the macros with their names
# The view draws text in a bitmap font, which it can neither turn nor centre,
# so macro names are drawn from the font's pixels, turned by 90 degrees on a
# narrow macro.
def text(string, x, y):
    top.shapes(layer("text", "#000000")).insert(db.DText(string, db.DTrans(x, y)))


def font_pixels(string):
    scratch = db.Layout()
    scratch.dbu = 0.001
    cell = scratch.create_cell("text")
    cell.shapes(scratch.layer(1, 0)).insert(db.DText(string, db.DTrans(1.0, 1.0)))
    width, height = 10 * len(string) + 4, 20
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "text.oas")
        scratch.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("default-text-size", "10")
        view.set_config("text-color", "#000000")
        view.load_layout(path, True)
        view.clear_layers()
        properties = lay.LayerPropertiesNode()
        properties.source = "1/0@1"
        properties.frame_color = 0x000000
        view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        buffer = view.get_pixels_with_options(width, height, 0, 1, 0, db.DBox(0, 0, width, height))
    # Leave out the view's mark at the text origin
    dark = []
    for row in range(height - 4):
        for column in range(width):
            if buffer.pixel(column, row) & 0xff < 0x80:
                dark.append((column, row))
    if not dark:
        sys.exit(f"picture: the font drew nothing for {string}")
    return dark


def pixel_text(string, x, y, pixel, turned):
    dark = font_pixels(string)
    columns = [column for column, row in dark]
    rows = [row for column, row in dark]
    middle_column = (min(columns) + max(columns) + 1) / 2
    middle_row = (min(rows) + max(rows) + 1) / 2
    shapes = top.shapes(layer("text", "#000000"))
    for column, row in dark:
        along = (column - middle_column) * pixel
        across = (middle_row - row) * pixel
        if turned:
            shapes.insert(db.DBox(x - across - pixel, y + along, x - across, y + along + pixel))
        else:
            shapes.insert(db.DBox(x + along, y + across - pixel, x + along + pixel, y + across))


outline = layer("outline", "#000000")
top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                     db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.4))
legend_x = die[2] + 10.0
bounds = db.DBox(die[0] - 5.0, die[1] - 16.0, legend_x + 58.0, die[3] + 5.0)
pixel = bounds.width() / width_pixels
macro_layer = layer("macro", "#e8e8e8")
for name, corners in macros:
    top.shapes(macro_layer).insert(box(corners))
    x0, y0, x1, y1 = corners
    pixel_text(name, (x0 + x1) / 2, (y0 + y1) / 2, pixel, (y1 - y0) > 1.5 * (x1 - x0))

# Mark each pin outside the die edge in its interface's colour
tick = 3.0
for name, corners in pins:
    for prefix, label, colour in interfaces:
        if name.startswith(prefix):
            break
    x0, y0, x1, y1 = corners
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    mark = {"west": (die[0] - tick, y - 0.12, die[0], y + 0.12), "east": (die[2], y - 0.12, die[2] + tick, y + 0.12),
            "south": (x - 0.12, die[1] - tick, x + 0.12, die[1]), "north": (x - 0.12, die[3], x + 0.12, die[3] + tick)}
    top.shapes(layer("pin_" + label, colour)).insert(box(mark[side]))

# Write the legend east of the die
row = 6.0
y = die[3] - 3.0
text("Cells by unit", legend_x, y - 3.0)
y -= row
for key, label, colour in units:
    top.shapes(layers["unit_" + key]).insert(db.DBox(legend_x, y - 3.4, legend_x + 4.0, y))
    text(label, legend_x + 6.0, y - 3.4)
    y -= row
y -= 0.5 * row
text("Pins by interface", legend_x, y - 3.0)
y -= row
for prefix, label, colour in interfaces:
    top.shapes(layer("pin_" + label, colour)).insert(db.DBox(legend_x, y - 2.1, legend_x + 4.0, y - 1.3))
    text(label, legend_x + 6.0, y - 3.4)
    y -= row
text(f"fde, {source}, standard cells, macros and pins, routing left out", die[0], die[1] - tick - 6.0)
text("A cell takes the unit of the registers that it feeds, or else of those that feed it.",
     die[0], die[1] - tick - 11.0)

# Render with solid fills and no frames on the cells
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "picture.oas")
    layout.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.load_layout(path, True)
    view.clear_layers()
    for name, index in layers.items():
        info = layout.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colours[name][1:], 16)
        properties.frame_color = int(colours[name][1:], 16) if name != "macro" else 0x303030
        properties.dither_pattern = 0
        properties.width = 1 if name == "macro" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height_pixels = int(round(width_pixels * bounds.height() / bounds.width()))
    view.save_image_with_options(target, width_pixels, height_pixels, 0, 1, 0, bounds, False)
print(f"picture: wrote {target}, {width_pixels} x {height_pixels}, {os.path.getsize(target) // 1024} KB")
