# ============================================================
# mask_bad.py  A GDS with a shape added on M8 and on the active layer
# ============================================================
# Copies a GDS (CASE_GDS) to CASE_OUT with one rectangle added to its top
# cell on M8 and one on the active layer, each at the middle of the top
# cell's box. The layers are found by name in the kit's layer properties
# file (PLATFORM_DIR). The mask report of the copy against its source must
# fail on the held mask M8 and on the front-end mask Active.

import os
import re
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya


def stop(message):
    print(f"mask case: {message}", flush=True)
    sys.exit(1)


source = os.environ.get("CASE_GDS", "")
target = os.environ.get("CASE_OUT", "")
platform_dir = os.environ.get("PLATFORM_DIR", "")
if not source or not target or not platform_dir:
    stop("CASE_GDS, CASE_OUT and PLATFORM_DIR must be set")
if not os.path.isfile(source):
    stop(f"{source} is missing")

# Layer and datatype of a name in the kit's layer properties file
with open(os.path.join(platform_dir, "KLayout", "asap7.lyp")) as handle:
    properties = handle.read()
layers = {}
for block in re.findall(r"<properties>(.*?)</properties>", properties, re.S):
    source_match = re.search(r"<source>\s*(\d+)/(\d+)", block)
    name_match = re.search(r"<name>\s*\d+\s*/\s*\d+\s*(.*?)</name>", block, re.S)
    if source_match and name_match:
        layers[name_match.group(1).strip()] = (int(source_match.group(1)), int(source_match.group(2)))
for name in ("M8 drawing", "Active drawing"):
    if name not in layers:
        stop(f"the kit's layer map has no layer {name}")

layout = pya.Layout()
layout.read(source)
top = layout.top_cells()
if len(top) != 1:
    stop(f"{source} has {len(top)} top cells")
top = top[0]
centre = top.bbox().center()

# One 1 um square on M8 and one 0.5 um square on the active layer
for name, side_um in (("M8 drawing", 1.0), ("Active drawing", 0.5)):
    half = int(round(side_um / layout.dbu / 2))
    box = pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    top.shapes(layout.layer(*layers[name])).insert(box)
    print(f"mask case: {name} ({layers[name][0]}/{layers[name][1]}) box {box.to_dtype(layout.dbu)} um added")

layout.write(target)
print(f"mask case: wrote {target}")
