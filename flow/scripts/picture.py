# Renders a layout (DEF and its LEFs) to a PNG, for example
#   klayout -zz -r flow/scripts/picture.py -rd source=3_place.def -rd lefs="a.lef b.lef" -rd image=place.png
# Cell outlines, the SRAMs (their M4 obstruction), pins and the power straps
# from M5 up are drawn.

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"
lefdef.produce_obstructions = True
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("full-hierarchy-new-cell", "true")
view.load_layout(source, options, True)
# Flattened, so that no cell frame or name is drawn
cellview = view.cellview(0)
cellview.layout().flatten(cellview.cell_index, -1, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Layer name: fill color, dither pattern (0 solid, 1 hollow, others stippled)
styles = {"OUTLINE": (0xb0b0b0, 1), "M4.OBS": (0x9fc5e8, 0), "M4": (0x9fc5e8, 0), "M5": (0xe69138, 0), "M6": (0xc27ba0, 0),
          "M7": (0x8e7cc3, 0), "M8": (0x93c47d, 2), "M9": (0x38761d, 3),
          "M4.PIN": (0xcc0000, 0), "M5.PIN": (0xcc0000, 0), "M7.PIN": (0xcc0000, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source_name
    props.visible = name in styles
    if name in styles:
        color, dither = styles[name]
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = dither
    view.set_layer_properties(iterator, props)
    iterator.next()

view.zoom_fit()
view.save_image(image, int(globals().get("width", 2400)), int(globals().get("height", 980)))
