"""Picture of a placed partition from its DEF."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# Read the DEF with the kit's LEFs, so that every cell shows its outline
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef")]
config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Cells filled by Vt (RVT grey, LVT green, SLVT orange), M5 straps in blue,
# pins in red
layout = view.cellview(0).layout()
styles = {
    "OUTLINE": (0x606060, False),
    "RVTN.OBS": (0xd0d0d0, True),
    "LVTN.OBS": (0x70c070, True),
    "SLVTN.OBS": (0xf09030, True),
    "M5": (0x3050d0, True),
    "M4.PIN": (0xe02020, True),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    color, filled = styles[info.name]
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
box = layout.top_cell().bbox()
width = 2000
height = int(width * box.height() / box.width()) + 1
view.save_image(image, width, height)
print(f"layout_image: {image}, {width} x {height} pixels")
