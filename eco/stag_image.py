import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MODULES = [
    ("u_ingress", "#e6194b"),
    ("u_parser", "#f58231"),
    ("u_lookup", "#ffe119"),
    ("u_unpacker", "#bfef45"),
    ("lane", "#3cb44b"),
    ("u_exponent", "#42d4f4"),
    ("u_packer", "#4363d8"),
    ("u_outbuf", "#911eb4"),
    ("u_egress", "#f032e6"),
    ("u_regs", "#fabed4"),
    ("u_apb", "#dcbeff"),
    ("others", "#505050"),
]
MACROS = ("fakeram_256x64", "fakeram_256x128")
FILL = ("FILLER", "DECAP", "TAPCELL")
SUPPLIES = ("VDD", "VSS")
PREFIX = "eco_stag_"
METALS = ("M1", "M2", "M3", "M4")
WINDOW_WIDTH = 22.0
WINDOW_HEIGHT = 9.0
ZOOM_HEIGHT = 1.45
WIDTH = 1280


def fail(message):
    print(f"stag_image: {message}", file=sys.stderr)
    sys.exit(1)


def module_of(name):
    top = re.split(r"[./\\\[]", name, maxsplit=1)[0]
    for module, _ in MODULES:
        if top == module:
            return module
    return None


def find_layer(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def show(view, picture, layer, color, pattern, frame=None, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int((frame or color)[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def read_nets(def_path):
    nets = {}
    inside = False
    statement = []
    with open(def_path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                name = text.split()[1].replace("\\", "")
                pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text)
                nets[name] = [pin.replace("\\", "") for pin in pins]
    return nets


# cells with generated names take the module most common among the cells they share a net with, as in the
# layout picture of the block
def assign_modules(names, nets):
    modules = {name: module_of(name) for name in names}
    neighbours = collections.defaultdict(list)
    for pins in nets.values():
        cells = [cell for cell in pins if cell in modules]
        if len(cells) > 64:
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)
    changed = True
    while changed:
        changed = False
        guesses = {}
        for name, module in modules.items():
            if module is not None:
                continue
            votes = collections.Counter(modules[other] for other in neighbours[name] if modules[other])
            if votes:
                guesses[name] = votes.most_common(1)[0][0]
        if guesses:
            modules.update(guesses)
            changed = True
    return {name: module or "others" for name, module in modules.items()}


# inputs
lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]
lef_files = [os.path.join(lef_folder, name) for name in lef_names]
if len(sys.argv) != 3:
    fail("usage: stag_image.py DEF PNG")
def_path = sys.argv[1]
image_path = sys.argv[2]
for path in lef_files + [def_path]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# read lef and def
# Special nets get a datatype of their own, so that the rails and straps stay apart from the signal wires.
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = True
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 5
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.instance_property_name = 1
config.net_property_name = 2
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()
outline = find_layer(source, "OUTLINE")
if outline is None or top.shapes(outline).is_empty():
    fail(f"{def_path} has no die area")
die = top.bbox_per_layer(outline)

# placed components
components = []
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    if instance.cell.is_ghost_cell() or instance.cell.bbox().empty():
        fail(f"no LEF macro for {instance.cell.name} ({name})")
    components.append((name.replace("\\", ""), instance.cell.name, instance.bbox()))
if not components:
    fail(f"{def_path} has no placed components")
eco_cells = {name: box for name, master, box in components if name.startswith(PREFIX)}
if not eco_cells:
    fail(f"{def_path} has no {PREFIX}* cells")
nets = read_nets(def_path)
modules = assign_modules([name for name, master, _ in components if master not in MACROS], nets)
eco_nets = {name for name, pins in nets.items() if name not in SUPPLIES and any(pin in eco_cells for pin in pins)}

# zoom window
eco_box = db.Box()
for box in eco_cells.values():
    eco_box += box
center = eco_box.center()
half_width = int(WINDOW_WIDTH / 2 / source.dbu)
half_height = int(WINDOW_HEIGHT / 2 / source.dbu)
window = db.Box(center.x - half_width, center.y - half_height, center.x + half_width, center.y + half_height)
if not window.contains(eco_box.p1) or not window.contains(eco_box.p2):
    fail(f"the {PREFIX}* cells spread over {eco_box}, more than the {WINDOW_WIDTH:g} x {WINDOW_HEIGHT:g} um window")

# The zoom panel is the window magnified to 1.45 times the die's height and set to the east of the die, so
# both panels are drawn from one layout in one rendering.
scale = ZOOM_HEIGHT * die.height() / window.height()
gap = die.width() // 12
panel_left = die.right + gap
panel_bottom = die.center().y - int(window.height() * scale / 2)
zoom = db.ICplxTrans(scale, 0, False, panel_left - window.left * scale, panel_bottom - window.bottom * scale)
panel = window.transformed(zoom)

# picture layout
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
strap_layer = picture.layer(3, 0)
pin_layer = picture.layer(4, 0)
module_layers = {module: picture.layer(10 + index, 0) for index, (module, _) in enumerate(MODULES)}
halo_layer = picture.layer(30, 0)
marker_layer = picture.layer(31, 0)
panel_layer = picture.layer(40, 0)
fill_layer = picture.layer(41, 0)
cell_layer = picture.layer(42, 0)
eco_layer = picture.layer(43, 0)
wire_layers = {metal: picture.layer(50 + index, 0) for index, metal in enumerate(METALS)}
net_layers = {metal: picture.layer(60 + index, 0) for index, metal in enumerate(METALS)}
label_layer = picture.layer(70, 0)

# die panel
canvas.shapes(die_layer).insert(die)
for name, master, box in components:
    if master in MACROS:
        canvas.shapes(macro_layer).insert(box)
    elif not master.startswith(FILL):
        canvas.shapes(module_layers[modules[name]]).insert(box)
for metal in ("M8", "M9"):
    layer = find_layer(source, f"{metal}.SPECIAL")
    if layer is None or top.shapes(layer).is_empty():
        fail(f"{def_path} has no {metal} straps")
    canvas.shapes(strap_layer).insert(top.shapes(layer))

pin_size = int(0.8 / source.dbu)
for index in source.layer_indexes():
    layer_name = source.get_info(index).name
    if not layer_name.endswith(".PIN") or layer_name == "M9.PIN":
        continue
    for shape in top.shapes(index).each():
        pin = shape.bbox().center()
        canvas.shapes(pin_layer).insert(db.Box(pin.x - pin_size, pin.y - pin_size, pin.x + pin_size, pin.y + pin_size))

# marker and its leaders to the zoom panel
canvas.shapes(halo_layer).insert(window)
canvas.shapes(marker_layer).insert(window)
canvas.shapes(marker_layer).insert(db.Edge(window.right, window.top, panel.left, panel.top))
canvas.shapes(marker_layer).insert(db.Edge(window.right, window.bottom, panel.left, panel.bottom))

# zoom panel cells
canvas.shapes(panel_layer).insert(panel)
for name, master, box in components:
    if not box.overlaps(window):
        continue
    if name in eco_cells:
        layer = eco_layer
    elif master.startswith(FILL):
        layer = fill_layer
    else:
        layer = cell_layer
    canvas.shapes(layer).insert((box & window).transformed(zoom))

# zoom panel wires
routed = set()
for metal in METALS:
    layer = find_layer(source, metal)
    if layer is None:
        continue
    faint = db.Region()
    strong = db.Region()
    for shape in top.shapes(layer).each_overlapping(window):
        net = (shape.property(2) or "").replace("\\", "")
        if net in eco_nets:
            strong.insert(shape.polygon)
            routed.add(net)
        else:
            faint.insert(shape.polygon)
    canvas.shapes(wire_layers[metal]).insert((faint & window).transformed(zoom))
    canvas.shapes(net_layers[metal]).insert((strong & window).transformed(zoom))

# labels
generator = db.TextGenerator.default_generator()
label_height = die.height() / 10
magnification = label_height * source.dbu / generator.dheight()
for text, x, y in [
    ("die", die.left, die.top + label_height // 2),
    (f"ECO cells, {WINDOW_WIDTH:g} x {WINDOW_HEIGHT:g} um", panel.left, panel.top + label_height // 2),
]:
    region = generator.text(text, source.dbu, magnification)
    canvas.shapes(label_layer).insert(region.moved(x, int(y)))

# render
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()

# later layers are drawn on top
show(view, picture, strap_layer, "#1e2a40", 0)
for module, color in MODULES:
    show(view, picture, module_layers[module], color, 0)
show(view, picture, macro_layer, "#8c8c8c", 0, "#ffffff")
show(view, picture, pin_layer, "#ffff00", 0)
show(view, picture, die_layer, "#000000", 1, "#ffffff")
show(view, picture, halo_layer, "#000000", 1, "#000000", 8)
show(view, picture, marker_layer, "#ffffff", 1, "#ffffff", 4)
show(view, picture, panel_layer, "#000000", 0, "#ffffff")
for metal in METALS:
    show(view, picture, wire_layers[metal], "#1a2238", 0)
show(view, picture, fill_layer, "#000000", 1, "#3a3a3a")
show(view, picture, cell_layer, "#000000", 1, "#8a8a8a")
for metal in METALS:
    show(view, picture, net_layers[metal], "#ffe119", 0, None, 3)
show(view, picture, eco_layer, "#e6194b", 0, "#ffffff", 2)
show(view, picture, label_layer, "#ffffff", 0)
view.max_hier()

extent = canvas.bbox().enlarged(gap // 2, gap // 2)
height = round(WIDTH * extent.height() / extent.width())
view.zoom_box(extent.to_dtype(source.dbu))
view.save_image(image_path, WIDTH, height)

unrouted = len(eco_nets) - len(routed)
summary = f"{os.path.basename(image_path)}: {len(eco_cells)} ECO cells marked, {len(routed)} nets highlighted"
if unrouted:
    summary += f", {unrouted} without wires in the window"
print(summary)
