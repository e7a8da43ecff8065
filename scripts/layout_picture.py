# Layout picture

import os
import re
import sys
from xml.etree import ElementTree

import pya

# read the arguments passed with klayout -rd
layout_file = globals().get("layout")
png_file = globals().get("picture")
width = int(globals().get("width", 1200))
height = int(globals().get("height", 820))
if not layout_file or not png_file:
    print("usage: klayout -zz -rd layout=FILE.def|FILE.gds -rd picture=FILE.png -r scripts/layout_picture.py")
    sys.exit(2)

# read a DEF over the kit's LEF, or a GDS as it is
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = pya.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lef = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavour in ("R", "L", "SL"):
        lef.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    lef += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_64x256")]
    options.lefdef_config.lef_files = lef
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_pin_names = False
    options.lefdef_config.produce_lef_pins = False

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()

# Name a GDS's layers after the kit's layer properties, since a GDS carries only numbers
names = {}
kit_layers = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
for entry in kit_layers.getroot().iter("properties"):
    words = (entry.findtext("name") or "").split()
    source = (entry.findtext("source") or "").split("@")[0]
    if len(words) == 5 and words[4] == "drawing" and "/" in source:
        number, datatype = source.split("/")
        names[(int(number), int(datatype))] = words[3]

# Outline the empty cells of a GDS, such as the fakeram macros, from their LEF sizes.
# Their boxes are added to the picture's copy of the layout alone.
layout = view.cellview(0).layout()
if not layout_file.endswith(".def"):
    outline = layout.layer(1000, 0, "OUTLINE")
    for cell in layout.each_cell():
        lef_file = os.path.join(platform, "lef", f"{cell.name}.lef")
        if cell.bbox().empty() and os.path.exists(lef_file):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef_file).read(), re.M)
            cell.shapes(outline).insert(pya.DBox(0, 0, float(size.group(1)), float(size.group(2))))
    view.add_missing_layers()

# Show cells and blockages of a placed DEF, or the signal layers of a routed GDS
if layout_file.endswith(".def"):
    colours = {"OUTLINE": 0x9fb7d9, "M5.BLK": 0xd04040, "PLACEMENT_BLK": 0x40a040}
else:
    colours = {"M2": 0x6a9fd8, "M3": 0x8fc46a, "M4": 0xd9a441, "M5": 0xb070c0, "M6": 0x50a0a0,
               "M7": 0xd85a5a, "OUTLINE": 0x9fb7d9}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    name = names.get((properties.source_layer, properties.source_datatype), name)
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name in ("OUTLINE", "PLACEMENT_BLK") else 0
    view.set_layer_properties(layer, properties)
    layer.next()

# write the picture
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png_file, width, height)
print(f"layout picture: {png_file} from {layout_file}")
