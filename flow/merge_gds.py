# GDS of the block: the final DEF over the kit's cell layouts, by KLayout.
# Run as: klayout -zz -rd def_file=F -rd gds_out=F -rd tech_file=F -rd lef_files="A B"
#         -rd cell_gds="A B" -rd allow_empty=REGEX -r merge_gds.py
import re
import sys
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells = pya.Layout()
for path in cell_gds.split():
    cells.read(path)

# Cells of the DEF that the kit's GDS has are replaced by its layout. Via cells keep the
# geometry that the reader gave them; a cell left empty must be one that may stay so.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = cells.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        missing.append(cell.name)

if missing:
    sys.stderr.write("merge_gds: no layout for %s\n" % " ".join(sorted(missing)))
    sys.exit(1)
layout.write(gds_out)
sys.stderr.write("merge_gds: wrote %s with top cell %s\n" % (gds_out, top.name))
