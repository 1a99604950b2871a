import re
import sys

import klayout.db as db
import klayout.lay as lay

# Draws the completion buses of a routed top from its DEF: the die, the partitions, the buses' wires by
# layer and their repeaters, with nothing else, so that the bus plan can be read.
#   python3 bus_picture.py final.def picture.png [pixels on the long side]

def_file, png_file = sys.argv[1], sys.argv[2]
long_side = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

BUS_PIN = re.compile(r"\( PIN cl_cmpl_|\( bus_repeater_\S+ [AY] \)|\( u_retire cmpl_")
LAYERS = {"M2": 12, "M3": 13, "M4": 14, "M5": 15, "M6": 16, "M7": 17}
COLOURS = {1: 0x808080, 2: 0x4060a0, 5: 0xff2020, 12: 0x60c060, 13: 0x60c060, 14: 0xc0c040,
           15: 0xc0c040, 16: 0xff9020, 17: 0x20c0ff}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("buses")
index = {number: layout.layer(number, 0) for number in COLOURS}

# DEF
units = 1000
components = {}
wire_width = 0.07
section = None
wanted = False
header = ""
layer = None
with open(def_file) as text:
    statement = ""
    for line in text:
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(index[1]).insert(db.Box(points[0], points[1], points[2], points[3]).to_dtype(1.0 / units).to_itype(layout.dbu))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif line.startswith("NETS") and not line.startswith("NETS_"):
            section = "nets"
        elif line.startswith("END NETS"):
            section = None
        elif section == "components":
            statement += " " + line
            if line.endswith(";"):
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                statement = ""
        elif section == "nets":
            # A net belongs to a bus when it reaches a completion port, a planned repeater or the retire
            # unit's completion pins, so that buffers that the repairs added keep their wires drawn.
            if line.startswith("- "):
                header = line
                wanted = None
                layer = None
            elif wanted is None and not line.startswith("+"):
                header += " " + line
            if wanted is None and (line.startswith("+") or line.endswith(";")):
                wanted = bool(BUS_PIN.search(header))
            if wanted:
                for part in re.split(r"\+ ROUTED|NEW", line):
                    match = re.match(r"\s*(M\d)\s+(.*)", part)
                    if match:
                        layer = match.group(1)
                        points = re.sub(r"RECT\s*\([^)]*\)", "", match.group(2))
                        coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", points)
                        previous = None
                        for x, y in coordinates:
                            x = previous[0] if x == "*" else int(x)
                            y = previous[1] if y == "*" else int(y)
                            if previous and layer in LAYERS:
                                path = db.DPath([db.DPoint(previous[0] / units, previous[1] / units),
                                                 db.DPoint(x / units, y / units)], wire_width)
                                top.shapes(index[LAYERS[layer]]).insert(path)
                            previous = (x, y)
            if line.endswith(";"):
                wanted = False

# PARTITIONS AND REPEATERS
# Outlines are taken from the sizes that the LEF abstracts give, passed in the DEF's component list.
sizes = {"queue_tile": (59.454, 142.29), "retire_unit": (156.384, 52.38)}
for name, (master, x, y) in components.items():
    if master in sizes:
        size_x, size_y = sizes[master]
        top.shapes(index[2]).insert(db.DBox(x / units, y / units, x / units + size_x, y / units + size_y))
    elif name.startswith("bus_repeater_"):
        top.shapes(index[5]).insert(db.DBox(x / units - 0.4, y / units - 0.4, x / units + 1.0, y / units + 0.7))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.create_layout(True)
view.cellview(cell_view).layout().assign(layout)
view.cellview(cell_view).cell_name = "buses"
view.add_missing_layers()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    number = node.source_layer
    colour = COLOURS.get(number, 0xffffff)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if number == 5 or number >= 12 else 1
    node.width = 1
    properties.next()
view.max_hier()
view.zoom_fit()
box = layout.cell("buses").dbbox()
scale = long_side / max(box.width(), box.height())
view.save_image(png_file, int(box.width() * scale), int(box.height() * scale))
print(f"bus picture: {len(components)} components read, written to {png_file}")
