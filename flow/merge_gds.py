# GDS of the routed layout

import re
import sys

import pya

# Read the DEF with the kit's layer map, giving every LEF by its full path so that no via is lost
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = False
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
print(f"merge_gds: read {top.name} from {layout_def}, {layout.cells()} cells")

# Replace each cell's abstract by its drawn layout
# The DEF reader makes a cell of each via too, named VIA_ and drawn already.
used = {layout.cell(index).name for index in top.each_child_cell()}
used = {name for name in used if not name.startswith("VIA_")}
drawn = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name not in used or source.name in drawn:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        drawn.add(source.name)
    print(f"merge_gds: {len(drawn)} cells drawn after {path}")

# Stop on a cell that no GDS draws, unless it may stay an abstract
allowed = re.compile(empty)
abstracts = sorted(used - drawn)
missing = [name for name in abstracts if not allowed.match(name)]
if missing:
    print(f"merge_gds: FAIL {len(missing)} cells have no layout, such as {missing[0]}")
    sys.exit(1)
print(f"merge_gds: {len(drawn)} cells drawn, {len(abstracts)} left as abstracts: {' '.join(abstracts)}")

layout.write(out)
print(f"merge_gds: wrote {out}")
