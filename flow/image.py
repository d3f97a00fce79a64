# ------------------------------------------------------------------
# image.py   Layout picture of the block, by KLayout
# ------------------------------------------------------------------
#
# klayout -zz -r flow/image.py -rd def_file=DEF -rd png=PNG -rd tech=DIR -rd platform=DIR
#     [-rd routed=1] [-rd window=X0,Y0,X1,Y1 -rd marker=X,Y]

import glob
import os
import sys

import pya

lef_files = [os.path.abspath(os.path.join(tech, "asap7_tech_m7.lef"))]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))

# the kit's layer map, with the derived technology LEF
technology = pya.Technology()
technology.load(os.path.abspath(os.path.join(tech, "asap7_m7.lyt")))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.cell_outline_layer = "OUTLINE (236/0)"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_obstructions = True
options.lefdef_config.read_all_layers = True

layout = pya.Layout()
layout.read(def_file, options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()

# cells coloured by the Vt layer of their LEF, macros by their M4 blockage,
# and only the top level's pins and outline
drawn = [
    ("M4.OBS",   40, 3,   "#a0a0a0", "#a0a0a0", 0, None),
    ("LVT",      1,  3,   "#2b5fb4", "#2b5fb4", 0, None),
    ("RVT",      3,  3,   "#3c9a3c", "#3c9a3c", 0, None),
    ("SLVT",     5,  3,   "#d03030", "#d03030", 0, None),
    ("M7",       70, 0,   "#d08a2c", "#d08a2c", 1, None),
    ("M4.PIN",   40, 251, "#000000", "#000000", 0, 0),
    ("M5.PIN",   50, 251, "#000000", "#000000", 0, 0),
    ("OUTLINE",  236, 0,  "#000000", "#000000", 1, 0),
]
# the routed picture adds the signal layers under the cells, faintly
if globals().get("routed", "0") == "1":
    wires = [
        ("M2", 20, 0, "#c8c8e8", "#c8c8e8", 1, None),
        ("M3", 30, 0, "#c8e0c8", "#c8e0c8", 1, None),
        ("M4", 40, 0, "#e8d0c0", "#e8d0c0", 1, None),
        ("M5", 50, 0, "#e0c8e0", "#e0c8e0", 1, None),
        ("M6", 60, 0, "#c8e0e0", "#c8e0e0", 1, None),
    ]
    drawn = wires + drawn

# a window in um draws every layer from M1 to M4 in full, and a marker
window = globals().get("window")
if window:
    drawn = [
        ("M1",      19, 0,   "#7a7a7a", "#c0c0c0", 1, None),
        ("M1.PIN",  19, 251, "#7a7a7a", "#7a7a7a", 2, None),
        ("M2",      20, 0,   "#2b5fb4", "#9db8e8", 2, None),
        ("M2.PIN",  20, 251, "#c02060", "#e080a0", 0, None),
        ("V2",      25, 0,   "#000000", "#000000", 0, None),
        ("M3",      30, 0,   "#3c9a3c", "#a8dca8", 3, None),
        ("V3",      35, 0,   "#6a1b9a", "#6a1b9a", 0, None),
        ("M4",      40, 0,   "#d08a2c", "#f0c890", 5, None),
        ("OUTLINE", 236, 0,  "#000000", "#000000", 1, None),
    ]

for name, layer, datatype, frame, fill, dither, level in drawn:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = dither
    node.width = 1
    if level is not None:
        node.upper_hier_level = level
    view.insert_layer(view.end_layers(), node)

if window:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    if globals().get("marker"):
        x, y = (float(value) for value in marker.split(","))
        ring = pya.Marker(view)
        ring.set(pya.DBox(x - 0.03, y - 0.03, x + 0.03, y + 0.03))
        ring.color = 0xff0000
        ring.line_width = 3
else:
    view.zoom_fit()
view.save_image(png, 800, 600)
size = os.path.getsize(png)
print(f"image.py: {png}, {size} bytes")
if size > 200000:
    sys.exit(f"image.py: {png} is {size} bytes, over 200 kB")
