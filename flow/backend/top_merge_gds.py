import os
import sys

import pya

# klayout -zz -r top_merge_gds.py -rd def_file=DEF -rd gds_file=GDS -rd lane_lef=LEF -rd lane_gds=GDS
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
vts = ("R", "L", "SL")
top = "ptf_top"
lane = "ptf_lane"
sram = "fakeram_256x128"


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# TECHNOLOGY
# The LEF files are named in full, because the platform's .lyt counts them from the DEF's folder
# and a DEF read from elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    + [f"{platform}/lef/{sram}.lef", os.path.abspath(lane_lef)])

# DEF
# Every cell but the vias is emptied and marked as a ghost, so that the GDS files read below
# fill it, while a cell that is already drawn keeps its first layout.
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
        cell.ghost_cell = True
if vias == 0:
    fail("the DEF gave no via cells, so its LEF files were not read")

# CELL AND LANE LAYOUTS
# The lane's GDS holds its own copies of the standard cells, which are skipped in favour of
# the platform's. The platform has no layout of the SRAM, which stays an empty cell. An empty
# lane_gds leaves the lanes empty too, for a look at the top's own layout before the lane is
# routed.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for vt in vts:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds", gds_options)
allowed = {sram}
if lane_gds:
    layout.read(lane_gds, gds_options)
else:
    print(f"WARNING: no lane GDS given, {lane} is left empty")
    allowed.add(lane)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(design)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in allowed]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:20])}")
for cell in merged.each_cell():
    cell.ghost_cell = False
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside {top}: {' '.join(sorted(orphans)[:20])}")
merged.write(gds_file)
print(f"{top}: {merged.cells()} cells written to {gds_file}")
