# Picture of a placed DEF: klayout -zz -r flow/image.py -rd placed=FILE -rd lefs="FILE ..." -rd out=FILE.png [-rd width=N -rd height=N]
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.produce_pins = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_routing = True
config.produce_special_routing = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(placed, options, True)
view.max_hier()

# Layers
# Cell outlines and pins carry the picture; the grid above M4 is drawn faintly so the macros stay visible.
colours = {
    "OUTLINE": (0x8080ff, 0),
    "BLOCKAGE": (0xff8000, 0),
    "M4.PIN": (0xff0000, 0),
    "M5.PIN": (0xff0000, 0),
    "M5": (0x40c040, 0),
    "M7": (0xc040c0, 0),
    "M8": (0x40c0c0, 0),
    "M9": (0x808080, 0),
}
# A routed picture leaves the cell outlines out (outlines=0): with fill in every row they cover the core.
show_outlines = globals().get("outlines", "1") != "0"
layout = view.cellview(index).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    if name in colours:
        properties.fill_color, _ = colours[name]
        properties.frame_color = colours[name][0]
        properties.visible = name != "OUTLINE" or show_outlines
        properties.transparent = name in ("M5", "M7", "M8", "M9")
        properties.dither_pattern = 1 if name in ("M5", "M7", "M8", "M9") else 0
        if name == "OUTLINE":
            properties.dither_pattern = 1
    else:
        properties.visible = name == ""
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(out, int(globals().get("width", 1600)), int(globals().get("height", 1000)))
