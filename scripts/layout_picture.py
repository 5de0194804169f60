"""Small PNG of a placed design, cells coloured by unit, for the README.

    klayout -zz -r scripts/layout_picture.py -rd boxes=build/flow/anc/boxes.txt -rd out=doc/layout.png
"""

import pya

boxes_path = globals().get("boxes")
out_path = globals().get("out")
width = int(globals().get("size", "800"))
if not boxes_path or not out_path:
    raise SystemExit("layout_picture: boxes and out must be given")

colours = {
    "fir": 0x2f6fd0,
    "tapload": 0x70a0ff,
    "fbank": 0x2fa040,
    "nlms": 0xd04030,
    "xform": 0xe09020,
    "cdc": 0x9040c0,
    "regs": 0x606060,
    "clkrst": 0x000000,
    "top": 0xa0a0a0,
    "macro": 0xd8d8d8,
    "die": 0xffffff,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("anc")
layers = {unit: layout.layer(index, 0) for index, unit in enumerate(colours, start=1)}

count = 0
with open(boxes_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"layout_picture: unparsed line: {line.strip()}")
        unit = fields[0] if fields[0] in colours else "top"
        x1, y1, x2, y2 = (float(value) for value in fields[2:])
        top.shapes(layers[unit]).insert(pya.DBox(x1, y1, x2, y2))
        count += 1
if count == 0:
    raise SystemExit("layout_picture: no boxes")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for unit, layer in reversed(list(layers.items())):
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    props.source_cellview = index
    props.fill_color = colours[unit]
    props.frame_color = 0x404040 if unit in ("macro", "die") else colours[unit]
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out_path, width, height)
print(f"layout_picture: {count} boxes, wrote {out_path} ({width} x {height})")
