"""Picture of the routed layout from the final GDS: signal wires on M3 and M4, and the SRAMs."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# The fakerams have no GDS, so their outlines go on a layer of our own. M3 and M4 carry no
# supply straps in this grid, so they show the signal routing alone.
layout = view.cellview(0).layout()
top = layout.top_cell()
outline = layout.layer(1000, 0)
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        with open(os.path.join(lef_folder, name + ".lef")) as lef:
            width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups())
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        top.shapes(outline).insert(box)

view.clear_layers()
for source, colour in (("1000/0", 0xbdbdbd), ("30/0", 0x2060c0), ("40/0", 0xd04030)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(out, 800, 1040)
