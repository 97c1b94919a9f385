# Floorplan picture of a DEF: klayout -zz -r flow/image.py -rd placed=FILE -rd lefs="FILE ..." -rd out=FILE.png [-rd width=N -rd height=N]
import re
import pya

image_width = int(globals().get("width", 1600))
image_height = int(globals().get("height", 1000))

# Macro classes and row sites
classes = {}
sites = {}
for path in lefs.split():
    macro = None
    site = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SITE"] and len(words) == 2:
                site = words[1]
            elif words[:1] == ["CLASS"] and macro:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
                macro = None
            elif words[:1] == ["SIZE"] and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None

# Design without wires
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_pins = True
config.pin_property_name = 1
config.instance_property_name = 1
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False

design = pya.Layout()
design.read(placed, options)
top = design.top_cell()
dbu = design.dbu
die = top.bbox_per_layer(design.find_layer("OUTLINE"))

# Core from the rows
core = pya.Box()
with open(placed) as source:
    for line in source:
        if line.startswith("COMPONENTS"):
            break
        row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", line)
        if row:
            site_width, site_height = sites[row.group(1)]
            left, bottom = int(row.group(2)), int(row.group(3))
            columns, count = int(row.group(4)), int(row.group(5))
            core += pya.Box(left, bottom, left + round(columns * site_width / dbu),
                            bottom + round(count * site_height / dbu))

# Picture layers, drawn bottom first
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
styles = {}


def layer(name, colour, filled=True, edge=None, line_width=1):
    index = picture.layer(len(styles) + 1, 0, name)
    styles[index] = (colour, filled, edge if edge is not None else colour, line_width)
    return index


interfaces = [
    ("tile input", r"s_axis_", 0x1f77b4),
    ("candidate output", r"cand_", 0x2ca02c),
    ("AHB", r"h(?!clk|resetn)", 0x9467bd),
    ("scan", r"scan_", 0x8c564b),
    ("clocks/reset", r"(clk|rst_n|hclk|hresetn)$", 0xd62728),
]
cells = layer("cells", 0xccd2da)
macros = layer("macros", 0xf6ecc8, edge=0x6b5200, line_width=2)
gates = layer("clock gates", 0xff7f0e, edge=0xa04a00)
pins = {name: layer(name, colour) for name, _, colour in interfaces}
outline = layer("outline", 0x000000, filled=False, line_width=2)
rows = layer("core", 0x505050, filled=False)
labels = layer("labels", 0x202020)

canvas.shapes(outline).insert(die)
canvas.shapes(rows).insert(core)

# Labels in a scalable font
label_size = round(2.8 / dbu)


def text(string, x, y, rotation=pya.Trans.R0, halign=pya.HAlign.HAlignLeft, size=label_size):
    label = pya.Text(string, pya.Trans(rotation, x, y))
    label.size = size
    label.font = 2
    label.halign = halign
    label.valign = pya.VAlign.VAlignCenter
    canvas.shapes(labels).insert(label)


def name_of(instance):
    name = str(instance.property(1))
    bank = re.search(r"g_bank\[(\d+)\]", name)
    merge = re.search(r"u_mem(\d+)", name)
    if bank:
        return "bank " + bank.group(1)
    if merge:
        return "merge " + merge.group(1)
    return name


# Instances
# Clock gates are grown to at least 1.6 um square, so each one still shows at 800 pixels across.
gate_size = round(1.6 / dbu)
for instance in top.each_inst():
    kind = classes.get(instance.cell.name, "")
    box = instance.bbox()
    if box.empty() or kind in ("CORE SPACER", "CORE WELLTAP"):
        continue
    if kind.startswith("BLOCK"):
        canvas.shapes(macros).insert(box)
        rotation = pya.Trans.R90 if box.height() > box.width() else pya.Trans.R0
        text(name_of(instance), box.center().x, box.center().y, rotation, pya.HAlign.HAlignCenter)
    elif instance.cell.name.startswith("ICG"):
        canvas.shapes(gates).insert(box.enlarged(max(0, (gate_size - box.width()) // 2),
                                                 max(0, (gate_size - box.height()) // 2)))
    else:
        canvas.shapes(cells).insert(box)

# Pins by interface, drawn outward from the die edge
reach = round(3.0 / dbu)
breadth = round(0.7 / dbu)
for index in design.layer_indexes():
    if not design.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        name = str(shape.property(1))
        group = next((group for group, pattern, _ in interfaces if re.match(pattern, name)), None)
        if group is None:
            continue
        box = shape.bbox()
        centre = box.center()
        distances = [centre.x - die.left, die.right - centre.x, centre.y - die.bottom, die.top - centre.y]
        side = distances.index(min(distances))
        half = breadth // 2
        if side == 0:
            marker = pya.Box(die.left - reach, centre.y - half, die.left, centre.y + half)
        elif side == 1:
            marker = pya.Box(die.right, centre.y - half, die.right + reach, centre.y + half)
        elif side == 2:
            marker = pya.Box(centre.x - half, die.bottom - reach, centre.x + half, die.bottom)
        else:
            marker = pya.Box(centre.x - half, die.top, centre.x + half, die.top + reach)
        canvas.shapes(pins[group]).insert(marker)

missing = [name for name, index in pins.items() if canvas.shapes(index).is_empty()]
if missing:
    raise RuntimeError("no pins found for " + ", ".join(missing))

# Legend under the die
# A text has no extent until it is drawn, so each width is estimated from its narrow and wide letters.
legend = [(name, pins[name]) for name, _, _ in interfaces]
legend += [("clock gate", gates), ("cell", cells), ("macro", macros)]
swatch = round(2.4 / dbu)
gap = round(1.6 / dbu)
legend_size = round(2.6 / dbu)
extents = [swatch + gap + round(sum(0.45 if letter in "fijlrt ./" else 0.95 for letter in name) * legend_size)
           for name, _ in legend]
x = die.center().x - (sum(extents) + 2 * gap * (len(legend) - 1)) // 2
y = die.bottom - round(11.0 / dbu)
for (name, index), extent in zip(legend, extents):
    canvas.shapes(index).insert(pya.Box(x, y, x + swatch, y + swatch))
    text(name, x + swatch + gap, y + swatch // 2, size=legend_size)
    x += extent + 2 * gap

# View
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, (colour, filled, edge, line_width) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(index).layer
    properties.fill_color = colour
    properties.frame_color = edge
    properties.dither_pattern = 0 if filled else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")

# Drawing plus margin, widened to the image's aspect
window = canvas.dbbox().enlarged(2.0, 2.0)
if window.width() * image_height < window.height() * image_width:
    window = window.enlarged((window.height() * image_width / image_height - window.width()) / 2, 0)
else:
    window = window.enlarged(0, (window.width() * image_height / image_width - window.height()) / 2)
view.zoom_box(window)
view.save_image_with_options(out, image_width, image_height, 0, 2, 0, window, False)
