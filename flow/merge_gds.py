# ============================================================
# merge_gds.py  Routed DEF and cell layouts into one GDS
# ============================================================

import os
import re
import sys

import pya


def fail(message):
    # Under the layout viewer's batch mode sys.exit() with a message ends
    # with status 0 and prints nothing, so a failure prints and exits hard
    print(message, file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


design = os.environ["DESIGN_NAME"]
platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# Layer map of the platform
# LEF paths in the technology file count from the DEF's folder, so they are
# replaced by absolute ones, or vias would be lost with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"gds: no cell {design} in {def_file}")

# Cell views from the DEF are emptied and filled from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

# Pin shapes
# The DEF reader puts port shapes on the pin datatype alone, so each is
# copied to the drawing datatype of its metal, where wires meet it.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pins = layout.layer(info)
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(pins))
    copied += top.shapes(pins).size()
print(f"gds: {copied} pin shapes copied to drawing layers")

# Top cell alone, with the cells that it uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed in {design}")
        errors += 1
if errors:
    fail(f"gds: {errors} cells without layout or placement")

result.write(gds_file)
print(f"gds: wrote {gds_file}, {result.cells()} cells")
