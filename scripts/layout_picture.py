"""Layout picture of the final GDS"""
import sys

import klayout.lay as klay

# Draw the cell rows (M1), the M4 wires of the macro pin edges and ports, and the M7 straps and wires
LAYERS = [
    (235, 0xf4f4f4, 0),
    (19, 0xb0b0b0, 0),
    (40, 0x5070d0, 0),
    (70, 0xd09020, 0),
]


def main(gds_path, image_path, width, height):
    view = klay.LayoutView()
    view.load_layout(gds_path, False)
    view.clear_layers()
    view.max_hier()
    for layer, color, pattern in LAYERS:
        node = klay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(image_path, width, height)
    print(f"layout picture in {image_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py FINAL.gds PICTURE.png")
    main(sys.argv[1], sys.argv[2], 640, 540)
