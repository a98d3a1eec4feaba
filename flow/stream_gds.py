# Stream the routed DEF to GDS with the kit's cell layouts (klayout -zz -r, values by -rd)
import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

def_file = os.path.abspath(def_file_name) if (def_file_name := globals().get("def")) else sys.exit("stream_gds: no def")
out_file = os.path.abspath(globals()["out"])
technology_file = globals()["tech"]
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
cell_files = [os.path.abspath(path) for path in globals()["cells"].split()]
empty_cells = set(globals().get("empty", "").split())

# DEF reader options from the technology file. Its LEF paths are relative to a
# folder that we don't stream from, so every LEF is given here with its full path.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream_gds: read {def_file}, top cell {top.name}")

# Cell views from LEF are emptied and filled from the kit's GDS. Via cells keep the
# geometry that the DEF gave them.
replaced = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
        continue
    cell.clear()
    replaced.add(cell.name)

for path in cell_files:
    layout.read(path)
    print(f"stream_gds: merged {path}")

# Every placed cell must now have a layout, except those allowed to stay empty.
missing = []
for cell in layout.each_cell():
    if cell.name in replaced and cell.is_empty() and cell.name not in empty_cells:
        missing.append(cell.name)
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Only the design and what it instantiates go out.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)
output.write(out_file)
print(f"stream_gds: wrote {out_file}, {output.cells()} cells")
