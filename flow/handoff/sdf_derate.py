#!/usr/bin/env python3
import argparse
import re
import sys

TRIPLE = re.compile(r"\((-?[0-9.eE+-]*):(-?[0-9.eE+-]*):(-?[0-9.eE+-]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cell", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
parser.add_argument("--net", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
parser.add_argument("--cell-type", nargs=3, action="append", default=[], metavar=("NAME", "EARLY", "LATE"))
parser.add_argument("--unescape-dividers", action="store_true")
arguments = parser.parse_args()
cell_types = {name: (float(early), float(late)) for name, early, late in arguments.cell_type}

counts = {"IOPATH": 0, "INTERCONNECT": 0}
typed = dict.fromkeys(cell_types, 0)


def scaled(line, number, cell_type):
    keyword = line.strip().lstrip("(").split()[0]
    if keyword not in counts:
        sys.exit(f"{arguments.source} line {number}: no derate applies to {keyword}")
    if keyword == "INTERCONNECT":
        early, late = arguments.net
    elif cell_type in cell_types:
        early, late = cell_types[cell_type]
        typed[cell_type] += 1
    else:
        early, late = arguments.cell
    counts[keyword] += 1

    def scale(match):
        low, typical, high = match.groups()
        if typical:
            sys.exit(f"{arguments.source} line {number}: a typical value is not expected")
        return f"({float(low) * early:.4f}::{float(high) * late:.4f})"
    return TRIPLE.sub(scale, line)


cell_type = None
check_depth = 0
delay_depth = 0
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for number, line in enumerate(source, 1):
        # OpenROAD finds the flat database's names, whose slashes write_sdf escapes, only when
        # they are unescaped and read with read_sdf -unescaped_dividers.
        if arguments.unescape_dividers:
            line = line.replace("\\/", "/")
        stripped = line.strip()
        match = re.match(r'\(CELLTYPE "(.*)"\)', stripped)
        if match:
            cell_type = match.group(1)

        # TIMING CHECKS
        # The derates leave setup and hold times as they are, and the written checks do not read
        # back exactly, so they are left out and the reading session computes them as before.
        if check_depth or stripped.startswith("(TIMINGCHECK"):
            check_depth += line.count("(") - line.count(")")
            continue

        # DELAYS
        # An IOPATH without a condition sets every arc between its pins in read_sdf, so within a
        # cell the unconditional paths are written ahead of the conditional ones. read_sdf also
        # matches a condition written with blanks to some of its arcs only, so the blanks are
        # taken out.
        if not delay_depth:
            if stripped.startswith("(ABSOLUTE"):
                delay_depth = 1
                plain, conditional, entry = [], [], None
            target.write(line)
            continue
        depth = delay_depth + line.count("(") - line.count(")")
        if depth == 0:
            target.writelines(plain)
            for lines in conditional:
                target.writelines(lines)
            target.write(line)
            delay_depth = 0
            continue
        if entry is None and stripped.startswith("(COND "):
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}(COND {''.join(stripped[6:].split())}\n"
            entry = []
            conditional.append(entry)
        if TRIPLE.search(line):
            line = scaled(line, number, cell_type)
        (plain if entry is None else entry).append(line)
        if depth == 1:
            entry = None
        delay_depth = depth
    if delay_depth or check_depth:
        sys.exit(f"{arguments.source} ends inside a group")

for name, count in {**counts, **typed}.items():
    if not count:
        sys.exit(f"{arguments.source}: no {name} delay to scale")
print(f"{arguments.target}: {counts['IOPATH']} cell and {counts['INTERCONNECT']} net delays scaled"
      + "".join(f", {count} of them on {name}" for name, count in typed.items()))
