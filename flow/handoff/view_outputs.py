#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["port", "clock_pin", "load", "late_rise", "late_fall", "early_rise", "early_fall"]


def numbers(line):
    return [float(value) for value in re.search(r'\("([^"]*)"\)', line).group(1).split(",")]


def lookup(loads, values, load):
    # Linear between the two nearest points and beyond the ends, as the timer reads a table.
    index = 1
    while index < len(loads) - 1 and load > loads[index]:
        index += 1
    low, high = loads[index - 1], loads[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


parser = argparse.ArgumentParser()
parser.add_argument("model", type=Path)
parser.add_argument("arrivals", type=Path)
parser.add_argument("late_view", type=Path)
parser.add_argument("early_view", type=Path)
parser.add_argument("--derate", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
arguments = parser.parse_args()

lines = arguments.arrivals.read_text().splitlines()
if not lines or lines[0].split("\t") != COLUMNS:
    sys.exit(f"{arguments.arrivals} does not start with the columns {' '.join(COLUMNS)}")
arrivals = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(COLUMNS):
        sys.exit(f"{arguments.arrivals} line {number} is not understood: {line}")
    arrivals[(fields[0], fields[1])] = dict(zip(COLUMNS[2:], map(float, fields[2:])))

# OUTPUT ARCS
# Each clock-to-output table is moved so that it reads the level's own arrival at the load that
# the level was timed with (the pin's capacitance and its set_load), the late one in the late view
# and the early one in the early view. The slope against load is the model's, derated.
text = arguments.model.read_text().splitlines(keepends=True)
views = {"late": list(text), "early": list(text)}
pin = direction = capacitance = related = kind = transition = loads = scalar = None
set_arcs = 0
for number, line in enumerate(text):
    stripped = line.strip()
    match = re.match(r'(pin|bus)\("(.*)"\)', stripped)
    if match:
        pin = match.group(2) if match.group(1) == "pin" else None
        direction = capacitance = related = kind = transition = None
    elif stripped.startswith("direction :"):
        direction = stripped.split(":")[1].strip(" ;")
    elif stripped.startswith("capacitance :"):
        capacitance = float(stripped.split(":")[1].strip(" ;"))
    elif stripped.startswith("related_pin :"):
        related = stripped.split(":")[1].strip(' ;"')
    elif stripped.startswith("timing_type :"):
        kind = stripped.split(":")[1].strip(" ;")
    elif re.match(r"(cell|rise|fall)_", stripped):
        match = re.match(r"cell_(rise|fall)\((\w+)\)", stripped)
        transition = match.group(1) if match else None
        scalar = bool(match) and match.group(2) == "scalar"
        loads = None
    elif stripped.startswith("index_1("):
        loads = numbers(line)
    elif stripped.startswith("values(") and transition and direction == "output" and pin is not None:
        if kind != "rising_edge":
            sys.exit(f"{arguments.model} line {number + 1}: {pin} has a {kind} arc, which is not set")
        if (pin, related) not in arrivals:
            sys.exit(f"{arguments.model} line {number + 1}: no arrival at {pin} from {related}")
        arrival = arrivals[(pin, related)]
        if any(value != value for value in arrival.values()):
            sys.exit(f"{arguments.arrivals}: {pin} lacks an arrival from {related}")
        values = numbers(line)
        if not scalar and (loads is None or len(loads) != len(values)):
            sys.exit(f"{arguments.model} line {number + 1}: the table of {pin} is not understood")
        base = values[0] if scalar else lookup(loads, values, capacitance + arrival["load"])
        for edge, derate in zip(("early", "late"), arguments.derate):
            moved = [arrival[f"{edge}_{transition}"] + derate * (value - base) for value in values]
            views[edge][number] = re.sub(r'\("[^"]*"\)', '("' + ",".join(f"{value:.5f}" for value in moved) + '")', line)
        transition = None
        set_arcs += 1
if not set_arcs:
    sys.exit(f"{arguments.model} has no clock-to-output arc")

# LIBRARY NAMES
# The early view is read beside the late one, so its library takes a name of its own.
header = re.match(r"library \((\S+)\) \{", text[0])
if not header:
    sys.exit(f"{arguments.model} does not start with a library group")
views["early"][0] = f"library ({header.group(1)}_early) {{\n"

arguments.late_view.write_text("".join(views["late"]))
arguments.early_view.write_text("".join(views["early"]))
print(f"{arguments.late_view.name}, {arguments.early_view.name}: {set_arcs} output tables set to the own arrivals")
