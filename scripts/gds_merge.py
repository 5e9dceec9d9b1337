# -----------------------------------------------------------------------------
# gds_merge.py : stream a routed DEF and merge the cells' layouts
# -----------------------------------------------------------------------------

# Every cell that the DEF uses must come from one of the GDS files, so that
# no cell is left as its LEF abstract. The inputs come as KLayout variables
# (def_file, out, tech_file, lefs, gds, top).

import os
import sys

import klayout.db as db

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(tech_file), lefdef.map_file)
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.top_cell()
top_cell.name = top

# Cells of the DEF, by name, to be filled from the libraries' layouts
wanted = {}
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index():
        wanted[cell.name] = cell

found = set()
for path in gds.split():
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = wanted.get(source.name)
        if target is None or source.name in found:
            continue
        target.clear()
        target.copy_tree(source)
        found.add(source.name)

missing = sorted(set(wanted) - found)
# The DEF reader adds cells of its own for vias, which no library holds
missing = [name for name in missing if not wanted[name].is_proxy() and "VIA" not in name.upper()]
if missing:
    print("gds_merge: no layout for " + ", ".join(missing[:20]))
    sys.exit(1)

layout.write(out)
print("gds_merge: wrote %s with %d cells from the libraries" % (out, len(found)))
