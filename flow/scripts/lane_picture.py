# Placed lane picture
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]

# Read the DEF with the technology and cell LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Colour the layers that show the floorplan
colours = {"OUTLINE": 0x9ab0c8, "M5": 0xc0392b, "M6": 0x2e86c1}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = properties.source_name
    properties.visible = name in colours or "PIN" in name
    if properties.visible:
        colour = colours.get(name.split(".")[0], 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png_file, 1400, 1000)
print("Wrote " + png_file)
