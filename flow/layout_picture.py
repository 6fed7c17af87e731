# ==============================================================================
# layout_picture.py
# Small PNG of the routed GDS
# ==============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

WIDTH = 900

# Layers shown: routing and the grid's top straps, no cell interiors
SHOWN = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    view.max_hier()
    layout = view.cellview(0).layout()
    for layer in view.each_layer():
        info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
        layer.visible = info is not None and (info.layer, info.datatype) in SHOWN
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    box = layout.top_cell().dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image(arguments.png, WIDTH, height)
    print(f"picture {arguments.png}: {WIDTH} x {height} px, {os.path.getsize(arguments.png)} bytes")


if __name__ == "__main__":
    main()
