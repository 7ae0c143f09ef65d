import re
import sys

import pya

# technology, lefs, def_file, design, layouts, black_boxes and out are set by klayout -rd
technology_file = pya.Technology()
technology_file.load(technology)
options = technology_file.load_layout_options
options.lefdef_config.lef_files = lefs.split()

# the routed design, with every cell as its abstract
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells get their drawn layout; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# a hardened block repeats the kit's cells, which then replace the copies read before
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts.split():
    layout.read(path, merge)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(black_boxes) if black_boxes else None
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"black box {cell.name}: no layout, left empty")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

# no dates in the stream, so the same layout always gives the same bytes
save = pya.SaveLayoutOptions()
save.set_format_from_filename(out)
save.gds2_write_timestamps = False
stream.write(out, save)
print(f"wrote {out}, {stream.cells()} cells")
sys.exit(1 if errors else 0)
