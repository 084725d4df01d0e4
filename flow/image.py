# layout picture from the boxes that flow/image_dump.tcl writes: image.py BOXES PNG
import sys
import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
style = {
    "die": (0x000000, 1, False),
    "M9": (0xb070e0, 0, True),
    "M8": (0xe0c060, 0, True),
    "M7": (0x60c0c0, 0, True),
    "cell": (0x7090d0, 0, False),
    "slvt": (0xe07030, 0, False),
    "scan": (0x40a040, 0, False),
    "tap": (0x909090, 0, False),
    "macro": (0xc03030, 5, False),
    "pin": (0x000000, 0, False),
    "hold": (0xd0b000, 0, False),
    "clock": (0x000000, 0, False),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(style, start=1)}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        if kind in layers:
            x1, y1, x2, y2 = map(int, numbers)
            top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = layout.top_cell()
for number, (kind, (colour, pattern, transparent)) in enumerate(style.items(), start=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.transparent = transparent
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_path, 1000, 1300)
