# ----------------------------------------------------------------------------
# layout_image.py
# Picture of the routed layout from its GDS
# ----------------------------------------------------------------------------

# klayout -zz -r flow/layout_image.py -rd gds_file=GDS -rd layer_file=LYP -rd out_file=PNG

import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Wells, diffusion and the cells' own layers hide the routing at this scale
shown = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.name or node.source
    node.visible = any(name.startswith(layer) for layer in shown) and "fill" not in name.lower()
    view.set_layer_properties(layers, node)
    layers.next()

view.save_image(out_file, 1500, 1004)
