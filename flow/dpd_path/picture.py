# Layout picture from a DEF

import os
import pya

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_DEF"]
target = os.environ["PICTURE_PNG"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
index = view.load_layout(source, options, True)
layout = view.cellview(index).layout()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-color", "#b8b8b8")
view.set_config("min-inst-label-size", "10000")
view.clear_layers()

# Draw the placed cells as grey frames, then the outline, the M5 and M6 straps and the pins
# A routed block also shows its signal wires, lower layers first
wires = []
if os.environ.get("PICTURE_ROUTED") == "1":
    wires = [("M2", 0xe0c080, 1), ("M3", 0xc0a0e0, 1), ("M4", 0x90c0e0, 1), ("M5", 0xa0d0a0, 1),
             ("M6", 0xe0a0a0, 1), ("M7", 0xd0d070, 1)]
for name, colour, pattern in wires + list((("OUTLINE", 0x404040, 1), ("M5", 0x3060c0, 5), ("M6", 0x30a050, 5),
                              ("M3.PIN", 0xd02020, 0), ("M4.PIN", 0xd02020, 0))):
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

# Keep the picture small, since the strip is many times wider than tall
outline = view.cellview(index).cell.dbbox()
width = 1600
height = int(width * outline.height() / outline.width()) + 24
view.save_image(target, width, height)
print(f"picture: wrote {target} ({width} x {height})")
