import os

import pya

# READ THE LAYOUT
# Cells come in as empty placeholders from the DEF, and the streams of the cells, and of the
# partition at the top, fill them in. Cells already filled are kept, so a partition's copies of
# the standard cells are not added twice.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths count from the DEF's folder, and one that is not found is skipped with a warning
# only, which leaves its macros without a size and mirrored copies in the wrong place.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()
print(f"def2gds: {design.name} read from {def_file}")

stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for stream in gds.split():
    layout.read(stream, stream_options)
    print(f"def2gds: cells read from {stream}")

# PRUNE
# Library cells that the design does not use end up as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(
    layout.cell(index).name
    for index in design.each_child_cell()
    if layout.cell(index).is_empty()
)
print(f"def2gds: cells without layout: {', '.join(empty) if empty else 'none'}")

layout.write(out)
print(f"def2gds: wrote {out}")
