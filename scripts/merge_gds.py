# ------------------------------------------------------------------------------
# merge_gds.py
# Final DEF and cell layouts merged into one GDS
# ------------------------------------------------------------------------------

# Run by KLayout: klayout -zz -r merge_gds.py -rd design=DEF -rd output=GDS
# -rd platform=DIR. The variables arrive as globals.

import glob
import os
import re
import sys

import pya

# The SRAM macros of the kit come as abstracts without a layout
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile).*")

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_lefs = sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

macros = set()
for path in cell_lefs + macro_lefs:
    with open(path) as handle:
        macros.update(re.findall(r"^MACRO (\S+)", handle.read(), re.MULTILINE))

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# Layer map and reader options from the kit's technology file, with the LEF
# paths given in full, since the file counts them from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs + macro_lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# Each cell's abstract is replaced by its drawn layout
library = pya.Layout()
for path in cell_gds:
    library.read(path)

missing = []
for cell in list(layout.each_cell()):
    name = cell.name
    if cell.cell_index() == top.cell_index() or name not in macros:
        continue
    source = library.cell(name)
    cell.clear()
    if source is None:
        if EMPTY_ALLOWED.match(name):
            print(f"empty layout allowed for {name}")
        else:
            missing.append(name)
        continue
    cell.copy_tree(source)

if missing:
    print(f"cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(output)
print(f"wrote {output}: {layout.cells()} cells, top {top.name}")
