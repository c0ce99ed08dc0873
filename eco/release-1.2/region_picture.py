import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
lists = sys.argv[3:]


def plain(name):
    return name.replace("\\", "")


# cells and nets of the ECO, from its reports: new cells, repair cells, routed nets
new_cells = set()
rerouted = set()
for path in lists:
    with open(path) as text:
        for line in text:
            if line.strip():
                name = plain(line.split()[0])
                (rerouted if path.endswith("rerouted.txt") else new_cells).add(name)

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


components = {}
wires = []
section = None
net = None
with open(definition) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", line)
            if place:
                components[plain(words[1])] = (words[2], float(place[1]) / units, float(place[2]) / units, place[3])
        elif section == "NETS":
            if words[0] == "-":
                net = plain(words[1])
            if net and (net.startswith("eco1_") or net in rerouted):
                for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d)\s+((?:\( [^)]* \)\s*)+)", line):
                    coords = []
                    last = None
                    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
                        x = last[0] if x == "*" else float(x) / units
                        y = last[1] if y == "*" else float(y) / units
                        last = (x, y)
                        coords.append(last)
                    if len(coords) > 1:
                        wires.append((layer, coords))

missing = sorted(name for name in new_cells if name not in components)
if missing:
    sys.exit(f"region_picture: new cells not in the layout: {missing[:5]}")

xs = [components[name][1] for name in new_cells]
ys = [components[name][2] for name in new_cells]
margin = 4.0
frame = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin + 2, max(ys) + margin + 1)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("region")
styles = [("filler", "#f4f4f4"), ("cell", "#c8c8c8"), ("SRAM", "#e4e4e4"), ("new", "#d62728"),
          ("M2", "#1f77b4"), ("M3", "#2ca02c"), ("M4", "#9467bd"), ("M5", "#ff7f0e"), ("M6", "#8c564b"),
          ("M7", "#e377c2"), ("M1", "#7f7f7f")]
layer = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(styles)}

for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        sys.exit(f"region_picture: no LEF for {master}")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.DBox(x, y, x + w, y + h)
    if not box.overlaps(frame):
        continue
    if name in new_cells:
        kind = "new"
    elif master.startswith("FILLER") or master.startswith("TAPCELL"):
        kind = "filler"
    elif master.startswith("fakeram"):
        kind = "SRAM"
    else:
        kind = "cell"
    top.shapes(layer[kind]).insert(box)

for name, coords in wires:
    path = db.DPath([db.DPoint(x, y) for x, y in coords], 0.03)
    top.shapes(layer[name if name in layer else "M1"]).insert(path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, colour in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer[name]).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = 0x909090 if name in ("cell", "filler") else int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

width = 1000
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, frame, False)
print(f"region_picture: {len(new_cells)} new cells, {len(wires)} wire segments of new and rerouted nets, "
      f"region {frame.left:.1f} {frame.bottom:.1f} {frame.right:.1f} {frame.top:.1f} um, wrote {picture}")
