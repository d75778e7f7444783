# ----------------------------------------------------------------------------
# gds_merge.py : routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya

top_name = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# ----------------------------------------------------------------------------
# Technology and views
# ----------------------------------------------------------------------------

lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")
cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
macro_lefs = [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_128x64")]
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
cell_gds = [os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# The platform's .lyt names its LEF relative to the folder of the DEF, and a
# DEF streamed from elsewhere silently loses its vias. The layer map and
# reader options are taken from it, the LEF list is given with full paths.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

# ----------------------------------------------------------------------------
# Stream in
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_merge: no cell {top_name} in {def_file}")

# The cells the DEF places get their drawn layout in place of the LEF
# abstract. Vias that the DEF defines are kept as they are.
masters = set()
for lef in cell_lefs + macro_lefs:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

for gds in cell_gds:
    layout.read(gds)

# ----------------------------------------------------------------------------
# Cells without layout
# ----------------------------------------------------------------------------

# The macros ship with no GDS and stay empty boxes, which sign-off takes as
# black boxes. Any other empty cell is a missing view.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name in masters:
        if allow_empty.match(cell.name):
            print(f"gds_merge: {cell.name} has no layout (allowed)")
        else:
            empty.append(cell.name)
if empty:
    sys.exit("gds_merge: no layout for " + " ".join(sorted(empty)))

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------

# Only the design's own tree is written, not the unused library cells.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)
merged.write(out_file)
print(f"gds_merge: wrote {out_file} with {merged.cells()} cells")
