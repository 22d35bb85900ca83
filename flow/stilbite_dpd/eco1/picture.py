# Layout picture of the ECO'd top, with the cells that ECO 1 added marked
#
# Draws the routed top from its final DEF as flow/stilbite_dpd/picture.py
# does, then a blue square of MARK_UM around each cell that is in the ECO'd
# DEF and not in the released one, fill left out. The cells themselves are
# under a micron wide, too small to see at the picture's scale.
#   PLATFORM_DIR MACRO_LEFS PICTURE_DEF PICTURE_REFERENCE_DEF PICTURE_PNG

import os
import re
import pya

MARK_UM = 3.0

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_DEF"]
reference = os.environ["PICTURE_REFERENCE_DEF"]
target = os.environ["PICTURE_PNG"]


def components(path):
    """{name: (x, y) in DEF units} of the placed components, and the DEF's units a micron"""
    units = None
    found = {}
    inside = False
    with open(path) as text:
        for line in text:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or not found:
        raise SystemExit(f"picture: no units or no placed components in {path}")
    return units, found


units, placed = components(source)
_, released = components(reference)
new = {name: where for name, where in placed.items()
       if name not in released and not re.match(r"(FILLER|DECAP)", where[0])}
if not new:
    raise SystemExit("picture: no cell of the ECO'd DEF is new")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")] + \
    [os.path.abspath(lef) for lef in os.environ["MACRO_LEFS"].split()]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(source, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

# The marks on a layer of their own, in the layout's database units
marks = layout.layer(pya.LayerInfo(10000, 0, "ECO1_NEW"))
half = MARK_UM / 2
for name, (master, x, y) in sorted(new.items()):
    cx, cy = x / units, y / units
    top.shapes(marks).insert(pya.DBox(cx - half, cy - half, cx + half, cy + half))

wires = [("M2", 0xe0c080, 1), ("M3", 0xc0a0e0, 1), ("M4", 0x90c0e0, 1), ("M5", 0xa0d0a0, 1),
         ("M6", 0xe0a0a0, 1), ("M7", 0xd0d070, 1)]
for name, colour, pattern in wires + [("OUTLINE", 0x606060, 1), ("M4.PIN", 0xd02020, 0),
                                       ("M5.PIN", 0xd02020, 0), ("ECO1_NEW", 0x0050ff, 0)]:
    found = [one for one in layout.layer_indexes() if layout.get_info(one).name == name]
    if not found:
        continue
    node = pya.LayerPropertiesNode()
    info = layout.get_info(found[0])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    if name == "ECO1_NEW":
        node.width = 2
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()

outline = top.dbbox()
height = 1200
width = int(height * outline.width() / outline.height()) + 24
view.save_image(target, width, height)
print(f"picture: wrote {target} ({width} x {height}), {len(new)} new cells marked")
