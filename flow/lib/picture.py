import pya

# DEF AND LEFS
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
# The kit's LEFs name a GDS cell for every macro, which is not read here.
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(placed_def, options, True)
view.max_hier()

# LAYERS
# Cells by threshold flavour, the M5 straps and the ports. Signal pins
# inside the cells would turn the picture grey at this size.
shown = {
    "LVTN.OBS": 0x8fb8e8,
    "RVTN.OBS": 0xf0b050,
    "SLVTN.OBS": 0xe04040,
    "M5": 0x803030,
    "M4.PIN": 0x109010,
    "M5.PIN": 0x109010,
}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    if name not in shown:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = shown[name]
    props.frame_color = shown[name]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("drop-small-cells", "false")
view.zoom_fit()
box = layout.top_cell().bbox()
view.save_image(image, int(width), round(int(width) * box.height() / box.width()))
