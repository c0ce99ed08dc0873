import os
import re
import sys

import klayout.db as db

part = "gds"
failures = 0


def result(passed, text):
    global failures
    print(f"{part}: {'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures += 1


def verdict():
    print(f"{part}: VERDICT {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def stop(text):
    result(False, text)
    verdict()


def names(items):
    items = sorted(items)
    if not items:
        return ""
    more = f" and {len(items) - 10} more" if len(items) > 10 else ""
    return f" ({' '.join(items[:10])}{more})"


if len(sys.argv) != 3:
    stop("usage: handoff_gds.py GDS LEF")
gds, lef = sys.argv[1:3]
for path in (gds, lef):
    if not os.path.isfile(path):
        stop(f"no file {path}")
if "PLATFORM_DIR" not in os.environ:
    stop("PLATFORM_DIR is not set")

# layer names of the kit's KLayout technology, as its DEF reader maps them
technology_file = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt")
if not os.path.isfile(technology_file):
    stop(f"no technology {technology_file}")
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
layers = {}
for line in config.layer_map.to_string().splitlines():
    match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", line)
    if not match:
        stop(f"unread line of the technology's layer map: {line}")
    layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if "DIEAREA" not in layers:
    stop(f"{technology_file} maps no DIEAREA layer")

# macro size and pins of the LEF
text = open(lef).read()
macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
if not macro:
    stop(f"no MACRO in {lef}")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.M)
if not size:
    stop(f"no SIZE in macro {macro.group(1)} of {lef}")
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(2), re.M)
if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
    stop(f"macro {macro.group(1)} has ORIGIN {origin.group(1)} {origin.group(2)}, which the check does not handle")
lef_pins = {}
for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", macro.group(2), re.M | re.S):
    lef_pins[pin.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", pin.group(2), re.M))
if not lef_pins:
    stop(f"no pins in macro {macro.group(1)} of {lef}")

# top cell
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop(f"KLayout can't read {gds}: {error}")
tops = [cell.name for cell in layout.top_cells()]
result(tops == [macro.group(1)], f"top cells {' '.join(tops) or 'none'}, LEF macro {macro.group(1)}")
top = layout.cell(macro.group(1))
if top is None:
    stop(f"no cell {macro.group(1)} in {gds}")

# outline on the die area layer and the bounding box, against the LEF's SIZE
width = round(float(size.group(1)) / layout.dbu)
height = round(float(size.group(2)) / layout.dbu)
outline = db.Box(0, 0, width, height)
die_layer = layout.find_layer(*layers["DIEAREA"])
boxes = []
if die_layer is not None:
    boxes = [shape.bbox() for shape in top.shapes(die_layer).each()]
result(boxes == [outline], f"outline on DIEAREA {layers['DIEAREA'][0]}/{layers['DIEAREA'][1]}: "
       f"{' '.join(str(box.to_dtype(layout.dbu)) for box in boxes) or 'none'}, LEF SIZE {size.group(1)} BY {size.group(2)}")
result(top.bbox() == outline, f"bounding box {top.dbbox()}, LEF SIZE {size.group(1)} BY {size.group(2)}")

# pin labels: each LEF pin named once on the label layer of its LEF layer, over a shape of that
# layer's pin purpose, and no other name on a pin layer
found = {}
for name, (layer, datatype) in layers.items():
    if not name.endswith(".LABEL"):
        continue
    metal = name[:-len(".LABEL")]
    label_layer = layout.find_layer(layer, datatype)
    pin_layer = layout.find_layer(*layers[metal + ".PIN"]) if metal + ".PIN" in layers else None
    if label_layer is None:
        continue
    region = db.Region(top.shapes(pin_layer)) if pin_layer is not None else db.Region()
    for shape in top.shapes(label_layer).each():
        if not shape.is_text():
            continue
        position = shape.text.trans.disp
        touching = region.interacting(db.Region(db.Box(position - db.Vector(1, 1), position + db.Vector(1, 1))))
        found.setdefault(shape.text.string, []).append((metal, not touching.is_empty()))
missing = [name for name in lef_pins if name not in found]
extra = [name for name in found if name not in lef_pins]
moved = [name for name in lef_pins if name in found and not {metal for metal, _ in found[name]} & lef_pins[name]]
loose = [name for name in found if not all(over for _, over in found[name])]
result(not missing, f"{len(lef_pins)} LEF pins, {len(missing)} without a label on a pin layer{names(missing)}")
result(not extra, f"{len(found)} pin labels, {len(extra)} not in the LEF{names(extra)}")
result(not moved, f"{len(moved)} labels on another layer than the LEF pin{names(moved)}")
result(not loose, f"{len(loose)} labels outside every pin shape of their layer{names(loose)}")

verdict()
