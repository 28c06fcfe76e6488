# Pictures of the routed layout, drawn from the GDS: the whole block, and a detail at its centre
# Only the routing layers are drawn, solid: M2 blue, M3 red, M4 green, M5 orange, M6 cyan, M7 magenta.
import os
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING = {"M2": 0x3060ff, "M3": 0xff4040, "M4": 0x40c040, "M5": 0xffa020, "M6": 0x20d0d0, "M7": 0xe040e0}


def draw(gds_path, png_path, box, width, height):
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(platform + "/KLayout/asap7.lyp")
    shown = 0
    it = view.begin_layers()
    while not it.at_end():
        props = it.current()
        # Names read like "20   / 0     M2 drawing"
        words = props.name.split()
        if len(words) == 5 and words[3] in ROUTING and words[4] == "drawing":
            props.visible = True
            props.dither_pattern = 0
            props.width = 0
            props.fill_color = ROUTING[words[3]]
            props.frame_color = ROUTING[words[3]]
            shown += 1
        else:
            props.visible = False
        view.set_layer_properties(it, props)
        it.next()
    if shown == 0:
        sys.exit("routed_picture: no routing layer found in the layer properties")
    view.max_hier()
    if box is None:
        view.zoom_fit()
    else:
        view.zoom_box(box)
    view.save_image(png_path, width, height)
    if not os.path.exists(png_path) or os.path.getsize(png_path) == 0:
        sys.exit("routed_picture: no picture written")


def main():
    gds_path, png_path, detail_path = sys.argv[1], sys.argv[2], sys.argv[3]
    layout = db.Layout()
    layout.read(gds_path)
    bbox = layout.top_cell().dbbox()
    draw(gds_path, png_path, None, 1800, 1300)
    centre = bbox.center()
    detail = db.DBox(centre.x - 6.0, centre.y - 4.2, centre.x + 6.0, centre.y + 4.2)
    draw(gds_path, detail_path, detail, 1800, 1260)


if __name__ == "__main__":
    main()
