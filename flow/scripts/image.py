import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# cell outlines, blockages, M9 straps and the pins
styles = {
    "OUTLINE": (0x3060c0, 1),
    "PLACEMENT_BLK": (0xe08020, 1),
    "M9": (0xa0a0a0, 1),
    "M4.PIN": (0xd02020, 0),
    "M5.PIN": (0xd02020, 0),
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source.split("@")[0].strip()
    name = name.split(" ")[0]
    if name in styles:
        color, dither = styles[name]
        node.visible = True
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
    else:
        node.visible = False
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(out, 1800, 1200)
