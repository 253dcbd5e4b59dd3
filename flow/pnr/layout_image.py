import os
import re

import pya

PALETTE = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0xbfef45, 0x9a6324, 0x469990, 0x800000, 0x000075, 0xa9a9a9]

# MASTER SIZES
# level, def_file and png are set by klayout's -rd options.
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
lefs = [f"{platform}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
if level == "ptf_top":
    lefs += [f"{platform}/fakeram_256x128.lef", os.environ["LANE_LEF"]]
sizes = {}
blocks = set()
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"] and master:
            blocks.add(master)

# COMPONENTS
text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
components = []
for entry in section.split(";"):
    match = pattern.search(entry)
    if match:
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))

# GROUPS
# Cells are coloured by the module that they belong to, macros are drawn as outlines.
def group(name, master):
    if master in blocks:
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if "/" in name:
        return name.split("/")[0]
    if name.startswith("scan_chain"):
        return "scan"
    return "other"


counts = {}
for name, master, *_ in components:
    key = group(name, master)
    counts[key] = counts.get(key, 0) + 1
names = sorted((k for k in counts if k not in ("macros", "taps")), key=lambda k: -counts[k])
names = names[:len(PALETTE) - 1]

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
layers = {key: layout.layer(index + 1, 0, key) for index, key in enumerate(names + ["other", "macros"])}
for name, master, x, y, orient in components:
    key = group(name, master)
    if key == "taps":
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    layer = layers.get(key, layers["other"])
    top.shapes(layer).insert(pya.DBox(x, y, x + width, y + height))
top.shapes(layout.layer(100, 0, "die")).insert(pya.DBox(*die))

# Legend under the die, four entries a row
row = 0.03 * (die[2] - die[0])
entries = names + [k for k in ("macros",) if k in counts]
step = (die[2] - die[0]) / 4
legend_y = die[1] - 2 * row
for index, key in enumerate(entries):
    x = die[0] + (index % 4) * step
    y = legend_y - (index // 4) * 1.5 * row
    top.shapes(layers[key]).insert(pya.DBox(x, y, x + 0.8 * row, y + 0.8 * row))
    top.shapes(layout.layer(101, 0, "labels")).insert(
        pya.DText(f"{key} ({counts[key]})", pya.DTrans(x + row, y)))
legend_y -= ((len(entries) - 1) // 4) * 1.5 * row

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(0.7 * row))
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    if info.name in ("macros", "die"):
        color = 0x000000
        node.dither_pattern = 1
        node.width = 2
    elif info.name == "labels":
        color = 0x000000
    else:
        color = PALETTE[min(info.layer - 1, len(PALETTE) - 1)]
        node.dither_pattern = 0
    node.fill_color = color
    node.frame_color = color
    view.set_layer_properties(iterator, node)
    iterator.next()
margin = row
frame = pya.DBox(die[0] - margin, legend_y - margin, die[2] + margin, die[3] + margin)
view.zoom_box(frame)
width = 1400
view.save_image(png, width, int(width * frame.height() / frame.width()))
