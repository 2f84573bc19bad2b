"""Stream-out of a routed DEF with the cells' GDS, run by klayout -zz -r."""
import os
import re
import sys

import pya

# Arguments from klayout -rd. The DEF reader looks for a relative LEF path in the DEF's own
# folder, and a block whose LEF it misses is placed as an empty box of no size, so that its
# mirrored copies land in the wrong place. Every path is made absolute and must exist.
lef_list = [os.path.abspath(name) for name in lefs.split()]
missing = [name for name in lef_list if not os.path.isfile(name)]
if missing:
    print(f"gds: ERROR missing LEF {' '.join(missing)}")
    sys.exit(1)
cell_files = cells.split()
block_files = blocks.split() if blocks else []
empty_ok = re.compile(allow_empty) if allow_empty else None

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)

# The DEF reader fills cells from their LEF; the GDS files replace that.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cell_files:
    layout.read(name)

# Blocks come in whole. Their placeholders are renamed first, so the cells that they share
# with the library are taken from the library once and not drawn twice.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in block_files:
    block_layout = pya.Layout()
    block_layout.read(name)
    block_name = block_layout.top_cell().name
    placeholder = layout.cell(block_name)
    if placeholder is not None:
        placeholder.name = block_name + "__abstract"
    layout.read(name, skip)
    if placeholder is not None:
        real = layout.cell(block_name)
        for instance in list(design.each_inst()):
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = real.cell_index()
        layout.delete_cell(placeholder.cell_index())

# Only the design's own tree is written, without the library's unused cells.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if empty_ok and empty_ok.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1

result.write(out)
print(f"gds: wrote {out} with {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
