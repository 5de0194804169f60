"""Small PNG of the routed layout from its GDS, for the README.

    klayout -zz -r scripts/routed_picture.py -rd gds=build/flow/anc/final.gds -rd out=doc/layout.png
"""

import pya

gds_path = globals().get("gds")
out_path = globals().get("out")
width = int(globals().get("size", "800"))
if not gds_path or not out_path:
    raise SystemExit("routed_picture: gds and out must be given")

# sky130 GDS layers of the signal routing, met2 to met4 (met1 is mostly the
# row rails, and met5 the supply straps)
layers = [
    ("met2", 69, 20, 0xe07060),
    ("met3", 70, 20, 0x50b060),
    ("met4", 71, 20, 0x5080e0),
]

view = pya.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in layers:
    props = pya.LayerProperties()
    props.source = f"{layer}/{datatype}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().layout().top_cell().bbox()
height = int(width * box.height() / box.width())
view.save_image(out_path, width, height)
print(f"routed_picture: {out_path}, {width} x {height}")
