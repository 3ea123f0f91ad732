# Layout picture from a GDS

import pya

# Read the layout and the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Show the routing layers only, since the implant and well layers cover every row
shown = set(layers.split())
item = view.begin_layers()
while not item.at_end():
    props = item.current()
    fields = props.name.split()
    props.visible = len(fields) >= 4 and fields[3] in shown and fields[4:5] == ["drawing"]
    view.set_layer_properties(item, props)
    item.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Draw the whole die at the width asked for
view.zoom_fit()
cell = view.active_cellview().cell
box = cell.dbbox()
pixels = int(width)
height = int(pixels * box.height() / box.width())
view.save_image(out, pixels, height)
print("picture: %s, %d x %d pixels of %.1f x %.1f um" % (out, pixels, height, box.width(), box.height()))
