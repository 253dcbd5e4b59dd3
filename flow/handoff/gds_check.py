import re
import sys

import pya

# klayout -zz -r gds_check.py -rd gds_file=GDS -rd lef_file=LEF -rd top=NAME
lanes = 8
srams = 16
lane = "ptf_lane"
sram = "fakeram_256x128"
tolerance_um = 0.001


def fail(message):
    print(f"FAIL {top}: {message}")
    sys.exit(1)


# LAYOUT
layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds_file} has the top cells {tops}, not {top} alone")
design = layout.cell(top)

# OUTLINE
# The cell's extent must be the abstract's size, with the origin at the lower left corner.
with open(lef_file) as channel:
    match = re.search(rf"MACRO {top}\b.*?\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", channel.read(), re.S)
if not match:
    fail(f"no SIZE of {top} in {lef_file}")
width, height = float(match.group(1)), float(match.group(2))
box = design.dbbox()
if abs(box.left) > tolerance_um or abs(box.bottom) > tolerance_um \
        or abs(box.width() - width) > tolerance_um or abs(box.height() - height) > tolerance_um:
    fail(f"extent {box} against the abstract's {width} x {height} um")

# CELLS
# The platform has no layout of the SRAM, so its cell is the only one left empty.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != sram)
if empty:
    fail(f"{len(empty)} cells without a layout: {' '.join(empty[:10])}")
if top == "ptf_top":
    for name, count in ((lane, lanes), (sram, srams)):
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(1 for _ in cell.each_parent_inst())
        if placed != count:
            fail(f"{placed} instances of {name}, not {count}")

layers = sum(1 for index in layout.layer_indexes() if not design.begin_shapes_rec(index).at_end())
print(f"PASS {top}: {gds_file} read, {layout.cells()} cells, {layers} layers in use, "
      f"extent {box.width():.3f} x {box.height():.3f} um")
