import os
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
platform = os.path.abspath("build/platform/asap7")

# LEF AND LAYER MAP
# The technology's own layer map puts drawn shapes on datatype 0 and pins on
# 251. Every LEF path is absolute, since the technology's are relative to the
# DEF's folder and would lose the vias.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs.split()]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELLS
# The DEF gives each cell its LEF abstract; the cells' drawn layout replaces it.
# The SRAMs have no layout in the kit and stay empty black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(os.path.join(platform, "gds", name))

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(layout.cell(design))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not any(cell.name == macro for macro in macros.split()):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out_file)
print(f"stream_gds: {out_file}, {sum(1 for _ in final.each_cell())} cells")
