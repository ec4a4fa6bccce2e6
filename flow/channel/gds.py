import fnmatch
import sys

import pya

# INPUTS
# Passed with -rd: def_file, gds_file, tech_file, lef_files and cell_gds_files (both space-separated),
# and allow_empty, a pattern for cells that have no layout of their own.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# LAYOUT FROM THE DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The DEF brings each cell as its LEF outline; each one is replaced by the layout from the kit.
replaced = set()
for path in cell_gds_files.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# Vias come with their shapes from the DEF; any other cell must have a layout now.
missing = []
for cell in top.each_child_cell():
    name = layout.cell(cell).name
    if name not in replaced and not name.startswith("VIA_"):
        missing.append(name)
unexpected = [name for name in missing if not fnmatch.fnmatch(name, allow_empty)]
print("GDS: %d cell layouts taken from the kit, %d cells without layout (%s)"
      % (len(replaced), len(missing), " ".join(sorted(missing))))
if unexpected:
    print("GDS: no layout for %s" % " ".join(sorted(unexpected)))
    sys.exit(1)

# RESULT
layout.write(gds_file)
