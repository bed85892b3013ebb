# Routed layout picture of mfe
#
# Run as: klayout -zz -rd gds=GDS -rd lyp=LYP -rd out=PNG -r flow/picture.py

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the drawn metal from M3 to M7 and the cell outlines, and hide the rest
# M2 holds the row rails, and M8 and M9 only the supply straps, so they are
# left out to keep the signal wires in view.
shown = {(30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (100, 0)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(out, 1400, 890)
print(f"picture: wrote {out}")
