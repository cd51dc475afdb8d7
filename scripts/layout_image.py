# Layout picture from a DEF: cell outlines, SRAMs, pads and the top supply metals.
import sys
import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = sys.argv[3:]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_labels = False
config.produce_pin_names = False
config.produce_lef_pins = False
config.produce_via_geometry = False
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

colours = {"OUTLINE": 0x808080, "PLACEMENT_BLK": 0xff8000, "TopMetal1": 0x2060ff, "TopMetal2": 0xd02020, "Metal5": 0x20a020}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source.split("@")[0].split(" ")[0]
    base = name.split(".")[0]
    shown = base in colours and not ("PIN" in name or "LABEL" in name)
    node.visible = shown
    if shown:
        node.fill_color = colours[base]
        node.frame_color = colours[base]
        node.dither_pattern = 1 if base == "OUTLINE" else 5
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(image_file, 800, 800)
