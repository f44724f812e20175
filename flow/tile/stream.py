# Tile GDS stream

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

# Keep only the design's tree, each cell an instance of its layout
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)
empty = [cell.name for cell in streamed.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in streamed.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print(f"Cells without a layout: {empty[:10]}; cells outside the design: {orphans[:10]}")
    sys.exit(1)

# Write no time stamps, so that the same layout streams to the same bytes
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
streamed.write(target, saving)
print(f"Wrote {target}: {streamed.cells()} cells")
