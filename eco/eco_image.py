# ============================================================================
# eco_image.py : placement picture with the ECO's new cells marked
# ============================================================================
# Usage: $PYTHON_EXE eco/eco_image.py DESIGN.def OUT.png

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeram_256x128.lef"]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
design = db.Layout()
design.read(def_file, options)
top = design.top_cell()
die = top.dbbox()

# New cells are found by their instance name, which KLayout keeps as a property.
new_names = set()
with open(def_file) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) > 2 and fields[0] == "-" and fields[1].startswith("eco1_"):
            new_names.add(fields[1].replace("\\", ""))

# ---------------------------------------------------------------- picture layers
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("rusel_lpd")
layers = {name: picture.layer(index, 0) for index, name in enumerate(["die", "cells", "macros", "new"], 1)}
colours = {"die": 0x000000, "cells": 0xc9d3e3, "macros": 0xd08a2e, "new": 0xc83030}

canvas.shapes(layers["die"]).insert(db.DBox(die))
new_boxes = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.upper().startswith(("VIA", "FILLER", "DECAP", "TAPCELL")):
        continue
    box = instance.dbbox()
    instance_name = instance.property("id") or instance.property(1) or ""
    if str(instance_name).replace("\\", "") in new_names:
        new_boxes.append(box)
        continue
    canvas.shapes(layers["macros" if name.startswith("fake") else "cells"]).insert(box)

# Each new cell is drawn 2 um wide so that it shows at this scale.
for box in new_boxes:
    canvas.shapes(layers["new"]).insert(box.enlarged(1.0, 1.0))
if not new_boxes:
    sys.exit("eco_image: no new cell found in " + def_file)

# ---------------------------------------------------------------- render
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
view.save_image(png_file, 800, int(800 * (die.height() + 4) / (die.width() + 4)))
print(f"eco_image: {len(new_boxes)} new cells drawn")
