#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

COLUMNS = ["port", "direction", "clocks", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]
UNCONSTRAINED = 1e20
SKIPPED = ("excepted", "unconnected")
LISTED = 20


def kind(direction, column):
    use = "setup" if column.startswith("setup") else "hold"
    if direction == "input":
        return f"input {use}"
    return f"output {'late' if use == 'setup' else 'early'} ({use})"


def read_table(path, failures):
    if not path.is_file():
        failures.append(f"{path} is missing, so its session did not finish")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        failures.append(f"{path} does not start with the columns {' '.join(COLUMNS)}")
        return None
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            failures.append(f"{path} line {number} is not understood: {line}")
            continue
        row = dict(zip(COLUMNS, fields))
        if row["setup_rise"] not in SKIPPED:
            for column in COLUMNS[3:]:
                try:
                    value = float(row[column])
                except ValueError:
                    failures.append(f"{path} line {number}: {column} is not a number: {row[column]}")
                    value = None
                row[column] = None if value is None or abs(value) >= UNCONSTRAINED else value
        rows[row["port"]] = row
    if not rows:
        failures.append(f"{path} holds no port")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path)
parser.add_argument("report", type=Path)
parser.add_argument("--levels", nargs="+", default=["ptf_top"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--tolerance-ps", type=float, default=5.0)
parser.add_argument("--label", default="")
arguments = parser.parse_args()

lines = []
failures = []
for level in arguments.levels:
    lines += [f"Ports of the {level} timing views against its own timing{arguments.label.format(level=level)}.",
              "Each port budget is 0 on its own clock, so a view slack above the own slack is optimistic.",
              f"Tolerance {arguments.tolerance_ps:g} ps.", ""]
    for corner in arguments.corners:
        suffix = corner.lower()
        view = read_table(arguments.folder / f"{level}_view_{suffix}.tsv", failures)
        own = read_table(arguments.folder / f"{level}_own_{suffix}.tsv", failures)
        if view is None or own is None:
            continue
        if set(view) != set(own):
            failures.append(f"{level} {corner}: the sides time different ports "
                            f"({len(set(view) - set(own))} in the view only, {len(set(own) - set(view))} own only)")
            continue

        # COMPARISON
        worst = {}
        counts = {}
        over = []
        missing = []
        untimed = []
        skipped = {reason: [] for reason in SKIPPED}
        for port in sorted(own):
            if own[port]["setup_rise"] in SKIPPED:
                skipped[own[port]["setup_rise"]].append(port)
                continue
            for column in COLUMNS[3:]:
                label = kind(own[port]["direction"], column)
                own_slack, view_slack = own[port][column], view[port][column]
                if own_slack is None and view_slack is None:
                    continue
                if view_slack is None:
                    missing.append(f"{port} {column}")
                    continue
                if own_slack is None:
                    untimed.append(f"{port} {column}")
                    continue
                counts[label] = counts.get(label, 0) + 1
                optimism = view_slack - own_slack
                if label not in worst or optimism > worst[label][0]:
                    worst[label] = (optimism, f"{port} {column.split('_')[1]}", view_slack, own_slack)
                if optimism > arguments.tolerance_ps:
                    over.append((optimism, f"{port} {column}", view_slack, own_slack))

        lines.append(f"{level} {corner} (ps)")
        lines.append(f"{'check':<22}{'arcs':>6}{'worst optimism':>16}  {'view':>9}{'own':>9}  port")
        for label in sorted(worst):
            optimism, where, view_slack, own_slack = worst[label]
            lines.append(f"{label:<22}{counts[label]:>6}{optimism:>16.1f}  {view_slack:>9.1f}{own_slack:>9.1f}  {where}")
        lines.append(f"{len(over)} arcs optimistic by more than {arguments.tolerance_ps:g} ps"
                     + (f", the worst {min(LISTED, len(over))}:" if over else ""))
        for optimism, where, view_slack, own_slack in sorted(over, reverse=True)[:LISTED]:
            lines.append(f"  {where:<32}{optimism:>8.1f}  view {view_slack:.1f}, own {own_slack:.1f}")
        if missing:
            lines.append(f"{len(missing)} arcs timed by the own side that the view leaves untimed: {', '.join(missing[:LISTED])}")
        if untimed:
            lines.append(f"{len(untimed)} arcs timed by the view only (pessimistic): {', '.join(untimed[:LISTED])}")
        lines.append(f"Not compared, bound by an exception of the mode constraints: {' '.join(skipped['excepted']) or 'none'}")
        lines.append(f"Not compared, connected to no cell: {' '.join(skipped['unconnected']) or 'none'}")
        lines.append("")
        if over:
            failures.append(f"{level} {corner}: {len(over)} arcs optimistic by more than {arguments.tolerance_ps:g} ps, "
                            f"the worst {max(over)[0]:.1f} ps ({max(over)[1]})")
        if missing:
            failures.append(f"{level} {corner}: {len(missing)} arcs missing from the view")
        if not counts:
            failures.append(f"{level} {corner}: no arc compared")

for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append(f"port_check: {'FAIL' if failures else 'PASS'}")
arguments.report.parent.mkdir(parents=True, exist_ok=True)
arguments.report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
