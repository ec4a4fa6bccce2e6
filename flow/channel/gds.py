import fnmatch
import sys

import pya

# INPUTS
# Passed with -rd: def_file, gds_file, tech_file, lef_files and cell_gds_files (both space-separated),
# and allow_empty, a pattern for cells that have no layout of their own. A level with hardened blocks
# also passes block_gds_files, each holding one block under the name of its abstract.
if "block_gds_files" not in globals():
    block_gds_files = ""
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
kit_cells = len(replaced)

# BLOCK LAYOUTS
# A block's abstract is replaced by its own layout. Cells below it that the level already has (kit cells
# and vias of the same name) are shared, so only the block's own cells are added.
for path in block_gds_files.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None or block.dbu != layout.dbu:
        print("GDS: %s does not fit the layout (cell %s, unit %g)" % (path, block_top.name, block.dbu))
        sys.exit(1)
    for index in block_top.called_cells():
        cell = block.cell(index)
        shared = layout.cell(cell.name)
        if shared is None:
            continue
        if cell.name not in replaced and shared.bbox() != cell.bbox():
            print("GDS: %s differs between %s and the layout" % (cell.name, path))
            sys.exit(1)
        cell.clear_shapes()
    target.clear()
    mapping = pya.CellMapping()
    added = set(mapping.from_names_full(target, block_top))
    layout.copy_tree_shapes(block, mapping)

    # The mapping places only the cells that it adds, and copy_tree_shapes copies no instances, so the
    # block's instances of shared cells are copied here. Without them the block loses its kit cells and vias.
    copied = 0
    for index in [block_top.cell_index()] + list(block_top.called_cells()):
        parent = mapping.cell_mapping(index)
        if parent != target.cell_index() and parent not in added:
            continue
        for instance in block.cell(index).each_inst():
            child = mapping.cell_mapping(instance.cell_index)
            if child in added:
                continue
            array = instance.cell_inst.dup()
            array.cell_index = child
            layout.cell(parent).insert(array, layout.properties_id(block.properties(instance.prop_id)))
            copied += 1
    if target.child_instances() != block_top.child_instances():
        print("GDS: %s has %d instances, its layout %d" % (block_top.name, target.child_instances(),
                                                           block_top.child_instances()))
        sys.exit(1)
    replaced.add(block_top.name)
    print("GDS: %s from %s, %d cells of its own, %d instances of shared cells"
          % (block_top.name, path, len(added), copied))

# Vias come with their shapes from the DEF; any other cell must have a layout now.
missing = []
for cell in top.each_child_cell():
    name = layout.cell(cell).name
    if name not in replaced and not name.startswith("VIA_"):
        missing.append(name)
unexpected = [name for name in missing if not fnmatch.fnmatch(name, allow_empty)]
print("GDS: %d cell layouts taken from the kit, %d cells without layout (%s)"
      % (kit_cells, len(missing), " ".join(sorted(missing))))
if unexpected:
    print("GDS: no layout for %s" % " ".join(sorted(unexpected)))
    sys.exit(1)

# RESULT
# Written without the time stamps of the GDS header and structures, so that the same DEF and cell layouts
# give the same file, whose SHA-256 the top's sign-off compares with the one that the partition's run judged.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
