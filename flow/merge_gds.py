"""Stream a routed DEF to GDS with the layouts of its cells and memories."""

import os
import re
import sys

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
# LEF paths would count from the DEF's folder, and a via that no LEF names
# is dropped with a warning alone, so every path is made absolute.
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False
lefdef.produce_pins = True
lefdef.produce_labels = True

# Every cell and memory is taken from its own layout, never drawn from LEF.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_layouts.split()]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]
for cell in layout.top_cells():
    if cell.name != top.name and not cell.is_empty():
        print(f"merge_gds: more than one top cell, {top.name} and {cell.name}", file=sys.stderr)
        sys.exit(1)

# A cell with nothing drawn has no layout in any file given, unless the kit
# ships it empty on purpose (the memories' placeholder cells).
empty_allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (empty_allowed and empty_allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    print(f"merge_gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
    sys.exit(1)

save = pya.SaveLayoutOptions()
# no time stamps, so that the same layout gives the same file
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"merge_gds: {gds_file}, top cell {top.name}, {len(top.called_cells())} cells")
