import pya

# A small picture of the whole layout in the platform's colours. The bump straps on M8 and M9
# are left out, since they would hide the floorplan beneath.
hidden = {(80, 0), (85, 0), (90, 0), (95, 0)}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if (node.source_layer, node.source_datatype) in hidden:
        properties = node.dup()
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

design = view.cellview(0).layout().top_cell()
view.zoom_box(design.dbbox())
view.save_image_with_options(png, 800, 800, 0, 0, 0, design.dbbox(), False)
print(f"picture: wrote {png}")
