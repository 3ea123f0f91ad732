# Layout picture from a GDS

import pya

# Read the layout and the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Show the routing layers only, since the implant and well layers cover every row, each in a strong colour
shown = layers.split()
colours = [0x808080, 0x4080ff, 0x00a0a0, 0x20a020, 0xe08000, 0xd02020, 0x8040c0]
item = view.begin_layers()
while not item.at_end():
    props = item.current()
    fields = props.name.split()
    visible = len(fields) >= 5 and fields[3] in shown and fields[4] == "drawing"
    props.visible = visible
    if visible:
        colour = colours[shown.index(fields[3]) % len(colours)]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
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
