import math
import os
import re
import sys
from collections import Counter, deque

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
# with "spares", the spare groups, the version tie pairs and the reach of the local set around the
# register file and the decision unit are drawn over the units
marked = sys.argv[3:4] == ["spares"]
# with "vt", every cell takes the colour of its threshold voltage instead of its unit
by_vt = sys.argv[3:4] == ["vt"]
# With "congestion MAP", the gcells of a global route's map (congestion_map.tcl) are drawn under the
# macros by the share of their tracks on all signal layers that wires or blockages take, and any
# layer over its capacity marks the gcell as overflowing. The fullest layer alone would draw the
# power straps, which fill their gcells on M5 to M7.
congestion = sys.argv[3:4] == ["congestion"]
if congestion and len(sys.argv) < 5:
    sys.exit("placement_picture: congestion takes the map of gcells after it")

# units of the RTL hierarchy, in legend order; u_exponent, u_resets and u_clocks are too small to
# see and fall into other
units = [
    ("u_ingress", "ingress", "#4e79a7"),
    ("u_sinr", "SINR estimator", "#76b7b2"),
    ("u_decision", "decision", "#59a14f"),
    ("u_buffer", "PRB buffer", "#edc948"),
    ("u_llr", "LLR ingress", "#b07aa1"),
    ("u_compressor", "compressor", "#f28e2b"),
    ("u_packer", "packer", "#e15759"),
    ("u_regs", "APB and registers", "#9c755f"),
    ("u_apb", "APB and registers", "#9c755f"),
]
other = ("other", "other", "#bab0ac")
legend = []
for prefix, name, colour in units + [other]:
    if (name, colour) not in legend:
        legend.append((name, colour))

macro_names = [
    (r"u_iq_bank(\d)", "IQ bank {}"),
    (r"u_sym_bank(\d)", "symbol bank {}"),
    (r"u_llr_bank(\d)", "LLR bank {}"),
    (r"u_user_state", "user state"),
]

physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def plain(name):
    return name.replace("\\", "")


# cell sizes and pin directions
sizes = {}
outputs = {}
for lef in (os.environ["SC_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
    macro = pin = None
    with open(lef) as text:
        lines = text.readlines()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = set()
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

# placement, port and nets of the layout
components = {}
die = None
clock_port = None
nets = []
section = None
port = None
collecting = False
with open(definition) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_um = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(words[i]) / units_per_um for i in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            if physical.match(words[2]):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", line)
            if not place:
                sys.exit(f"placement_picture: {words[1]} is not placed")
            components[words[1]] = (words[2], float(place[1]) / units_per_um, float(place[2]) / units_per_um,
                                    place[3])
        elif section == "PINS":
            if words[0] == "-":
                port = words[1]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", line)
            if port == "clk_core" and place:
                clock_port = (float(place[1]) / units_per_um, float(place[2]) / units_per_um)
        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                collecting = True
            if collecting:
                head = line.split("+")[0]
                nets[-1] += re.findall(r"\( (\S+) (\S+) \)", head)
                if "+" in line or ";" in line:
                    collecting = False

if die is None or clock_port is None or not components or not nets:
    sys.exit("placement_picture: the layout has no die area, clk_core port, components or nets")
unknown = {master for master, *_ in components.values()} - sizes.keys()
if unknown:
    sys.exit(f"placement_picture: no LEF for {sorted(unknown)[:5]}")

# registers and macros keep their RTL names
unit_of = {}
for name in components:
    prefix = plain(name).split(".")[0]
    unit_of[name] = next((p for p, *_ in units if p == prefix), None)
    if unit_of[name] is None and "." in plain(name):
        unit_of[name] = other[0]

# synthesis flattens the netlist and names only registers and macros after their RTL path, so
# every other cell takes the unit of the nearest named cell that it feeds, and failing that of
# the nearest one that feeds it; clock pins are not followed, or the clock tree would join a unit
drivers = {}
loads = {}
for connections in nets:
    driver = None
    sinks = []
    for cell, pin in connections:
        if cell not in components:
            continue
        if pin in outputs[components[cell][0]]:
            driver = cell
        elif pin.lower() not in ("clk", "ck"):
            sinks.append(cell)
    if driver:
        for sink in sinks:
            drivers.setdefault(sink, []).append(driver)
            loads.setdefault(driver, []).append(sink)

for edges in (drivers, loads):
    queue = deque(name for name, unit in unit_of.items() if unit)
    while queue:
        cell = queue.popleft()
        for neighbour in edges.get(cell, []):
            if unit_of[neighbour] is None:
                unit_of[neighbour] = unit_of[cell]
                queue.append(neighbour)

names = dict((p, n) for p, n, _ in units)
area = Counter()
for name, (master, *_rest) in components.items():
    if not master.startswith("fakeram"):
        area[names.get(unit_of[name], other[1])] += sizes[master][0] * sizes[master][1]
print("placement_picture: cell area by unit (um2)")
for name, _ in legend:
    print(f"  {name:20s} {area[name]:9.1f}")

flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
flavour_of = {}
if by_vt:
    legend = [("RVT", "#cfc8c2"), ("LVT", "#4e79a7"), ("SLVT", "#e15759")]
    for name, (master, *_rest) in components.items():
        if master.startswith("fakeram"):
            continue
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not found:
            sys.exit(f"placement_picture: no threshold voltage in the master {master}")
        flavour_of[name] = flavours[found[1]]
    counts = Counter(flavour_of.values())
    print("placement_picture: cells by threshold voltage " +
          ", ".join(f"{flavour} {counts[flavour]} ({100 * counts[flavour] / len(flavour_of):.1f}%)"
                    for flavour in flavours.values()))

fill_bins = [(0.5, "under 50% of tracks", "#f0f0f0"), (0.7, "50 to 70%", "#fde3a7"), (0.85, "70 to 85%", "#f6a34b"),
             (1.0, "85 to 100%", "#e15759"), (math.inf, "over 100%", "#6b0010")]
fullest = {}
if congestion:
    legend = [(name, colour) for _, name, colour in fill_bins]
    with open(sys.argv[4]) as text:
        header = text.readline().split()
        if header != ["x0", "y0", "x1", "y1", "layer", "capacity", "usage"]:
            sys.exit(f"placement_picture: {sys.argv[4]} is no map of gcells")
        for number, line in enumerate(text, 2):
            words = line.split()
            if len(words) != 7:
                sys.exit(f"placement_picture: unread line {number} of {sys.argv[4]}")
            box = tuple(float(word) for word in words[:4])
            capacity, usage = float(words[5]), float(words[6])
            total = fullest.get(box, [0.0, 0.0, False])
            fullest[box] = [total[0] + capacity, total[1] + usage, total[2] or usage > capacity]
    if not fullest:
        sys.exit(f"placement_picture: {sys.argv[4]} holds no gcell")
    fullest = {box: math.inf if over else (usage / capacity if capacity > 0 else 1.0)
               for box, (capacity, usage, over) in fullest.items()}
    counts = Counter(next(name for limit, name, _ in fill_bins if share <= limit) for share in fullest.values())
    print("placement_picture: gcells by the share of their tracks taken " +
          ", ".join(f"{name} {counts[name]}" for _, name, _ in fill_bins))

# drawing, in um, with the legend to the east of the die; the view's font has a fixed size in
# pixels, so the picture has a fixed width and a page scales it
width_pixels = 1200
legend_pixels = 250
pixels_per_um = (width_pixels - legend_pixels) / (die[2] - die[0] + 8)
frame = db.DBox(die[0] - 4, die[1] - 30 / pixels_per_um, die[2] + 4 + legend_pixels / pixels_per_um, die[3] + 4)
height_pixels = round(frame.height() * pixels_per_um)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
# text takes the view's text colour, and its layer colour draws only a dot at each text origin,
# so that layer is white
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")) as text:
    reach = float(re.search(r"^set spare_local_reach (\S+)", text.read(), re.M)[1])
reach_units = [("u_regs", "u_regs", "#ff00ff"), ("u_decision", "decision", "#00b0b0")]
spare_legend = [("spare grid group", "#000000"), ("local group, LVT", "#1f1fd0"), ("version tie pair", "#00a000")] + \
    [(f"{reach:g} um of {label}", colour) for _, label, colour in reach_units]
styles = legend + [("SRAM", "#e4e4e4"), ("die", "#404040"), ("port", "#d00000"), ("blank", "#ffffff"),
                   ("text", "#ffffff")] + (spare_legend if marked else [])
layer = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(styles)}


def write(text, x, y, halign=db.Text.HAlignLeft, valign=db.Text.VAlignBottom):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.halign = halign
    label.valign = valign
    top.shapes(layer["text"]).insert(label)


top.shapes(layer["die"]).insert(db.DBox(*die))

if congestion:
    regions = {name: db.Region() for _, name, _ in fill_bins}
    for (x0, y0, x1, y1), share in fullest.items():
        name = next(name for limit, name, _ in fill_bins if share <= limit)
        regions[name].insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    for name, region in regions.items():
        top.shapes(layer[name]).insert(region.merged())

line = 13 / pixels_per_um
for name, (master, x, y, orient) in components.items():
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if not master.startswith("fakeram"):
        if congestion:
            continue
        style = flavour_of[name] if by_vt else names.get(unit_of[name], other[1])
        top.shapes(layer[style]).insert(db.DBox(x, y, x + w, y + h))
        continue
    top.shapes(layer["SRAM"]).insert(db.DBox(x, y, x + w, y + h))
    instance = plain(name)
    label = next((form.format(*found.groups()) for pattern, form in macro_names
                  for found in [re.search(pattern, instance)] if found), None)
    if label is None:
        sys.exit(f"placement_picture: no short name for the macro {instance}")
    if h < 3 * line:
        half = len(label) * 5.5 / pixels_per_um
        top.shapes(layer["blank"]).insert(db.DBox(x + w / 2 - half, y - 1.2 * line, x + w / 2 + half, y))
        write(label, x + w / 2, y - 0.6 * line, db.Text.HAlignCenter, db.Text.VAlignCenter)
        continue
    first, second = label.split(" ", 1)
    write(first, x + w / 2, y + h / 2 + 0.55 * line, db.Text.HAlignCenter, db.Text.VAlignCenter)
    write(second, x + w / 2, y + h / 2 - 0.55 * line, db.Text.HAlignCenter, db.Text.VAlignCenter)

# spare groups and tie pairs as frames around their cells, and the reach of the local set
if marked:
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        instance = plain(name)
        group = re.match(r"(spare_(grid|local)\d+)_", instance)
        pair = re.search(r"version_tie\[(\d+)\]\.u_tie_pair", instance)
        if not group and not pair:
            continue
        key = (group[1], "spare grid group" if group[2] == "grid" else "local group, LVT") if group else \
            (f"tie {pair[1]}", "version tie pair")
        w, h = sizes[master]
        box = boxes.get(key, [x, y, x + w, y + h])
        boxes[key] = [min(box[0], x), min(box[1], y), max(box[2], x + w), max(box[3], y + h)]
    if not boxes:
        sys.exit("placement_picture: the layout has no spare cells")
    margin = 0.8
    for (_, style), (left, bottom, right, upper) in boxes.items():
        top.shapes(layer[style]).insert(db.DBox(left - margin, bottom - margin, right + margin, upper + margin))

    for unit, label, _ in reach_units:
        points = [(x + sizes[m][0] / 2, y + sizes[m][1] / 2) for name, (m, x, y, _) in components.items()
                  if plain(name).startswith(unit + ".")]
        if not points:
            sys.exit(f"placement_picture: no cell of {unit}")
        centre_x = sorted(x for x, _ in points)[len(points) // 2]
        centre_y = sorted(y for _, y in points)[len(points) // 2]
        circle = db.DPolygon([db.DPoint(centre_x + reach * math.cos(2 * math.pi * k / 96),
                                        centre_y + reach * math.sin(2 * math.pi * k / 96)) for k in range(96)])
        inside = db.Region(circle.to_itype(layout.dbu)) & db.Region(db.DBox(*die).to_itype(layout.dbu))
        top.shapes(layer[f"{reach:g} um of {label}"]).insert(inside)
    print(f"placement_picture: {sum(1 for key in boxes if key[1] != 'version tie pair')} spare groups and "
          f"{sum(1 for key in boxes if key[1] == 'version tie pair')} tie pairs marked")

# clock port on the south edge
px, py = clock_port
marker = 12 / pixels_per_um
top.shapes(layer["port"]).insert(db.DPolygon([db.DPoint(px, py), db.DPoint(px - marker / 2, py - marker),
                                               db.DPoint(px + marker / 2, py - marker)]))
write("clk_core", px + marker, py - marker, db.Text.HAlignLeft, db.Text.VAlignCenter)
write(f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", die[2], die[1] - marker, db.Text.HAlignRight,
      db.Text.VAlignCenter)

# legend
x = die[2] + 4 + 20 / pixels_per_um
for row, (name, colour) in enumerate(legend + [("SRAM", None)] + (spare_legend if marked else [])):
    y = die[3] - (12 + 26 * row) / pixels_per_um
    top.shapes(layer[name]).insert(db.DBox(x, y - 14 / pixels_per_um, x + 14 / pixels_per_um, y))
    write(name, x + 24 / pixels_per_um, y - 7 / pixels_per_um, db.Text.HAlignLeft, db.Text.VAlignCenter)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.clear_layers()
for name, colour in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer[name]).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    if name == "die":
        properties.dither_pattern = 1
        properties.width = 2
    if name == "SRAM":
        properties.frame_color = 0x404040
        properties.width = 2
    if name in [style for style, _ in spare_legend]:
        properties.dither_pattern = 1
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

view.save_image_with_options(picture, width_pixels, height_pixels, 0, 2, 0, frame, False)
print(f"placement_picture: wrote {picture}, {width_pixels} x {height_pixels} pixels")
