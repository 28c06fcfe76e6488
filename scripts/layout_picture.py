# Layout picture by unit
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_entry_array", "#4c72b0"),
    ("u_lookup_pipe", "#dd8452"),
    ("u_check_pipe", "#c44e52"),
    ("u_write_pipe", "#55a868"),
    ("u_queue_control", "#8172b3"),
    ("u_drain", "#937860"),
    ("u_ring_node", "#da8bc3"),
    ("u_handshake", "#da8bc3"),
]
OTHER = "#b0b0b0"
MACRO = "#303030"


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
    lefs = sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [platform + "/lef/fakeregfile_32x46.lef"]
    sizes = master_sizes(lefs)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)

    # Draw one layer per unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stb")
    colours = [colour for _, colour in UNITS] + [OTHER, MACRO, "#000000"]
    layers = {colour: layout.layer(index + 1, 0) for index, colour in enumerate(dict.fromkeys(colours))}
    placed = 0
    for entry in components.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = name.replace("\\", "")
        colour = MACRO if master.startswith("fakeregfile") else OTHER
        for prefix, unit_colour in UNITS:
            if colour == OTHER and name.startswith(prefix):
                colour = unit_colour
        left, bottom = int(x) / units, int(y) / units
        top.shapes(layers[colour]).insert(db.DBox(left, bottom, left + width, bottom + height))
        placed += 1
    top.shapes(layers["#000000"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.5))
    print(f"layout_picture: {placed} instances drawn")

    # Render with solid fills
    drawing = os.path.splitext(png_path)[0] + ".oas"
    layout.write(drawing)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(drawing, False)
    view.clear_layers()
    view.max_hier()
    for colour, layer in layers.items():
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    view.save_image(png_path, 720, int(720 * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
    os.remove(drawing)
    print(f"layout_picture: wrote {png_path}")


main()
