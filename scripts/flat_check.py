#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

LANES = 8
SRAMS = 16
POINTER_BITS = 4


class Check:
    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.lines = []
        self.details = []
        self.misses = []
        self.partial = []
        self.figures = {}

    def say(self, text=""):
        self.lines.append(text)
        self.details.append(text)

    def detail(self, text=""):
        self.details.append(text)

    def miss(self, text):
        self.misses.append(text)
        self.say("FAIL " + text)

    def finish(self):
        if self.misses:
            verdict = "FAIL"
        elif self.partial:
            verdict = "PARTIAL"
        else:
            verdict = "PASS"
        partial = sorted(set(self.partial))
        self.say(f"{self.name}: {verdict}" + (f" ({'; '.join(partial)})" if verdict == "PARTIAL" else ""))
        summary = {"check": self.name, "verdict": verdict, "misses": self.misses, "partial": partial,
                   "figures": self.figures}
        (self.folder / f"{self.name}.json").write_text(json.dumps(summary, indent=2) + "\n")
        (self.folder / f"{self.name}.rpt").write_text("\n".join(self.details) + "\n")
        print("\n".join(self.lines))
        return 0 if verdict == "PASS" else 1


def read_records(check, session, file_name):
    path = check.folder / session / file_name
    if not path.is_file():
        check.miss(f"{session}: {path} is missing, so the session did not finish")
        return None
    records = [line.split("\t") for line in path.read_text().splitlines() if line]
    if not records:
        check.miss(f"{session}: {path} is empty")
        return None
    return records


def read_session(check, session):
    records = read_records(check, session, "timing.tsv")
    if records is None:
        return None
    head = records[0]
    if head[0] != "session" or len(head) != 6:
        check.miss(f"{session}: timing.tsv has no session line")
        return None
    _, level, mode, corner, top_spef, development = head
    if level == "ptf_top" and development == "1" and top_spef == "-":
        check.partial.append("development run without top parasitics")
    if level != "ptf_top":
        check.partial.append(f"{level} alone, not the flat top")

    # Every figure rests on the parasitics, so a net without them fails each check.
    annotation = [record for record in records if record[0] == "annotation"]
    if not annotation:
        check.miss(f"{session}: no parasitic annotation count")
        return None
    unannotated, partly_annotated = (int(value) for value in annotation[0][1:3])
    if (level != "ptf_top" or top_spef != "-") and (unannotated or partly_annotated):
        check.miss(f"{session}: {unannotated} drivers without parasitics and {partly_annotated} partly "
                   f"annotated (annotation.rpt)")
        report = (check.folder / session / "annotation.rpt").read_text().split("partially unannotated drivers.")
        partly = [line.strip() for line in report[-1].splitlines() if line.startswith(" ") and not line.startswith("  ")]
        drivers = [record[1] for record in records if record[0] == "unannotated"][:3] + partly[:3]
        check.say("  first drivers: " + ", ".join(drivers))
    return {"level": level, "mode": mode, "corner": corner, "top_spef": top_spef}


def table(check, header, rows, detail=False):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        line = "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
        check.detail(line) if detail else check.say(line)


# TIMING

def timing(arguments):
    check = Check("timing", arguments.folder)
    rows = []
    worst = []
    partitions = []
    endpoints = []
    for session in arguments.sessions:
        info = read_session(check, session)
        if info is None:
            continue
        records = read_records(check, session, "timing.tsv")
        if records is None:
            continue
        slacks = {record[1]: (float(record[2]), float(record[3])) for record in records if record[0] == "slack"}
        if set(slacks) != {"setup", "hold"}:
            check.miss(f"{session}: setup or hold slack missing")
            continue
        figures = {"setup_wns_ps": slacks["setup"][0], "setup_tns_ps": slacks["setup"][1],
                   "hold_wns_ps": slacks["hold"][0], "hold_tns_ps": slacks["hold"][1], "worst": {}}
        rows.append([info["mode"], info["corner"]] + [f"{value:.1f}" for value in
                    (slacks["setup"][0], slacks["setup"][1], slacks["hold"][0], slacks["hold"][1])])
        for kind in ("setup", "hold"):
            ends = [record for record in records if record[0] == "endpoint" and record[1] == kind]
            figures["worst"][kind] = [{"slack_ps": round(float(end[2]), 1), "endpoint": end[3],
                                       "startpoint": end[4]} for end in ends]
            endpoints += [[info["mode"], info["corner"], kind, f"{float(end[2]):.1f}", end[3], end[4]]
                          for end in ends[:arguments.endpoints]]
            if slacks[kind][0] < arguments.slack_ps:
                worst.append((f"{info['mode']} {info['corner']} {kind}: WNS {slacks[kind][0]:.1f} ps, "
                              f"TNS {slacks[kind][1]:.1f} ps, below {arguments.slack_ps:g} ps",
                              [end for end in ends[:arguments.endpoints] if float(end[2]) < arguments.slack_ps]))
        figures["partitions"] = {}
        for record in records:
            if record[0] == "partition":
                figures["partitions"][record[1]] = {
                    "setup_ps": round(float(record[2]), 1), "setup_endpoint": record[3],
                    "hold_ps": round(float(record[4]), 1), "hold_endpoint": record[5]}
                partitions.append([info["mode"], info["corner"], record[1], f"{float(record[2]):.1f}",
                                   f"{float(record[4]):.1f}", record[5]])
        check.figures[session] = figures
    table(check, ["mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)", "hold TNS (ps)"], rows)
    check.say()
    if partitions:
        check.say("Worst endpoints inside each lane")
        table(check, ["mode", "corner", "instance", "setup (ps)", "hold (ps)", "hold endpoint"], partitions)
        check.say()
    check.detail("Worst endpoints of each session")
    table(check, ["mode", "corner", "check", "slack (ps)", "endpoint", "startpoint"], endpoints, True)
    check.detail()
    for text, ends in worst:
        check.miss(text)
        for end in ends:
            check.say(f"  {float(end[2]):8.1f} ps  {end[3]}  from {end[4]}")
    return check.finish()


# CLOCK INSERTION AND SKEW

def clock(arguments):
    check = Check("clock", arguments.folder)
    for session in arguments.sessions:
        info = read_session(check, session)
        if info is None:
            continue
        records = read_records(check, session, "clock.tsv")
        if records is None:
            continue
        if info["mode"] == "shift":
            test_clock(check, arguments, session, info, records)
            continue
        corner = info["corner"]
        top = info["level"] == "ptf_top"
        core = {record[2]: (int(record[3]), float(record[4]), float(record[5]))
                for record in records if record[1] == "core_clk"}
        lane = {record[2]: (int(record[3]), float(record[4]), float(record[5]), float(record[6]))
                for record in records if record[1] == "lane_rclk"}
        if top and (len(lane) != LANES or core.get("sram", (0,))[0] != SRAMS
                    or not set(lane) <= set(core)):
            check.miss(f"{corner}: expected {LANES} lanes with their registers and {SRAMS} SRAM clock pins")
            continue

        check.say(f"core_clk at {corner}, from the core_clk port (ps)")
        rows = [[group, count, f"{early:.1f}", f"{late:.1f}", f"{late - early:.1f}"]
                for group, (count, early, late) in sorted(core.items())]
        earliest = min(early for _, early, _ in core.values())
        latest = max(late for _, _, late in core.values())
        rows.append(["all", sum(count for count, _, _ in core.values()), f"{earliest:.1f}", f"{latest:.1f}",
                     f"{latest - earliest:.1f}"])
        table(check, ["group", "pins", "earliest", "latest", "spread"], rows)
        check.figures[f"core_clk_{corner}"] = {"insertion_ps": round(latest, 1),
                                               "skew_ps": round(latest - earliest, 1)}
        if latest > arguments.core_insertion_ps:
            check.miss(f"core_clk {corner}: insertion {latest:.1f} ps over {arguments.core_insertion_ps:g} ps")
        if latest - earliest > arguments.core_skew_ps:
            check.miss(f"core_clk {corner}: skew {latest - earliest:.1f} ps over {arguments.core_skew_ps:g} ps")
        check.say()

        check.say(f"lane_rclk at {corner}, from each partition's lane_rclk pin (ps)")
        rows = []
        for group, (count, early, late, pin) in sorted(lane.items()):
            rows.append([group, count, f"{pin:.1f}", f"{early - pin:.1f}", f"{late - pin:.1f}", f"{late - early:.1f}"])
        table(check, ["instance", "registers", "pin", "earliest", "latest", "skew"], rows)
        for group, (count, early, late, pin) in sorted(lane.items()):
            insertion = late - pin
            skew = late - early
            check.figures[f"lane_rclk_{corner}_{group}"] = {"insertion_ps": round(insertion, 1),
                                                           "skew_ps": round(skew, 1)}
            if insertion > arguments.lane_insertion_ps:
                check.miss(f"lane_rclk {corner} {group}: insertion {insertion:.1f} ps over "
                           f"{arguments.lane_insertion_ps:g} ps")
            if skew > arguments.lane_skew_ps:
                check.miss(f"lane_rclk {corner} {group}: skew {skew:.1f} ps over {arguments.lane_skew_ps:g} ps")
        check.say()
    return check.finish()


# The lane's shift port budgets count from its own mean test_clk arrival, so they hold only while
# every lane's mean stays near the top's own registers' mean.
def test_clock(check, arguments, session, info, records):
    corner = info["corner"]
    level = info["level"]
    groups = {}
    for record in records:
        if (record[:2] != ["arrival", "test_clk"] or len(record) not in (5, 8)
                or (len(record) == 8) != (record[3] != "0")):
            check.miss(f"{session}: unparsed line in clock.tsv: {' '.join(record)}")
            return
        groups[record[2]] = (int(record[3]), int(record[4]), [float(value) for value in record[5:]])
    lanes = sorted(group for group in groups if group != level)
    expected = LANES if level == "ptf_top" else 0
    if level not in groups or len(lanes) != expected:
        check.miss(f"test_clk {corner}: records for {', '.join(sorted(groups)) or 'no group'}, expected {level} "
                   f"and {expected} lanes")
        return

    offsets = {}
    if groups[level][2]:
        offsets = {lane: groups[lane][2][2] - groups[level][2][2] for lane in lanes if groups[lane][2]}
    rows = []
    figures = {}
    for group in [level] + lanes:
        clocked, total, times = groups[group]
        figures[group] = {"clocked": clocked, "registers": total}
        if times:
            figures[group].update(earliest_ps=round(times[0], 1), latest_ps=round(times[1], 1),
                                  mean_ps=round(times[2], 1))
        if group in offsets:
            figures[group]["offset_ps"] = round(offsets[group], 1)
        rows.append([group, f"{clocked} of {total}"] + ([f"{time:.1f}" for time in times] or ["-"] * 3)
                    + [f"{offsets[group]:+.1f}" if group in offsets else "-"])
    check.say(f"test_clk at {corner}, from the test_clk port (ps)")
    table(check, ["group", "registers clocked", "earliest", "latest", "mean", "from top mean"], rows)
    check.figures[f"test_clk_{corner}"] = figures

    for group in [level] + lanes:
        clocked, total, _ = groups[group]
        if clocked != total:
            check.miss(f"test_clk {corner} {group}: {total - clocked} of {total} registers take no test_clk arrival")
    for lane, offset in offsets.items():
        if abs(offset) > arguments.test_offset_ps:
            check.miss(f"test_clk {corner} {lane}: mean {offset:+.1f} ps from the top's own registers' mean, "
                       f"over {arguments.test_offset_ps:g} ps")
    check.say()


# GRAY POINTERS
# The full report has a table per instance and pointer, and the summary a line per pointer.

def gray(arguments):
    check = Check("gray", arguments.folder)
    summary = []
    for session in arguments.sessions:
        info = read_session(check, session)
        if info is None:
            continue
        records = read_records(check, session, "gray.tsv")
        if records is None:
            continue
        corner = info["corner"]
        pointers = {}
        for record in records:
            pointers.setdefault((record[1], record[2]), []).append(record)
        instances = {instance for instance, _ in pointers}
        if info["level"] == "ptf_top" and len(instances) != LANES:
            check.miss(f"{corner}: Gray pointers found in {len(instances)} instances, not {LANES}")
        for (instance, pointer), bits in sorted(pointers.items()):
            if len(bits) != POINTER_BITS:
                check.miss(f"{corner} {instance} {pointer}: {len(bits)} bits, not {POINTER_BITS}")
                continue
            check.detail(f"{instance} {pointer} pointer at {corner} (ps)")
            rows = []
            for bit in sorted(bits, key=lambda record: int(record[3])):
                source_clock, delay, early, late = (float(value) for value in bit[4:8])
                rows.append([bit[3], f"{source_clock:.1f}", f"{delay:.1f}", f"{early:.1f}", f"{late:.1f}", bit[9]])
                if delay > arguments.delay_ps:
                    check.miss(f"{corner} {instance} {pointer} bit {bit[3]}: {delay:.1f} ps from its source clock "
                               f"pin, over {arguments.delay_ps:g} ps")
            table(check, ["bit", "source clock", "data path", "earliest", "latest", "first stage"], rows, True)
            skew = max(float(bit[7]) for bit in bits) - min(float(bit[6]) for bit in bits)
            delay = max(float(bit[5]) for bit in bits)
            check.detail(f"skew {skew:.1f}")
            check.detail()
            summary.append([corner, instance, pointer, f"{delay:.1f}", f"{skew:.1f}"])
            check.figures[f"{corner}_{instance}_{pointer}"] = {"skew_ps": round(skew, 1),
                                                               "data_path_ps": round(delay, 1)}
            if skew > arguments.skew_ps:
                check.miss(f"{corner} {instance} {pointer}: bit skew {skew:.1f} ps over {arguments.skew_ps:g} ps")
    table(check, ["corner", "instance", "pointer", "longest data path (ps)", "skew (ps)"], summary)
    return check.finish()


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("timing")
command.add_argument("--sessions", nargs="+", default=["func_ss", "func_ff", "shift_ss", "shift_ff"])
command.add_argument("--slack-ps", type=float, default=0.0)
command.add_argument("--endpoints", type=int, default=10)
command = commands.add_parser("clock")
command.add_argument("--sessions", nargs="+", default=["func_ss", "func_ff", "shift_ss", "shift_ff"])
command.add_argument("--core-insertion-ps", type=float, default=595.0)
command.add_argument("--core-skew-ps", type=float, default=100.0)
command.add_argument("--lane-insertion-ps", type=float, default=350.0)
command.add_argument("--lane-skew-ps", type=float, default=80.0)
command.add_argument("--test-offset-ps", type=float, default=20.0)
command = commands.add_parser("gray")
command.add_argument("--sessions", nargs="+", default=["func_ss", "func_ff"])
command.add_argument("--skew-ps", type=float, default=150.0)
command.add_argument("--delay-ps", type=float, default=700.0)
arguments = parser.parse_args()
try:
    sys.exit({"timing": timing, "clock": clock, "gray": gray}[arguments.command](arguments))
except (ValueError, IndexError) as error:
    print(f"{arguments.command}: FAIL (a session's records could not be read: {error})")
    sys.exit(1)
