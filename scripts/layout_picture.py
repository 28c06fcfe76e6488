# Layout picture by unit
#
# Usage: layout_picture.py DEF PNG [CAPTION]
# Registers and macros keep their unit's name after flat synthesis, most gates do not: a gate
# without a unit's name takes the unit that most of the cells beside it on its nets have (nets of
# at most 16 pins, so that clock, reset and enable trees decide nothing), in up to four rounds;
# what is left stays grey. Ports are drawn as bars outside the die's edge, in the colour of the
# pipe that they serve. CAPTION, when given, names the run and target in the picture's file as a PNG text chunk.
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
PORTS = [
    (("ld0_", "ld1_", "lpa0_", "lpa1_"), "#dd8452"),
    (("sa0_", "sa1_", "spa0_", "spa1_", "sd0_", "sd1_"), "#55a868"),
    (("rob_",), "#8172b3"),
    (("dr_",), "#937860"),
    (("ring_",), "#da8bc3"),
]
PORT_OTHER = "#000000"
NET_PINS = 16
ROUNDS = 4


def unit_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return None


def spread_units(text, names):
    """Colour of each instance: its unit's by name, else the most common among its net neighbours."""
    colour = {name: unit_of(name) for name in names}
    nets = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    neighbours = {}
    if nets:
        for entry in nets.group(1).split(";"):
            members = [inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
            members = [inst for inst in members if inst in colour]
            if len(members) < 2 or len(members) > NET_PINS:
                continue
            for inst in members:
                neighbours.setdefault(inst, []).extend(other for other in members if other != inst)
    for _ in range(ROUNDS):
        chosen = {}
        for name, unit in colour.items():
            if unit is not None:
                continue
            votes = {}
            for other in neighbours.get(name, []):
                if colour[other] is not None:
                    votes[colour[other]] = votes.get(colour[other], 0) + 1
            if votes:
                chosen[name] = max(sorted(votes), key=lambda key: votes[key])
        if not chosen:
            break
        colour.update(chosen)
    return colour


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


def add_text_chunk(path, key, value):
    """Add a tEXt chunk after the PNG header chunk."""
    import struct
    import zlib
    data = open(path, "rb").read()
    body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    end = 8 + 25  # signature and IHDR
    open(path, "wb").write(data[:end] + chunk + data[end:])


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    caption = sys.argv[3] if len(sys.argv) > 3 else ""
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
    cells = []
    for entry in components.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells.append((name.replace("\\", ""), master, x, y, orient))
    if not cells:
        sys.exit("layout_picture: no placed cell in " + def_path)
    unit_colours = spread_units(text, [cell[0] for cell in cells if not cell[1].startswith("fakeregfile")])
    placed = 0
    by_unit = 0
    for name, master, x, y, orient in cells:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        colour = MACRO if master.startswith("fakeregfile") else (unit_colours[name] or OTHER)
        if colour not in (MACRO, OTHER):
            by_unit += 1
        left, bottom = int(x) / units, int(y) / units
        top.shapes(layers[colour]).insert(db.DBox(left, bottom, left + width, bottom + height))
        placed += 1

    # Ports, as bars outside the die's edge
    pins = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    ports = 0
    for entry in pins.group(1).split(";") if pins else []:
        found = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if not found:
            continue
        name, x, y = found.group(1), int(found.group(2)) / units, int(found.group(3)) / units
        if name.startswith(("VDD", "VSS")):
            continue
        colour = PORT_OTHER
        for prefixes, port_colour in PORTS:
            if name.startswith(prefixes):
                colour = port_colour
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        # A bar of 4 um outward from the nearest edge of the die, 1.2 um wide
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        box = {"west": (die[0] - 4.5, y - 0.6, die[0] - 0.5, y + 0.6),
               "east": (die[2] + 0.5, y - 0.6, die[2] + 4.5, y + 0.6),
               "south": (x - 0.6, die[1] - 4.5, x + 0.6, die[1] - 0.5),
               "north": (x - 0.6, die[3] + 0.5, x + 0.6, die[3] + 4.5)}[edge]
        top.shapes(layers[colour]).insert(db.DBox(*box))
        ports += 1
    if ports == 0:
        sys.exit("layout_picture: no placed port in " + def_path)
    top.shapes(layers["#000000"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.5))
    print(f"layout_picture: {placed} instances drawn, {by_unit} in a unit's colour, {ports} ports")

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
    view.zoom_box(db.DBox(die[0] - 6, die[1] - 6, die[2] + 6, die[3] + 6))
    view.save_image(png_path, 720, int(720 * (die[3] - die[1] + 12) / (die[2] - die[0] + 12)))
    os.remove(drawing)
    if caption:
        add_text_chunk(png_path, "Description", caption)
    print(f"layout_picture: wrote {png_path}")


main()
