# GDS stream of either level

import os
import sys

import pya

# Read the DEF with the platform's layer map. The LEF files are named
# here with full paths, because the technology file's own paths count
# from the DEF's folder and would lose every via.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)
print(f"Read {source}: {top.child_instances()} instances")

# Empty every cell that the LEF drew, keeping the vias, so that the
# cells' own layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in cells.split():
    layout.read(library)

# Take each block's layout from its own GDS. Its cells other than the
# standard cells get the block's name in front, because its vias may be
# named like the design's with other shapes.
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty() and not cell.name.startswith("VIA_")}
    for cell in block.each_cell():
        if cell.cell_index() != block_top.cell_index() and cell.name not in kit_cells:
            cell.name = f"{block_top.name}_{cell.name}"
    renamed = os.path.join(os.path.dirname(target), f"{block_top.name}.renamed.gds")
    block.write(renamed)
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(renamed, merge)
    os.remove(renamed)
    print(f"Merged {path}: {block_top.name}")

# Keep only the design's tree, each cell an instance of its layout
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)
allowed = set(empty.split())
missing = [cell.name for cell in streamed.each_cell() if cell.is_empty() and cell.name not in allowed]
orphans = [cell.name for cell in streamed.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing or orphans:
    print(f"Cells without a layout: {missing[:10]}; cells outside the design: {orphans[:10]}")
    sys.exit(1)
kept_empty = [cell.name for cell in streamed.each_cell() if cell.is_empty()]
print(f"Cells without a layout in the kit, kept empty: {kept_empty}")

# Write no time stamps, so that the same layout streams to the same bytes
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
streamed.write(target, saving)
print(f"Wrote {target}: {streamed.cells()} cells")
