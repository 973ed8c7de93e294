"""Layout picture: flops coloured by unit, other cells grey, macros dark."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x3a3a5a,
    "p1": 0x1f77b4,
    "ring": 0x17becf,
    "extractor": 0xff7f0e,
    "banks": 0xd62728,
    "interpolator": 0x9467bd,
    "filter": 0x2ca02c,
    "weights": 0xbcbd22,
    "statistics": 0x8c564b,
    "control": 0xe377c2,
    "other": 0x6a6a6a,
}

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# Read the boxes into one layer for each unit
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("t2_estimator")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(COLOURS)}
outline = layout.layer(100, 0)
with open(boxes_path) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        box = db.DBox(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(outline).insert(db.DPolygon(box).to_itype(layout.dbu))
        else:
            top.shapes(layers.get(unit, layers["other"])).insert(box)

# Draw each unit solid in its colour, macros first
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for unit, colour in COLOURS.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(COLOURS).index(unit) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerProperties()
frame.source = "100/0"
frame.frame_color = 0xffffff
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
height = max(120, int(width / 4.9) + 20)
view.save_image(png_path, width, height)
print(f"Wrote {png_path}, {width} x {height}")
