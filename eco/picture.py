# Picture of a change on the die: klayout -zz -r eco/picture.py -rd placed=DEF -rd lefs="LEF ..."
#   -rd cells=LIST -rd out=PNG, where LIST has lines "added NAME MASTER" as the ECO script writes them
import pya

added = set()
with open(cells) as listing:
    for line in listing:
        words = line.split()
        if words and words[0] == "added":
            added.add(words[1].replace("\\", ""))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.instance_property_name = 1
for item in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_pins",
             "produce_obstructions", "produce_lef_pins"):
    setattr(lefdef, item, False)
design = pya.Layout()
design.read(placed, options)
top = design.top_cell()
die = top.bbox_per_layer(design.find_layer("OUTLINE"))

picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0) for number, name in enumerate(("cells", "macros", "change", "die"), 1)}

# The new cells are grown to 1.4 um, so that each one shows at 800 pixels across.
grow = round(0.7 / design.dbu)
found = 0
for instance in top.each_inst():
    box = instance.bbox()
    if box.empty() or instance.cell.name.startswith(("FILLER", "TAPCELL")):
        continue
    name = str(instance.property(1)).replace("\\", "")
    if name in added:
        canvas.shapes(layers["change"]).insert(box.enlarged(grow, grow))
        found += 1
    elif box.width() > round(5.0 / design.dbu):
        canvas.shapes(layers["macros"]).insert(box)
    else:
        canvas.shapes(layers["cells"]).insert(box)
canvas.shapes(layers["die"]).insert(die)
if found != len(added):
    raise RuntimeError("%d of %d added cells found in %s" % (found, len(added), placed))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, colour, filled in (("cells", 0xd5dae0, True), ("macros", 0xf6ecc8, True), ("change", 0xd62728, True),
                             ("die", 0x000000, False)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % picture.get_info(layers[name]).layer
    node.fill_color = colour
    node.frame_color = colour if filled else 0x000000
    node.dither_pattern = 0 if filled else 1
    node.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(die.left * design.dbu - 2, die.bottom * design.dbu - 2,
                       die.right * design.dbu + 2, die.top * design.dbu + 2))
view.save_image(out, int(globals().get("width", 800)), int(globals().get("height", 520)))
print("picture: %d added cells marked" % found)
