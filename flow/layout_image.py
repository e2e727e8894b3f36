# ==============================================================================
# layout_image.py
# Small PNG of a placed or routed DEF, with the detailed router's violations
# as dots when a report is given (-rd drc_path=...)
# ==============================================================================

import os
import re

import pya

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(kit, name) for name in lefs]
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(def_path, options)
top = source.top_cell()

# Redraw as plain boxes: cells, RAMs and pins. Cell interiors and wiring would
# turn to noise at this size.
image = pya.Layout()
image.dbu = source.dbu
canvas = image.create_cell("tile")
names = ["die", "cells", "rams", "pins", "violations"]
layers = {name: image.layer(number, 0) for number, name in enumerate(names, 1)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    kind = "rams" if instance.cell.name.startswith("fakeregfile") else "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())
for index in source.layer_indexes():
    if source.get_info(index).name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(400, 400))

# The router's report gives each violation as "bbox = (x1, y1) - (x2, y2)"
# in um. A bbox line in any other form stops the picture rather than being
# left out of it.
if "drc_path" in globals() and drc_path:
    number = r"(-?[0-9.]+)"
    pattern = re.compile(r"bbox = \(\s*%s,\s*%s\s*\) - \(\s*%s,\s*%s\s*\)" % (number, number, number, number))
    count = 0
    with open(drc_path) as report:
        for line in report:
            if "bbox" not in line:
                continue
            found = pattern.search(line)
            if not found:
                raise SystemExit("layout_image: unparsed line in %s: %s" % (drc_path, line.strip()))
            x1, y1, x2, y2 = (int(round(float(value) / source.dbu)) for value in found.groups())
            canvas.shapes(layers["violations"]).insert(pya.Box(x1, y1, x2, y2).enlarged(300, 300))
            count += 1
    print("layout_image: %d violations drawn" % count)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(image, False)
view.max_hier()
style = {"die": (0x404040, 1), "cells": (0x9fb7d9, 0), "rams": (0x2b3a67, 0), "pins": (0xd02020, 0),
         "violations": (0xf08000, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = names[properties.source_layer - 1]
    properties.fill_color, properties.dither_pattern = style[name]
    properties.frame_color = style[name][0]
    view.set_layer_properties(layer, properties)
    layer.next()

box = top.dbbox()
height = int(int(width) * box.height() / box.width())
view.zoom_box(box.enlarged(1.0, 1.0))
view.save_image(png_path, int(width), height)
