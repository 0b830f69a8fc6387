import sys

import pya

top = design
lef_files = lefs.split()
cell_files = cells.split()
empty_allowed = black_boxes.split()

# reader options from the platform's technology
# The technology's LEF paths count from the DEF's folder, so the full list is given here.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# cell layouts
# Every cell but the top and its vias is emptied and filled again from the kit's GDS, so the
# cells stay instances. The SRAMs have no GDS in the kit and stay empty, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in empty_allowed and cell.cell_index() != top_cell.cell_index():
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# one top cell
for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(output)
print("wrote %s with %d cells" % (output, layout.cells()))
