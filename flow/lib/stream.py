import re
import sys

import pya

# arguments from klayout -rd
# top, def_file, gds_file, tech_file, lef_files, cell_gds_files, allow_empty
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# LEF paths are given whole, because the platform's .lyt counts them from the DEF's folder
# and a DEF streamed from elsewhere would silently lose its vias.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# cells from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_files.split():
    layout.read(path)

# top cell alone
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top)
stream_top.copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty)
for cell in stream.each_cell():
    if cell.is_empty() and cell.cell_index() != stream_top.cell_index():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1

# port shapes
# The DEF reader puts the block's pins on the pin datatype only, so they are copied to the
# drawing datatype to be metal on the mask and seen by the rule deck.
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.datatype == 251:
        drawing = stream.layer(info.layer, 0)
        stream_top.shapes(drawing).insert(stream_top.shapes(index))

stream.write(gds_file)
print(f"stream: wrote {gds_file}")
sys.exit(1 if errors else 0)
