import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 6:
    sys.exit("usage: eco_picture.py DEF PNG SPARES TIES NETS")
definition, picture, spares_list, ties_list, nets_list = sys.argv[1:6]


def plain(name):
    return name.replace("\\", "")


def read_names(path):
    with open(path) as text:
        return [plain(line.split()[0]) for line in text if line.split() and not line.startswith("#")]


used_spares = set(read_names(spares_list))
moved_ties = set(read_names(ties_list))
rerouted = set(read_names(nets_list))
if not used_spares | moved_ties | rerouted:
    sys.exit("eco_picture: the lists name no cell and no net")

# cell sizes and default wire widths
sizes = {}
for lef in (os.environ["SC_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

widths = {}
layer_name = None
with open(os.environ["TECH_LEF"]) as text:
    for line in text:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer_name = words[1]
        elif words[:1] == ["WIDTH"] and layer_name and re.fullmatch(r"M\d", layer_name):
            widths.setdefault(layer_name, float(words[1]))

# placement and the routes of the listed nets
components = {}
routes = {}
section = None
units = None
net = None
statement = []
with open(definition) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", line)
            if place:
                components[plain(words[1])] = (words[2], float(place[1]) / units, float(place[2]) / units, place[3])
        elif section == "NETS":
            if words[0] == "-":
                net = plain(words[1]) if plain(words[1]) in rerouted else None
            if net:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    routes[net] = " ".join(statement)
                    statement = []
                    net = None

missing = sorted((used_spares | moved_ties) - components.keys()) + sorted(rerouted - routes.keys())
if missing:
    sys.exit(f"eco_picture: not in {definition}: {' '.join(missing[:10])}")
unknown = sorted({master for master, *_ in components.values()} - sizes.keys())
if unknown:
    sys.exit(f"eco_picture: no LEF for {' '.join(unknown[:5])}")


def outline(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# each wire statement: a layer, points with * for a repeated value, then a via or a patch at the
# last point; a net attribute after the last statement is cut off
wires = []
vias = []
patches = []
for net, text in routes.items():
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
        tokens = re.findall(r"\([^)]*\)|[^\s();]+", re.split(r"\s\+\s", part)[0])
        metal = tokens[0]
        points = []
        rect = False
        skip = False
        for token in tokens[1:]:
            if skip:
                skip = False
            elif token.startswith("("):
                values = token[1:-1].split()
                if rect:
                    dx1, dy1, dx2, dy2 = (float(value) / units for value in values)
                    x, y = points[-1]
                    patches.append((metal, db.DBox(x + dx1, y + dy1, x + dx2, y + dy2)))
                    rect = False
                    continue
                x = points[-1][0] if values[0] == "*" else float(values[0]) / units
                y = points[-1][1] if values[1] == "*" else float(values[1]) / units
                points.append((x, y))
            elif token == "RECT":
                rect = True
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                skip = True
            elif token not in ("TAPER", "VIRTUAL") and points:
                vias.append(points[-1])
        if len(points) > 1:
            wires.append((metal, points))

# the region: listed cells and wires, with a margin
boxes = [outline(name) for name in used_spares | moved_ties]
boxes += [db.DBox(x, y, x, y) for _, points in wires for x, y in points] + [box for _, box in patches]
if not boxes:
    sys.exit("eco_picture: the listed nets have no wires and no cell was listed")
region = boxes[0]
for box in boxes[1:]:
    region += box
margin = 3.0
region = region.enlarged(margin, margin)

# picture in um: the region, a legend to its east and the scale below; the view's font has a
# fixed size in pixels, so the region gets about 1000 pixels on its longer side
legend_pixels = 220
pixels_per_um = min(980 / region.width(), 1300 / region.height())

layout = db.Layout()
layout.dbu = 0.0005
top = layout.create_cell("eco_region")
metal_colours = {"M1": "#8c564b", "M2": "#2ca02c", "M3": "#17becf", "M4": "#9467bd", "M5": "#e377c2",
                 "M6": "#bcbd22", "M7": "#393b79", "M8": "#636363", "M9": "#636363"}
metals = sorted({layer for layer, _ in wires} | {layer for layer, _ in patches})
unknown = [layer for layer in metals if layer not in metal_colours or layer not in widths]
if unknown:
    sys.exit(f"eco_picture: no colour or width for {' '.join(unknown)}")
legend = [("cell", "#a0a0a0"), ("used spare", "#d62728"), ("tie cell moved", "#ff7f0e"), ("free spare", "#1f5fd0")]
legend += [(f"{layer} wire", metal_colours[layer]) for layer in metals] + [("via", "#000000"), ("filler or tap", "#dcdcdc")]
if any(master.startswith("fakeram") and outline(name).overlaps(region) for name, (master, *_rest) in components.items()):
    legend.append(("SRAM", "#e8e8e8"))
colours = dict(legend, SRAM="#e8e8e8", bar="#000000", text="#ffffff")
# a later layer is drawn over an earlier one
order = ["filler or tap", "SRAM", "bar", "text", "cell", "free spare"]
last = ["used spare", "tie cell moved"]
styles = [(name, colours[name]) for name in order + [name for name, _ in legend if name not in order + last] + last]
layer = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(styles)}

legend_height = (24 * len(legend) + 10) / pixels_per_um
frame = db.DBox(region.left, min(region.bottom - 40 / pixels_per_um, region.top - legend_height),
                region.right + legend_pixels / pixels_per_um, region.top)
width_pixels = round(frame.width() * pixels_per_um)
height_pixels = round(frame.height() * pixels_per_um)


def write(text, x, y, halign=db.Text.HAlignLeft, valign=db.Text.VAlignCenter):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.halign = halign
    label.valign = valign
    top.shapes(layer["text"]).insert(label)


# cells
free_spares = 0
for name, (master, *_rest) in components.items():
    box = outline(name)
    if not box.overlaps(region):
        continue
    box = box & region
    if name in used_spares | moved_ties:
        kind = "used spare" if name in used_spares else "tie cell moved"
        # at least 6 pixels on each side, so that a wide region still shows them
        grow = max(0, 6 / pixels_per_um - min(box.width(), box.height())) / 2
        box = box.enlarged(grow, grow)
    elif name.startswith("spare_"):
        kind = "free spare"
        free_spares += 1
    elif master.startswith("fakeram"):
        kind = "SRAM"
    elif re.match(r"(FILLER|TAPCELL|DECAP)", master):
        kind = "filler or tap"
    else:
        kind = "cell"
    top.shapes(layer[kind]).insert(box)

# wires of the rerouted nets at their default width, and their vias
segments = 0
for metal, points in wires:
    path = db.DPath([db.DPoint(x, y) for x, y in points], widths[metal], widths[metal] / 2, widths[metal] / 2)
    top.shapes(layer[f"{metal} wire"]).insert(path)
    segments += len(points) - 1
for metal, box in patches:
    top.shapes(layer[f"{metal} wire"]).insert(box)
via_half = 1.5 / pixels_per_um
for x, y in vias:
    top.shapes(layer["via"]).insert(db.DBox(x - via_half, y - via_half, x + via_half, y + via_half))

# legend
x = region.right + 20 / pixels_per_um
for row, (name, _) in enumerate(legend):
    y = region.top - (14 + 24 * row) / pixels_per_um
    top.shapes(layer[name]).insert(db.DBox(x, y - 7 / pixels_per_um, x + 14 / pixels_per_um, y + 7 / pixels_per_um))
    write(name, x + 24 / pixels_per_um, y)

# scale: a bar of a round length near a fifth of the region
step = 10 ** math.floor(math.log10(region.width() / 5))
length = max(factor * step for factor in (1, 2, 5) if factor * step <= region.width() / 5)
bar_y = region.bottom - 20 / pixels_per_um
start = region.left + 10 / pixels_per_um
top.shapes(layer["bar"]).insert(db.DBox(start, bar_y - 3 / pixels_per_um, start + length, bar_y + 3 / pixels_per_um))
write(f"{length:g} um", start + length + 10 / pixels_per_um, bar_y)
write(f"({region.left:.1f}, {region.bottom:.1f}) to ({region.right:.1f}, {region.top:.1f}) um", region.right, bar_y,
      db.Text.HAlignRight)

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
    if name in ("cell", "filler or tap", "free spare"):
        properties.dither_pattern = 1
        properties.width = 2 if name == "free spare" else 1
    if name == "SRAM":
        properties.frame_color = 0x808080
    if name.endswith(" wire"):
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

view.save_image_with_options(picture, width_pixels, height_pixels, 0, 2, 0, frame, False)
print(f"eco_picture: {len(used_spares)} used spares, {len(moved_ties)} tie cells moved, {free_spares} free spares "
      f"in view, {len(routes)} nets with {segments} wire segments, {len(vias)} vias and {len(patches)} patches, "
      f"region ({region.left:.1f}, {region.bottom:.1f}) to ({region.right:.1f}, {region.top:.1f}) um, "
      f"wrote {picture}, {width_pixels} x {height_pixels} pixels")
