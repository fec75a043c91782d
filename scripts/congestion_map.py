import collections
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
BINS = [
    ("under 50%", "#1c3f6e"),
    ("50-70%", "#2a9d8f"),
    ("70-90%", "#e9c46a"),
    ("90-100%", "#f4a261"),
    ("full", "#c0392b"),
    ("over 100%", "#ff00ff"),
]
PANELS = (("HORIZONTAL", "horizontal layers"), ("VERTICAL", "vertical layers"))
WIDTH = 1200
HEIGHT = 760


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def bin_of(ratio):
    if ratio < 0.5:
        return 0
    if ratio < 0.7:
        return 1
    if ratio < 0.9:
        return 2
    if ratio < 1.0:
        return 3
    if ratio == 1.0:
        return 4
    return 5


def numbers(fields, count, line_number):
    if len(fields) != count:
        fail(f"line {line_number} has {len(fields)} fields, {count} expected")
    try:
        return [float(field) for field in fields]
    except ValueError:
        fail(f"line {line_number} has a field that is not a number")


def show(view, picture, layer, color, pattern, frame=None, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int((frame or color)[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


if len(sys.argv) != 3:
    fail("usage: congestion_map.py MAP PNG")
map_path = sys.argv[1]
image_path = sys.argv[2]

# read the map
dbu = None
core = None
directions = {}
macros = []
regions = []
gcells = []
try:
    stream = open(map_path)
except OSError as error:
    fail(f"cannot read {map_path} ({error.strerror})")
with stream:
    for line_number, line in enumerate(stream, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "dbu":
            dbu = numbers(fields[1:], 1, line_number)[0]
        elif kind == "core":
            core = numbers(fields[1:], 4, line_number)
        elif kind == "layer" and len(fields) == 3:
            directions[fields[1]] = fields[2]
        elif kind == "macro" and len(fields) == 7:
            macros.append((fields[1], numbers(fields[3:], 4, line_number)))
        elif kind == "region" and len(fields) == 6:
            regions.append((fields[1], numbers(fields[2:], 4, line_number)))
        elif kind == "gcell":
            values = numbers(fields[1:], 6 + 2 * len(LAYERS), line_number)
            gcells.append((int(values[0]), int(values[1]), values[2:6], values[6:]))
        else:
            fail(f"line {line_number} is not understood: {line.strip()}")
if dbu is None or dbu <= 0 or core is None:
    fail(f"{map_path} has no database unit or no core box")
if tuple(directions) != LAYERS:
    fail(f"{map_path} lists layers {' '.join(directions)}, {' '.join(LAYERS)} expected")
if not gcells:
    fail(f"{map_path} has no GCells")
if not regions:
    fail(f"{map_path} has no network region")

# worst ratio by GCell in each direction, clipped to the core
core_box = db.Box(*[round(value) for value in core])
cells = []
worst = None
counts = collections.Counter()
for column, row, box, values in gcells:
    shape = db.Box(*[round(value) for value in box]) & core_box
    if shape.empty() or shape.area() == 0:
        continue
    ratios = {}
    for index, layer in enumerate(LAYERS):
        capacity, usage = values[2 * index], values[2 * index + 1]
        if capacity > 0:
            ratio = usage / capacity
        elif usage > 0:
            ratio = float("inf")
        else:
            continue
        direction = directions[layer]
        if ratio > ratios.get(direction, (-1.0,))[0]:
            ratios[direction] = (ratio, layer)
        if worst is None or (ratio, usage - capacity) > worst[0:2]:
            worst = (ratio, usage - capacity, layer, column, row, box, capacity, usage)
            ties = 0
        if (ratio, usage - capacity) == worst[0:2]:
            ties += 1
    if not ratios:
        fail(f"GCell ({column}, {row}) has no capacity on any layer")
    cells.append((shape, ratios))
    counts[bin_of(max(ratio for ratio, _ in ratios.values()))] += 1
if worst is None:
    fail("no GCell lies in the core")

# picture layout, one panel a direction side by side
picture = db.Layout()
picture.dbu = 1.0 / dbu
canvas = picture.create_cell("congestion")
frame_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
region_layer = picture.layer(3, 0)
text_layer = picture.layer(4, 0)
marker_layer = picture.layer(5, 0)
bin_layers = [picture.layer(10 + index, 0) for index in range(len(BINS))]

core_width = core_box.width()
core_height = core_box.height()
gap = core_width // 16
text_height = core_height * 0.06 / dbu
font = db.TextGenerator.default_generator()
marker = round(3.0 * dbu)


def label(text, x, y):
    glyphs = font.text(text, picture.dbu, text_height)
    canvas.shapes(text_layer).insert(glyphs.moved(x, y))


for panel, (direction, title) in enumerate(PANELS):
    shift = db.Vector(panel * (core_width + gap) - core_box.left, -core_box.bottom)
    regions_by_bin = [db.Region() for _ in BINS]
    for shape, ratios in cells:
        if direction in ratios:
            regions_by_bin[bin_of(ratios[direction][0])].insert(shape.moved(shift))
    for index, region in enumerate(regions_by_bin):
        canvas.shapes(bin_layers[index]).insert(region.merged())

    # overflow is far below a pixel, so every GCell over capacity gets a marker
    for shape, ratios in cells:
        if direction in ratios and ratios[direction][0] > 1.0:
            center = shape.moved(shift).center()
            canvas.shapes(marker_layer).insert(
                db.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker))
    canvas.shapes(frame_layer).insert(core_box.moved(shift))
    for _, box in macros:
        canvas.shapes(macro_layer).insert(db.Box(*[round(value) for value in box]).moved(shift))
    for _, box in regions:
        canvas.shapes(region_layer).insert(db.Box(*[round(value) for value in box]).moved(shift))
    layers = " ".join(layer for layer in LAYERS if directions[layer] == direction)
    label(f"{title} {layers}", panel * (core_width + gap), core_height + round(text_height * dbu * 0.6))

# legend below the panels
swatch = round(0.8 * text_height * dbu)
legend_y = -round(2.0 * text_height * dbu)
entries = [(bin_layers[index], name) for index, (name, _) in enumerate(BINS)]
entries += [(macro_layer, "macro"), (region_layer, "network region")]
x = 0
for layer, name in entries:
    canvas.shapes(layer).insert(db.Box(x, legend_y, x + swatch, legend_y + swatch))
    glyphs = font.text(name, picture.dbu, text_height)
    canvas.shapes(text_layer).insert(glyphs.moved(x + round(1.5 * swatch), legend_y))
    x += round(1.5 * swatch) + glyphs.bbox().width() + 2 * swatch

# render
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()

# later layers are drawn on top
for index, (_, color) in enumerate(BINS):
    show(view, picture, bin_layers[index], color, 0)
show(view, picture, marker_layer, "#000000", 1, "#ff00ff", 3)
show(view, picture, macro_layer, "#000000", 1, "#ffffff", 2)
show(view, picture, region_layer, "#000000", 1, "#00e5ff", 3)
show(view, picture, frame_layer, "#000000", 1, "#ffffff")
show(view, picture, text_layer, "#ffffff", 0)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, WIDTH, HEIGHT)

ratio, _, layer, column, row, box, capacity, usage = worst
summary = ", ".join(f"{name} {counts[index]}" for index, (name, _) in enumerate(BINS))
print(f"{image_path}: {len(cells)} GCells in the core, {summary}; worst GCell ({column}, {row}) at "
      f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) um on {layer}, usage {usage:g} of capacity {capacity:g} "
      f"({100 * ratio:.0f}%, {ties} GCell layer{'s' if ties != 1 else ''} at that ratio)")
