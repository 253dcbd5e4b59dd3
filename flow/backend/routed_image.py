import pya

# VIEW
# gds_file, png and width are set by klayout's -rd options. Metal layers of the ASAP7 GDS map
# (M1 on 19, M2 on 20, then M3 to M7 on 30 to 70, datatype 0) are drawn, each in its own colour, over the cell outlines.
view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.max_hier()
view.clear_layers()

METALS = [("M1", 19, 0x4363d8), ("M2", 20, 0x3cb44b), ("M3", 30, 0xe6194b), ("M4", 40, 0xf58231),
          ("M5", 50, 0x911eb4), ("M6", 60, 0x42d4f4), ("M7", 70, 0xf032e6)]
for name, layer, colour in METALS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

# IMAGE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = view.active_cellview().cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, int(width), max(height, 64))
