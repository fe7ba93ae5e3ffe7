# Placed layout picture

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

# Nets to mark, by name, for a picture of a change
marked = set(globals().get("nets", "").split())
if marked:
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
cellview = view.cellview(0)
top = cellview.layout().top_cell()

# Draw the macros on a layer of their own, so they stand out from the cells
macro_layer = cellview.layout().layer(pya.LayerInfo(1000, 0, "MACRO"))
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_"):
        top.shapes(macro_layer).insert(instance.bbox())
print("picture: %d macros" % top.shapes(macro_layer).size())

# Copy the marked nets' wires onto a layer of their own, drawn over the rest
if marked:
    mark_layer = cellview.layout().layer(pya.LayerInfo(1001, 0, "MARKED"))
    count = 0
    for index in cellview.layout().layer_indexes():
        if index in (macro_layer, mark_layer):
            continue
        for shape in top.shapes(index).each():
            if shape.property(1) in marked:
                top.shapes(mark_layer).insert(shape)
                count += 1
    print("picture: %d shapes of %d marked nets" % (count, len(marked)))
view.add_missing_layers()

# layer and datatype: colour and fill pattern (0 solid, 1 hollow)
styles = {
    (1000, 0): (0x7fa7d9, 0),
    (1001, 0): (0x000000, 0),
    (20, 0): (0x606060, 1),
    (21, 0): (0xd06060, 5),
    (17, 0): (0xe0a030, 1),
    (15, 0): (0x40a040, 1),
}
# routing layers by name, drawn faintly under the cells for a routed layout
wires = {
    "Metal2": (0x3050c0, 0),
    "Metal3": (0xc03030, 0),
    "Metal4": (0x30a030, 0),
    "Metal5": (0xd0a020, 1),
}
routed = globals().get("routed", "0") == "1"
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    style = styles.get((properties.source_layer, properties.source_datatype))
    name = properties.source_name or cellview.layout().get_info(properties.layer_index()).name
    if routed:
        style = wires.get(name, style if properties.source_layer in (1000, 1001) else None)
    properties.visible = style is not None
    if style:
        properties.fill_color = style[0]
        properties.frame_color = style[0]
        properties.dither_pattern = style[1]
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
# window=x0,y0,x1,y1 in um shows part of the layout
window = globals().get("window", "")
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    width = 1600
    view.save_image(picture, width, int(width * (y1 - y0) / (x1 - x0)))
else:
    view.zoom_fit()
    view.save_image(picture, 2400, 560)
print("picture: wrote %s" % picture)
