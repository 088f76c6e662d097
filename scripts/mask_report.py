# ============================================================
# mask_report.py  Layer by layer difference of two GDS files
# ============================================================
# Compares a change's GDS (MASK_CHANGE_GDS) with its base's
# (MASK_BASE_GDS). For each layer and datatype present in either, the
# flattened top cells are XORed in tiles, and the area and polygons of the
# difference counted; texts are compared as (string, position) pairs.
# Layers are named from the kit's layer properties and technology files,
# read at run time from PLATFORM_DIR (or FLOW_HOME's ASAP7 platform).
#
# Writes a reStructuredText table (MASK_FILE) of every layer: name, class,
# changed or not, difference area, and the masks that changed. Checks:
#
# - every layer of a mask named in MASK_HELD (e.g. "M7 V7 M8 V8 M9 V6") is
#   unchanged, its pin, label and blockage datatypes included;
# - every front-end layer is unchanged: each layer below M1 as the kit
#   names them (wells, fins, gate and its cut, active, implants and
#   threshold layers, the local interconnect and V0) and the cell boundary;
# - every layer is named by the kit's map, the held masks among them.
#
# A missing or unreadable file, a layer without a name, or a missing
# setting fails the report. Run with klayout -zz -r or a Python with the
# klayout module; MASK_THREADS (4) and MASK_TILE_UM (20) set the tiling.

import os
import re
import sys
import time

try:
    import pya
except ImportError:
    import klayout.db as pya

START = time.time()


def fail(message):
    print(f"FAIL mask report: {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def counted(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def elapsed():
    return f"{time.time() - START:.1f} s"


base_file = setting("MASK_BASE_GDS")
change_file = setting("MASK_CHANGE_GDS")
rst_file = setting("MASK_FILE")
held = setting("MASK_HELD").split()
threads = int(os.environ.get("MASK_THREADS", "").strip() or 4)
tile_um = float(os.environ.get("MASK_TILE_UM", "").strip() or 20.0)

if os.path.exists(rst_file):
    os.remove(rst_file)

# ============================================================
# Layer names of the kit
# ============================================================
# The layer properties file names each layer "<layer> / <datatype> <name>
# <purpose>"; the technology file's layer map for LEF and DEF names the
# layers that it leaves unnamed (the die area).
if os.environ.get("PLATFORM_DIR", "").strip():
    platform_dir = os.environ["PLATFORM_DIR"].strip()
else:
    platform_dir = os.path.join(setting("FLOW_HOME"), "platforms", "asap7")
properties_file = os.path.join(platform_dir, "KLayout", "asap7.lyp")
technology_file = os.path.join(platform_dir, "KLayout", "asap7.lyt")
for path in (properties_file, technology_file):
    if not os.path.isfile(path):
        fail(f"the kit's layer map {path} is missing")

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def split_name(name):
    """Mask and purpose of a layer name: "M1 drawing" is mask M1."""
    words = name.replace(".", " ").split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), ""


names = {}
with open(properties_file) as handle:
    text = handle.read()
for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    source = re.search(r"<source>\s*(\d+)/(\d+)(@\d+)?\s*</source>", block)
    name = re.search(r"<name>(.*?)</name>", block, re.S)
    if not source or not name:
        continue
    label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
    if label:
        names[(int(source.group(1)), int(source.group(2)))] = label
with open(technology_file) as handle:
    text = handle.read()
for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
    key = (int(entry[1]), int(entry[2]))
    if key not in names:
        names[key] = entry[0].strip()
if not names:
    fail(f"no layer names read from {properties_file}")

known_masks = {split_name(name)[0] for name in names.values()}


def layer_class(mask):
    """front-end, metal (M1 to M9 and V1 to V9) or other (text, die area)."""
    if re.fullmatch(r"[MV][1-9]", mask):
        return "metal"
    if mask.upper() in {"TEXT", "DIEAREA", "DIE AREA"}:
        return "other"
    return "front-end"


for mask in held:
    if mask not in known_masks:
        fail(f"held mask {mask} of MASK_HELD is not in the kit's layer map")

# ============================================================
# Layouts
# ============================================================
def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


base, base_top = read(base_file)
change, change_top = read(change_file)
dbu = base.dbu
print(f"mask report: read {base_file} ({base_top.name}) and {change_file} ({change_top.name}), {elapsed()}",
      flush=True)

keys = set()
for layout in (base, change):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
keys = sorted(keys)
if not keys:
    fail("neither file holds a layer")

unnamed = [key for key in keys if key not in names]

# ============================================================
# Difference of each layer, in tiles
# ============================================================
class Difference(pya.TileOutputReceiver):
    """Sums the area and polygons of one layer's difference over the tiles
    and keeps the boxes of the first polygons of each tile."""

    def __init__(self):
        self.area = 0
        self.polygons = 0
        self.box = pya.Box()
        self.first = []

    def put(self, ix, iy, tile, obj, dbu_, clip):
        if obj.is_empty():
            return
        self.area += obj.area()
        self.polygons += obj.count()
        self.box += obj.bbox()
        for number, polygon in enumerate(obj.each()):
            if number >= 3:
                break
            self.first.append(polygon.bbox())


processor = pya.TilingProcessor()
processor.threads = threads
processor.tile_size(tile_um, tile_um)
processor.dbu = dbu
# The change's shapes are scaled to the base's database unit
scale = pya.ICplxTrans(change.dbu / dbu)
differences = {}
for number, (layer, datatype) in enumerate(keys):
    processor.input(f"a{number}", base_top.begin_shapes_rec(base.layer(layer, datatype)))
    processor.input(f"b{number}", change_top.begin_shapes_rec(change.layer(layer, datatype)), scale)
    differences[(layer, datatype)] = Difference()
    processor.output(f"o{number}", differences[(layer, datatype)])
    processor.queue(f"_output(o{number}, _tile & (a{number} ^ b{number}), false)")
processor.execute("mask difference")
print(f"mask report: {len(keys)} layers compared in {tile_um:g} um tiles on {threads} threads, {elapsed()}",
      flush=True)


# Texts, flattened, as (string, x, y) in the base's database unit
def texts(layout, top, layer, datatype, factor):
    found = set()
    shapes = top.begin_shapes_rec(layout.layer(layer, datatype))
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, round(text.x * factor), round(text.y * factor)))
        shapes.next()
    return found


text_changes = {}
for layer, datatype in keys:
    base_texts = texts(base, base_top, layer, datatype, 1.0)
    change_texts = texts(change, change_top, layer, datatype, change.dbu / dbu)
    text_changes[(layer, datatype)] = (len(base_texts), len(base_texts ^ change_texts))
print(f"mask report: texts compared, {elapsed()}", flush=True)

# ============================================================
# Checks
# ============================================================
def um_box(box):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"


rows = []
changed = {}
for key in keys:
    difference = differences[key]
    text_total, text_diff = text_changes[key]
    name = names.get(key, "")
    mask, purpose = split_name(name) if name else ("", "")
    kind = layer_class(mask) if name else "unnamed"
    is_changed = difference.area > 0 or text_diff > 0
    if is_changed:
        changed[key] = (mask, purpose, difference, text_diff)
    rows.append([f"{key[0]}/{key[1]}", name or "(no name)", kind, "yes" if is_changed else "no",
                 f"{difference.area * dbu * dbu:.4f}", str(difference.polygons),
                 f"{text_diff} (base {text_total})" if text_total or text_diff else ""])


def describe(items):
    """Area, box and first differences of changed layers of one mask."""
    parts = []
    for key, (mask, purpose, difference, text_diff) in items:
        part = f"{key[0]}/{key[1]} {names[key]}: area {difference.area * dbu * dbu:.4f} um2"
        if difference.area > 0:
            first = sorted(difference.first, key=lambda box: (box.bottom, box.left))[:3]
            part += f" in {counted(difference.polygons, 'polygon')} within {um_box(difference.box)}, first " + \
                "; ".join(um_box(box) for box in first)
        if text_diff:
            part += f", {counted(text_diff, 'text')} differing"
        parts.append(part)
    return " | ".join(parts)


results = []
for key in unnamed:
    results.append((f"layer {key[0]}/{key[1]}", False, "not named in the kit's layer map"))

for mask in held:
    items = [(key, item) for key, item in changed.items() if item[0] == mask]
    layers = [key for key in keys if key in names and split_name(names[key])[0] == mask]
    if items:
        results.append((f"held {mask}", False, describe(items)))
    else:
        results.append((f"held {mask}", True, f"{counted(len(layers), 'layer')} unchanged"
                        + ("" if layers else ", none in either file")))

front_masks = sorted({split_name(names[key])[0] for key in keys
                      if key in names and layer_class(split_name(names[key])[0]) == "front-end"})
for mask in front_masks:
    items = [(key, item) for key, item in changed.items() if item[0] == mask]
    if items:
        results.append((f"front-end {mask}", False, describe(items)))
front_changed = [mask for mask in front_masks if any(item[0] == mask for item in changed.values())]
if not front_changed:
    results.append(("front-end", True, f"{len(front_masks)} front-end masks unchanged: {', '.join(front_masks)}"))

# Masks that changed, with their changed purposes, in layer order
changed_masks = {}
for key in keys:
    if key in changed:
        mask, purpose = changed[key][0] or f"{key[0]}/{key[1]}", changed[key][1] or "shapes"
        changed_masks.setdefault(mask, []).append(purpose)

# ============================================================
# Report
# ============================================================
def rst_text(text):
    return re.sub(r"([\\_*`|])", r"\\\1", text)


def grid_table(header, table):
    widths = [max(len(str(row[column])) for row in [header] + table) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    ruled = "+" + "+".join("=" * (width + 2) for width in widths) + "+"

    def line(row):
        return "|" + "|".join(f" {str(cell):<{width}} " for cell, width in zip(row, widths)) + "|"

    lines = [rule, line(header), ruled]
    for row in table:
        lines += [line(row), rule]
    return "\n".join(lines)


title = "Mask changes"
with open(rst_file, "w") as report:
    report.write(".. Written by scripts/mask_report.py\n\n")
    report.write(f"{title}\n{'=' * len(title)}\n\n")
    report.write(f"Base ``{base_file}`` (top cell ``{base_top.name}``) against change ``{change_file}`` "
                 f"(top cell ``{change_top.name}``). Each layer's flattened top cells are XORed in "
                 f"{tile_um:g} um tiles; a polygon across tiles counts once in each. Texts are compared "
                 f"as string and position. Names are the kit's layer map's. Areas are in um2.\n\n")
    report.write(grid_table(["Layer", "Name", "Class", "Changed", "Difference area (um2)", "Polygons",
                             "Texts differing"], rows))
    report.write("\n\nMasks that changed\n------------------\n\n")
    if changed_masks:
        for mask, purposes in changed_masks.items():
            report.write(f"- {rst_text(mask)} ({', '.join(purposes)})\n")
    else:
        report.write("None: every layer is the same in both files.\n")
    report.write("\nChecks\n------\n\n")
    report.write(f"Held masks: {rst_text(' '.join(held))}.\n\n")
    report.write(grid_table(["Check", "Result", "Detail"],
                            [[item, "PASS" if passed else "FAIL", rst_text(detail)]
                             for item, passed, detail in results]))
    report.write("\n")

# ============================================================
# Log
# ============================================================
for row in rows:
    if row[3] == "yes":
        print(f"mask changed {row[0]:>7} {row[1]:<16} area {row[4]:>12} um2 polygons {row[5]:>8}"
              + (f" texts differing {row[6]}" if row[6] else ""))
print(f"mask report: {len(changed)} of {len(keys)} layers changed; masks changed: "
      + (", ".join(changed_masks) if changed_masks else "none"))
failed = []
for item, passed, detail in results:
    print(f"{'PASS' if passed else 'FAIL'} mask {item}: {detail}")
    if not passed:
        failed.append(item)
print(f"mask report: {rst_file}, {elapsed()}")
if failed:
    print(f"FAIL mask report: {', '.join(failed)}", flush=True)
    sys.exit(1)
print("PASS mask report", flush=True)
