# Routed top picture

import pya

# Routing layers of the buses and the port wires; M1 to M3 fill the rows solid at this scale
SHOWN_LAYERS = {(40, 0): 0x3060E0, (50, 0): 0x20A040, (60, 0): 0xE07020, (70, 0): 0xC02080}

# Supply mesh, drawn as faint outlines so that the buses below it show
MESH_LAYERS = {(80, 0), (90, 0)}
MESH_COLOR = 0xC8C8C8

# Read the merged GDS and the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the bus layers at full strength and the mesh dimmed; leave out the rest
shown = dimmed = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    key = (node.source_layer, node.source_datatype)
    if key in MESH_LAYERS:
        node.visible = True
        node.transparent = True
        node.fill_color = MESH_COLOR
        node.frame_color = MESH_COLOR
        node.dither_pattern = 1
        dimmed += 1
    else:
        node.visible = key in SHOWN_LAYERS
        if node.visible:
            node.fill_color = node.frame_color = SHOWN_LAYERS[key]
            node.dither_pattern = 0
            shown += 1
    view.set_layer_properties(iterator, node)
    iterator.next()
print(f"picture: {shown} layers shown, {dimmed} mesh layers dimmed")

# Draw the whole outline
view.zoom_fit()
view.save_image(out, int(width), int(width))
print(f"picture: wrote {out}")
