import sys

import pya

top = design
lef_files = lefs.split()
cell_files = cells.split()
block_files = blocks.split()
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
# cells stay instances.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)


# Copies a cell of another layout into this one, with its shapes and its instances. A child
# that this layout already holds under the same name and extent (a kit cell or a via) is taken
# as it stands, so the kit cells inside a block are not drawn twice. Any other child is copied
# once, under a name of its own where the name is taken.
def merge_cell(source_layout, source, target, copied):
    for layer_index in source_layout.layer_indexes():
        info = source_layout.get_info(layer_index)
        target.shapes(layout.layer(info)).insert(source.shapes(layer_index))
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index)
        if child.cell_index() not in copied:
            known = layout.cell(child.name)
            if known is None or known.bbox() != child.bbox():
                known = layout.create_cell(child.name)
                merge_cell(source_layout, child, known, copied)
            copied[child.cell_index()] = known.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = copied[child.cell_index()]
        target.insert(array)


# hardened blocks
# Each block's own GDS fills its cell, which the DEF placed from the block's LEF.
for path in block_files:
    block_layout = pya.Layout()
    block_layout.read(path)
    for block_top in block_layout.top_cells():
        target = layout.cell(block_top.name)
        if target is None:
            print("block %s of %s is not placed in %s" % (block_top.name, path, top))
            sys.exit(1)
        target.clear()
        merge_cell(block_layout, block_top, target, {})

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
