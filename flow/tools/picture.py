# Layout picture of a DEF, for klayout -zz -r picture.py -rd layout=DEF -rd out=PNG -rd lefs="LEF..."
import os

import pya

# Layers drawn, topmost first: name, source, fill, frame, stipple
STYLE = [
    ("pins", "M4.PIN", 0xD02020, 0xD02020, 0),
    ("pins", "M5.PIN", 0xD02020, 0xD02020, 0),
    ("M7 straps", "M7", 0xA070C0, 0xA070C0, 1),
    ("macros", "MACRO", 0x9DB7D8, 0x1F3F6F, 0),
    ("M6 straps", "M6", 0x60A060, 0x60A060, 1),
    ("M5 straps", "M5", 0xD08040, 0xD08040, 1),
    ("keep-outs", "PLACEMENT_BLK", 0xF2D492, 0xC09030, 5),
    ("cells", "OUTLINE", 0xB8B8B8, 0x808080, 0),
    ("die", "DIE", 0xFFFFFF, 0x000000, 1),
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
# KLayout looks for relative LEF paths next to the DEF
config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821 (from -rd)
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 235/0"
config.produce_labels = False

layout_db = pya.Layout()
layout_db.read(layout, options)  # noqa: F821
top = layout_db.top_cell()

# Macros as one box each, and the die as a frame
macro_layer = layout_db.layer(pya.LayerInfo(236, 0, "MACRO"))
for instance in top.each_inst():
    if instance.cell.name.startswith(("fake", "am_")):
        top.shapes(macro_layer).insert(instance.bbox())
die_layer = layout_db.layer(pya.LayerInfo(237, 0, "DIE"))
for index in layout_db.layer_indexes():
    if layout_db.get_info(index).name == "OUTLINE":
        top.shapes(die_layer).insert(top.shapes(index))
        top.shapes(index).clear()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout_db, False)
view.max_hier()
view.clear_layers()
for name, source, fill, frame, dither in reversed(STYLE):
    for info in [layout_db.get_info(i) for i in layout_db.layer_indexes()]:
        if info.name == source:
            node = pya.LayerPropertiesNode()
            # Pins of the top cell only, not those inside the macros
            levels = " #0..1" if source.endswith(".PIN") else ""
            node.source = f"{info.layer}/{info.datatype}@1{levels}"
            node.name = name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)

box = top.dbbox()
scale = 1600 / max(box.width(), box.height())
width = int(box.width() * scale)
height = int(box.height() * scale)
view.zoom_box(box)
os.makedirs(os.path.dirname(out), exist_ok=True)  # noqa: F821
view.save_image(out, width, height)  # noqa: F821
print(f"picture: {out} {width}x{height}")
