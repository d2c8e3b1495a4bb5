import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

view_def, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# LAYOUT
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
macros = ["fakeram7_2048x39", "fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_256x256", "fakeram_256x64"]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = ([lef_dir + "/asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(lef_dir + "/asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [lef_dir + "/%s.lef" % name for name in macros])
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
options.lefdef_config = config
layout = db.Layout()
layout.read(view_def, options)
top = layout.top_cell()

# MACRO FRAMES AND LABELS
# The reader keeps no instance names, so each macro is found by its placed corner in the DEF.
names = {}
with open(view_def) as text:
    for line in text:
        words = line.split()
        if len(words) > 8 and words[0] == "-" and words[2] in macros and words[5] == "(":
            names[(int(words[6]), int(words[7]))] = words[1].replace("_", " ")
frame = layout.layer(db.LayerInfo(200, 0, "MACRO"))
label = layout.layer(db.LayerInfo(201, 0, "LABEL"))
framed = 0
for inst in top.each_inst():
    if inst.cell.name in macros:
        box = inst.bbox()
        top.shapes(frame).insert(box)
        text = db.Text(names[(box.left, box.bottom)], db.Trans(box.center()))
        text.halign = 1
        text.valign = 1
        top.shapes(label).insert(text)
        framed += 1
if framed != len(names) or framed == 0:
    sys.exit("macros in the DEF: %d, framed: %d" % (len(names), framed))

# VIEW
# Cells in grey, macros framed and labelled, the clock wires coloured by layer (M4 blue, M5 red, M6 green,
# M7 orange).
view = lay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                   ("default-text-size", "5"), ("text-color", "#000000"), ("text-lazy-rendering", "false")]:
    view.set_config(key, value)
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
view.max_hier()
view.clear_layers()


def show(layer, datatype, fill, frame_color, dither, width=1):
    props = lay.LayerPropertiesNode()
    props.source = "%d/%d@1" % (layer, datatype)
    props.fill_color = fill
    props.frame_color = frame_color
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)


outline = layout.find_layer(db.LayerInfo("OUTLINE"))
outline_info = layout.get_info(outline)
show(outline_info.layer, outline_info.datatype, 0xc8c8c8, 0x808080, 1)
show(200, 0, 0xffffff, 0x000000, 1, 2)
for number, color in [(18, 0x3060c0), (20, 0xc03030), (22, 0x20a040), (24, 0xe08000)]:
    show(number, 0, color, color, 0)
show(201, 0, 0x000000, 0x000000, 1)
view.zoom_fit()
view.save_image(image_file, width, int(width * top.dbbox().height() / top.dbbox().width()))
print("picture: %d macros, %s" % (framed, image_file))
