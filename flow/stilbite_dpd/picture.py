# Layout picture from a DEF

import os
import pya

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_DEF"]
target = os.environ["PICTURE_PNG"]

# Read the cells and every macro, strips included, so that all have outlines.
# KLayout looks for a relative LEF path beside the DEF, so every path is made absolute.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")] + \
    [os.path.abspath(lef) for lef in os.environ["MACRO_LEFS"].split()]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(source, options, True)
layout = view.cellview(index).layout()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

# Draw cell and macro outlines and the pins
# A routed block also shows its signal wires, lower layers first
wires = []
if os.environ.get("PICTURE_ROUTED") == "1":
    wires = [("M2", 0xe0c080, 1), ("M3", 0xc0a0e0, 1), ("M4", 0x90c0e0, 1), ("M5", 0xa0d0a0, 1),
             ("M6", 0xe0a0a0, 1), ("M7", 0xd0d070, 1)]
for name, colour, pattern in wires + list((("OUTLINE", 0x606060, 1), ("M4.PIN", 0xd02020, 0), ("M5.PIN", 0xd02020, 0))):
    found = [one for one in layout.layer_indexes() if layout.get_info(one).name == name]
    if not found:
        continue
    node = pya.LayerPropertiesNode()
    info = layout.get_info(found[0])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()

outline = view.cellview(index).cell.dbbox()
height = 1200
width = int(height * outline.width() / outline.height()) + 24
view.save_image(target, width, height)
print(f"picture: wrote {target} ({width} x {height})")
