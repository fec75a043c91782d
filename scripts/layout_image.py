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
WIDTH = 1200
HEIGHT = 760


def fail(message):
    print(f"layout_image: {message}", file=sys.stderr)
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


def show(view, picture, layer, color, pattern, frame=None):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int((frame or color)[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


def read_nets(def_path):
    nets = []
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
                pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text)
                nets.append([pin.replace("\\", "") for pin in pins])
    return nets


# cells with generated names take the module most common among the cells they share a net with, so the
# flattened logic is colored with its registers; nets to every unit (clock, reset, scan enable) are left out
def assign_modules(names, def_path):
    modules = {name: module_of(name) for name in names}
    neighbours = collections.defaultdict(list)
    for pins in read_nets(def_path):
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
    fail("usage: layout_image.py DEF PNG")
def_path = sys.argv[1]
image_path = sys.argv[2]
for path in lef_files + [def_path]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# read lef and def
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.instance_property_name = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config

# The reader warns for every label and via purpose it is not asked to draw, so its warnings are turned off.
# Missing masters, straps and pins are checked below instead.
options.warn_level = 0
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()
outline = find_layer(source, "OUTLINE")
if outline is None or top.shapes(outline).is_empty():
    fail(f"{def_path} has no die area")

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
modules = assign_modules([name for name, master, _ in components if master not in MACROS], def_path)

# picture layout
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
strap_layer = picture.layer(3, 0)
pin_layer = picture.layer(4, 0)
module_layers = {module: picture.layer(10 + index, 0) for index, (module, _) in enumerate(MODULES)}

canvas.shapes(die_layer).insert(top.shapes(outline))
for name, master, box in components:
    if master in MACROS:
        canvas.shapes(macro_layer).insert(box)
    else:
        canvas.shapes(module_layers[modules[name]]).insert(box)
for metal in ("M8", "M9"):
    layer = find_layer(source, metal)
    if layer is None or top.shapes(layer).is_empty():
        fail(f"{def_path} has no {metal} straps")
    canvas.shapes(strap_layer).insert(top.shapes(layer))

# signal pins are far below a pixel, so each gets a marker, and the M9 supply pins are the straps themselves
marker = int(0.8 / source.dbu)
pin_count = 0
for index in source.layer_indexes():
    layer_name = source.get_info(index).name
    if not layer_name.endswith(".PIN") or layer_name == "M9.PIN":
        continue
    for shape in top.shapes(index).each():
        center = shape.bbox().center()
        canvas.shapes(pin_layer).insert(db.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker))
        pin_count += 1
if pin_count == 0:
    fail(f"{def_path} has no pins")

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
view.max_hier()
view.zoom_fit()
view.save_image(image_path, WIDTH, HEIGHT)

counts = collections.Counter(modules.values())
summary = ", ".join(f"{module} {counts[module]}" for module, _ in MODULES)
print(f"{image_path}: {len(components)} components, {pin_count} pins, {summary}")
