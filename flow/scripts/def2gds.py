# GDS from a DEF, merged with the cells' and blocks' GDS

import fnmatch
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = globals()["def"]
# The reader takes relative LEF paths from the DEF's folder, and a macro that it can't find becomes an unplaced
# dummy, so give it absolute paths and stop on a missing file
lefs = [os.path.abspath(path) for path in lefs.split()]
for path in lefs:
    if not os.path.isfile(path):
        print(f"gds: no LEF {path}")
        sys.exit(1)
gds_files = gds.split()
allowed_empty = empty.split()

# Read the DEF with the kit's layer map, cells as empty placeholders
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Fill the placeholders from the GDS libraries
placeholders = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
filled = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    for lib_cell in library.each_cell():
        target = placeholders.get(lib_cell.name)
        if target is None or lib_cell.name in filled:
            continue
        target.clear()
        target.copy_tree(lib_cell)
        filled.add(lib_cell.name)
    print(f"gds: merged {path}")

# Cells still empty are missing, unless their name is allowed to stay empty
missing = []
for name, cell in sorted(placeholders.items()):
    if name in filled or not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty):
        print(f"gds: {name} has no GDS and stays empty")
    else:
        missing.append(name)
if missing:
    print(f"gds: no GDS for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out}")
