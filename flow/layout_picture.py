# ============================================================
# layout_picture.py  Small picture of the final GDS
# ============================================================

import os

import pya

platform_dir = os.environ["PLATFORM_DIR"]
width = int(os.environ.get("PICTURE_WIDTH", "480"))

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], 0)
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# The macros have no layout in the kit, so their names would be drawn
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-text-font", "-1")
view.max_hier()

# Supply straps above M7 cover the cells at this size
for layer in view.each_layer():
    if layer.source_layer in (80, 85, 90):
        layer.visible = False

view.zoom_fit()
view.save_image(os.environ["PICTURE"], width, width)
print(f"picture: wrote {os.environ['PICTURE']}")
