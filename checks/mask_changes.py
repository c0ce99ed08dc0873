import glob
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as xml
from collections import Counter

import klayout.db as db


def stop(text):
    print(f"mask-changes: FAIL {text}")
    sys.exit(1)


# the def reader's region layer (west_crossing, east_crossing) has no number in the kit's map, and the
# flow's GDS carries it on 31/0; it is no mask, so it counts with the base layers
UNMAPPED = {(31, 0): "REGIONS"}

# V0 is a base layer: it joins M1 to LIG and LISD inside the cells, and the kit's LEF has no via on it
ECO_LAYER = re.compile(r"^(M[1-9]|V[1-9])$")


def read_names(platform):
    names = {}
    properties = glob.glob(os.path.join(platform, "**", "*.lyp"), recursive=True)
    technologies = glob.glob(os.path.join(platform, "**", "*.lyt"), recursive=True)
    if len(properties) != 1 or len(technologies) != 1:
        stop(f"{len(properties)} .lyp and {len(technologies)} .lyt files in {platform}, not one each")

    # an entry without a name, as the kit has for 235/0, leaves the layer to the def reader's map
    for entry in xml.parse(properties[0]).getroot().iter("properties"):
        if not entry.findtext("name", "").strip():
            continue
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source", "").strip())
        label = re.fullmatch(r"\d+\s*/\s*\d+\s+(.+)", entry.findtext("name", "").strip())
        if not source or not label:
            stop(f"unread entry of {properties[0]}: {entry.findtext('name')} {entry.findtext('source')}")
        names.setdefault((int(source[1]), int(source[2])), label[1])

    # layers that only the def reader makes, such as the die area
    technology = db.Technology()
    technology.load(technologies[0])
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", line)
        if not match:
            stop(f"unread line of the layer map of {technologies[0]}: {line}")
        names.setdefault((int(match[2]), int(match[3])), match[1])
    if not names:
        stop(f"no layers in {properties[0]}")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"KLayout can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{len(tops)} top cells in {path} ({' '.join(cell.name for cell in tops)})")
    if tops[0].bbox().empty():
        stop(f"no shapes in {path}")
    return layout, tops[0]


def shapes(layout, top, index, cells=None):
    # polygons and texts of one layer, flat; with cells, only those inside these child cells
    def iterator():
        found = top.begin_shapes_rec(index)
        if cells is not None:
            found.min_depth = 1
            found.unselect_all_cells()
            found.select_cells(cells)
        return found

    if index is None:
        return db.Region(), Counter()
    polygons = db.Region(iterator())
    polygons.merged_semantics = False
    texts = Counter()
    found = iterator()
    found.shape_flags = db.Shapes.STexts
    while not found.at_end():
        texts[found.shape().text.transformed(found.trans())] += 1
        found.next()
    return polygons, texts


def compare(old, new):
    old_polygons, old_texts = old
    new_polygons, new_texts = new
    only_old = old_polygons.not_in(new_polygons).count() + sum((old_texts - new_texts).values())
    only_new = new_polygons.not_in(old_polygons).count() + sum((new_texts - old_texts).values())
    return (old_polygons.count() + sum(old_texts.values()), new_polygons.count() + sum(new_texts.values()),
            only_old, only_new)


def cell_indexes(layout, top, base_layers):
    # cells with a base layer, the standard cells; the via cells of the routes hold only metal and via
    indexes = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if any(not cell.bbox_per_layer(layer).empty() for layer in base_layers):
            indexes.append(index)
    return indexes


def table(rows):
    header = ("layer", "GDS", "old", "new", "only in old", "only in new")
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells]
    return [rule, lines[0], rule] + lines[1:] + [rule]


if len(sys.argv) != 4:
    stop("usage: mask_changes.py OLD.gds NEW.gds OUT.rst")
old_path, new_path, out_path = sys.argv[1:4]
if "FLOW_HOME" not in os.environ:
    stop("FLOW_HOME is not set")
names = read_names(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))

start = time.time()
old_layout, old_top = read_gds(old_path)
new_layout, new_top = read_gds(new_path)
if old_top.name != new_top.name:
    stop(f"top cell {old_top.name} in {old_path}, {new_top.name} in {new_path}")
if old_layout.dbu != new_layout.dbu:
    stop(f"database unit {old_layout.dbu} um in {old_path}, {new_layout.dbu} um in {new_path}")
read_seconds = time.time() - start

# layers of both files, named and classed
layers = set()
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
unnamed = sorted(layer for layer in layers if layer not in names and layer not in UNMAPPED)
name = {layer: names.get(layer, UNMAPPED.get(layer, "unnamed")) for layer in layers}
metal = {layer for layer in layers if ECO_LAYER.match(re.split(r"[ .]", name[layer])[0])}

old_cells = cell_indexes(old_layout, old_top, [old_layout.find_layer(*layer) for layer in layers - metal
                                               if old_layout.find_layer(*layer) is not None])
new_cells = cell_indexes(new_layout, new_top, [new_layout.find_layer(*layer) for layer in layers - metal
                                               if new_layout.find_layer(*layer) is not None])


def count_layer(task):
    layer, inside = task
    return task, compare(shapes(old_layout, old_top, old_layout.find_layer(*layer), old_cells if inside else None),
                         shapes(new_layout, new_top, new_layout.find_layer(*layer), new_cells if inside else None))


# every layer flat, and the metal and via layers inside the standard cells alone; the workers are
# forked after the read, so they share both layouts
start = time.time()
tasks = [(layer, False) for layer in sorted(layers)] + [(layer, True) for layer in sorted(metal)]
with multiprocessing.get_context("fork").Pool(int(os.environ.get("MASK_JOBS", "4"))) as pool:
    results = dict(pool.map(count_layer, tasks, chunksize=1))

rows = []
base_changed = []
cell_changes = []
for (layer, inside), (old_count, new_count, only_old, only_new) in sorted(results.items()):
    if not (only_old or only_new or old_count != new_count):
        continue
    change = f"{name[layer]} {layer[0]}/{layer[1]} ({only_old} only in old, {only_new} only in new)"
    if inside:
        cell_changes.append(change)
        continue
    rows.append((name[layer], f"{layer[0]}/{layer[1]}", old_count, new_count, only_old, only_new))
    if layer not in metal:
        base_changed.append(change)
compare_seconds = time.time() - start

# table
text = [".. Generated by make mask-changes from checks/mask_changes.py. Do not edit by hand.", "",
        "Mask changes", "============", "",
        f"``{old_path}`` (old) against ``{new_path}`` (new), top cell {old_top.name}, "
        f"flat shapes compared exactly in database units of {old_layout.dbu} um.", ""]
if rows:
    text += table(rows) + [""]
    listed = "The layer above differs" if len(rows) == 1 else f"The {len(rows)} layers above differ"
    text.append(f"{len(layers)} layers were compared. {listed}, and every other layer is identical in both files.")
else:
    text.append(f"{len(layers)} layers were compared, and every layer is identical in both files.")
text += ["", "M1 to M9 and V1 to V9, with their pin and label purposes, are the metal and via layers. "
         "Every other layer, V0 among them, is a base layer, which a metal-only change leaves as it is.", ""]
if cell_changes:
    text.append(f"Metal and via shapes inside the standard cells differ on {', '.join(cell_changes)}.")
else:
    text.append(f"Metal and via shapes inside the standard cells ({len(old_cells)} cell kinds) are identical.")
if unnamed:
    text += ["", f"Not in the kit's layer map: {', '.join(f'{layer}/{datatype}' for layer, datatype in unnamed)}."]
os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
with open(out_path, "w") as out:
    out.write("\n".join(text) + "\n")

print(f"mask-changes: {len(layers)} layers, read in {read_seconds:.1f} s, compared in {compare_seconds:.1f} s, "
      f"table {out_path}")
for row in rows:
    print(f"mask-changes: {row[0]} {row[1]} differs, {row[4]} only in old, {row[5]} only in new")
print(f"mask-changes: metal and via inside the standard cells "
      f"{'differ on ' + ', '.join(cell_changes) if cell_changes else 'identical'}")

failures = base_changed + [f"layer {layer}/{datatype} not in the kit's layer map" for layer, datatype in unnamed]
if base_changed:
    failures[0] = f"base layer{'s' if len(base_changed) > 1 else ''} differ{'' if len(base_changed) > 1 else 's'}: " + failures[0]
if failures:
    stop("; ".join(failures))
print(f"mask-changes: PASS {len(rows)} layers differ, all metal or via")
