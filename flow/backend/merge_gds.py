import os
import sys

import pya

# klayout -zz -r merge_gds.py -rd def_file=DEF -rd gds_file=GDS -rd top=NAME
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
vts = ("R", "L", "SL")


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# TECHNOLOGY
# The platform's .lyt gives its LEF files relative to the DEF's folder, and a DEF read from
# elsewhere loses its vias with only a warning, so the LEF files are named in full here.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]

# DEF
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    fail(f"no cell {top} in {def_file}")
vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
    else:
        cell.clear()
if vias == 0:
    fail("the DEF gave no via cells, so its LEF files were not read")

# CELL LAYOUTS
for vt in vts:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(design)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:20])}")
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside {top}: {' '.join(sorted(orphans)[:20])}")
merged.write(gds_file)
print(f"{top}: {merged.cells()} cells written to {gds_file}")
