import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

import odb

SCRIPT = "flow/handoff/pin_order.py"
LEVEL = "ptf_top"
PREFIX = "line_"
# The published order, by document file, title and section
SOURCES = (("doc/interface.rst", "Interface of ptf_top", "Line pin order"),
           ("doc/integration.rst", "Integration notes", "Line-side pin order"))
EDGES = ("north", "south", "east", "west")


def stop(message):
    print(f"FAIL line pin order: {message}")
    sys.exit(1)


# PUBLISHED ORDER
def section_text(path, heading):
    lines = Path(path).read_text().splitlines()
    start = None
    for index in range(len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() == heading and underline and set(underline) <= set("=-~^") \
                and len(underline) >= len(heading):
            start = index + 2
            break
    if start is None:
        stop(f"{path} has no section {heading}")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() and underline and set(underline) <= set("=-~^") and len(underline) >= 3:
            end = index
            break
    return "\n".join(lines[start:end])


def expand(term, where):
    match = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", term)
    if match:
        name, first, other, last = match.group(1), int(match.group(2)), match.group(3), int(match.group(4))
        if other != name:
            stop(f"{where}: a range from one bus to another is not understood: {term}")
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    if re.fullmatch(r"\w+(\[\d+\])?", term):
        return [term]
    stop(f"{where}: {term!r} is not understood")


def published_order(path, title, heading):
    where = f'"{title}", section {heading}'
    text = section_text(path, heading)
    edge = re.search(r"\b(north|south|east|west)\s+edge\b", text)
    direction = re.search(r"From\s+(north|south|east|west)\s+to\s+(north|south|east|west):\s*", text)
    if not edge or not direction:
        stop(f"{where} names no edge or no direction")
    rest = text[direction.end():]
    items = re.findall(r"^\s*\d+\.\s+(.+)$", rest, re.M)
    if not items:
        sentence = re.match(r"(.+?)\.(\s|$)", rest, re.S)
        if not sentence:
            stop(f"{where}: the order after 'From {direction.group(1)} to {direction.group(2)}:' is not understood")
        items = re.split(r",\s*then\s+", " ".join(sentence.group(1).split()))
    order = []
    for item in items:
        for term in re.split(r",\s*then\s+|\s+and\s+|,\s+", item.strip().rstrip(",.")):
            order += expand(term.strip(), where)
    if len(set(order)) != len(order):
        stop(f"{where} names a port twice")
    return edge.group(1), direction.group(1), order


# DATABASE
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
arguments = parser.parse_args()

orders = [(title, heading) + published_order(path, title, heading) for path, title, heading in SOURCES]
title, heading, edge, start, order = orders[0]
for other_title, other_heading, other_edge, other_start, other_order in orders[1:]:
    if (other_edge, other_start, other_order) != (edge, start, order):
        stop(f'"{title}", section {heading}, and "{other_title}", section {other_heading}, publish different orders')

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
if block is None or block.getName() != LEVEL:
    stop(f"{arguments.database} does not hold {LEVEL}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

pins = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if not name.startswith(PREFIX):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        stop(f"{name} has no pin shape")
    x = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
    y = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)
    distance = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    side = min(distance, key=distance.get)
    along = (y - die.yMin()) if side in ("east", "west") else (x - die.xMin())
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    pins[name] = {"edge": side, "position": along / dbu, "layer": " ".join(layers)}

# COMPARISON
missing = [name for name in order if name not in pins]
extra = sorted(set(pins) - set(order))
if missing or extra:
    stop(f"ports published but not in the database: {missing[:5]}; in the database but not published: {extra[:5]}")
off_edge = [f"{name} on {pins[name]['edge']}" for name in order if pins[name]["edge"] != edge]
if off_edge:
    stop(f"{len(off_edge)} ports off the {edge} edge: {off_edge[:5]}")
# The published order starts at one end of the edge, so the positions must fall from north or
# east and rise from south or west.
falling = start in ("north", "east")
placed = sorted(pins, key=lambda name: pins[name]["position"], reverse=falling)
positions = [pins[name]["position"] for name in placed]
if len(set(positions)) != len(positions):
    stop("two ports share a position")
for index, (expected, found) in enumerate(zip(order, placed)):
    if expected != found:
        stop(f"place {index + 1} from the {start} end holds {found}, published {expected}")

# TABLE
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
steps = [abs(b - a) for a, b in zip(positions, positions[1:])]
name_width = max(len("Port"), max(len(name) for name in order))
layer_width = max(len("Layer"), max(len(pins[name]["layer"]) for name in order))
rule = f"{'=' * 5}  {'=' * name_width}  {'=' * 5}  {'=' * 13}  {'=' * layer_width}"
origin = "south" if edge in ("east", "west") else "west"
intro = (f"The {len(order)} line ports of {LEVEL} lie on the {edge} edge of its final layout. The table lists "
         f"them from the {start} end, with the centre of each pin in um from the {origin} end of the edge and the "
         f"layer of its shape.")
summary = (f"The pins span {min(positions):.3f} to {max(positions):.3f} um at a pitch of {min(steps):.3f} to "
           f"{max(steps):.3f} um. Their order is the one published in \"{title}\", section {heading}, and in "
           f"\"{orders[1][0]}\", section {orders[1][1]}.")
lines = [f".. Generated by {SCRIPT} from {arguments.database} at commit {commit}. Edit the script, not this file.",
         "",
         "Line pin order of ptf_top",
         "=========================",
         ""]
lines += textwrap.wrap(intro, 100) + [""] + textwrap.wrap(summary, 100) + [""]
lines += [rule,
          f"{'Order':<5}  {'Port':<{name_width}}  {'Edge':<5}  {'Position (um)':<13}  {'Layer':<{layer_width}}",
          rule]
for index, name in enumerate(placed, 1):
    pin = pins[name]
    lines.append(f"{index:<5}  {name:<{name_width}}  {pin['edge']:<5}  {pin['position']:<13.3f}  {pin['layer']}")
lines.append(rule)
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text("\n".join(lines) + "\n")
print(f"PASS line pin order: {len(order)} ports on the {edge} edge in the published order, written to {arguments.output}")
