# GDS of a routed DEF, with each cell's own layout in place of its LEF abstract.
# Run as: klayout -zz -rd def_file=D -rd gds_file=G -rd tech=T.lyt -rd lefs="L..." -rd gds="G..." -rd allow_empty=RE -r merge_gds.py
# pylint: disable=undefined-variable
import re
import sys

import pya

lef_files = lefs.split()
options = pya.Technology.technology_from_xml(open(tech).read()).load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = re.search(r"^DESIGN\s+(\S+)\s*;", open(def_file).read(4096), re.M).group(1)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge_gds: no top cell {design} in {def_file}")

# Library cells take their drawn layout
drawn = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)

# Every master of the LEF files that the design uses needs a layout, unless it may stay an abstract
masters = set()
for path in lef_files:
    masters.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used & masters - drawn if not re.fullmatch(allow_empty, name))
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[:5]}")
abstract = sorted(name for name in used & masters - drawn)
print(f"merge_gds: {len(used & drawn)} cells drawn, {len(abstract)} kept as abstracts: {abstract}")

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds_file, writer)
print(f"merge_gds: wrote {gds_file}")
