import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

# Limits from Requirements of the ibar-ptf block (section Targets), split between the levels as
# in Plan of ptf_top (section Power grid). The partition and top shares are sign-off's own limits.
TOTAL_LIMIT_PCT = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--lane-odb", required=True)
parser.add_argument("--lane-spef", required=True)
parser.add_argument("--lane-sdc", default="constraints/ptf_lane.func.sdc")
parser.add_argument("--top-odb", required=True)
parser.add_argument("--top-spef", default="", help="empty for a placed top, whose wires are estimated")
parser.add_argument("--top-sdc", default="constraints/ptf_top.func.sdc")
parser.add_argument("--lane-lib", required=True, help="typical timing view of the lane")
parser.add_argument("--lane-activity", default="", help="pin activity script; empty for an input activity of 0.1")
parser.add_argument("--top-activity", default="")
parser.add_argument("--config", default="signoff/ptf_top.toml")
parser.add_argument("--out", required=True)
parser.add_argument("--total-limit", type=float, default=TOTAL_LIMIT_PCT)
parser.add_argument("--lane-limit", type=float)
parser.add_argument("--top-limit", type=float)
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()


def fail(message):
    print(f"FAIL ir split: {message}")
    sys.exit(1)


# INPUTS
inputs = [args.lane_odb, args.lane_spef, args.lane_sdc, args.top_odb, args.top_sdc, args.lane_lib, args.config,
          "signoff/ptf_lane.limits.toml", "signoff/ptf_top.limits.toml"]
inputs += [path for path in (args.top_spef, args.lane_activity, args.top_activity) if path]
for path in inputs:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

lane_limit = args.lane_limit or tomllib.load(open("signoff/ptf_lane.limits.toml", "rb"))["limits"]["ir_drop_pct"]
top_limits = tomllib.load(open("signoff/ptf_top.limits.toml", "rb"))
top_limit = args.top_limit or top_limits["limits"]["ir_drop_pct"]
sram_mw = top_limits["power"]["macro_mw"]["fakeram_256x128"]

os.makedirs(args.out, exist_ok=True)
bumps = os.path.join(args.out, "bumps.txt")
with open(bumps, "w") as stream:
    for net, points in tomllib.load(open(args.config, "rb"))["power"]["sources"].items():
        for layer, x, y in points:
            stream.write(f"{net} {layer} {x} {y}\n")


def run(step, **settings):
    log = os.path.join(args.out, f"{step}.log")
    environment = dict(os.environ, STEP=step, OUT=args.out, NUM_CORES=os.environ.get("NUM_CORES", "2"),
                       **{key.upper(): str(value) for key, value in settings.items()})
    start = time.time()
    with open(log, "w") as stream:
        code = subprocess.call([args.openroad, "-no_init", "-exit", "scripts/ir_split.tcl"],
                               stdout=stream, stderr=subprocess.STDOUT, env=environment)
    text = open(log).read()
    print(f"{step}: {time.time() - start:.0f} s, log {log}")
    if code != 0 or re.search(r"^\[ERROR|^Error:", text, re.M):
        fail(f"the {step} session stopped; see {log}")
    if re.search(r"STA-1652\]", text):
        fail(f"the SPEF of the {step} session names pins that the layout lacks; see {log}")
    # PSM-0071 to 0073: a feed covered no node and the solver chose its own.
    if re.search(r"PSM-007[123]\]", text):
        fail(f"a feed point of the {step} session lies on no node of the grid; see {log}")


def results(name):
    lines = [line.split() for line in open(os.path.join(args.out, name))]
    power = float(next(line[1] for line in lines if line[0] == "power_mw"))
    return power, lines


# SESSIONS
run("feeds", top_odb=args.top_odb)
run("lane", lane_odb=args.lane_odb, lane_spef=args.lane_spef, lane_sdc=args.lane_sdc,
    activity=args.lane_activity, feeds=os.path.join(args.out, "feeds.txt"))
lane_mw, lane_lines = results("lane.txt")
run("top", top_odb=args.top_odb, top_spef=args.top_spef, top_sdc=args.top_sdc, lane_lib=args.lane_lib,
    activity=args.top_activity, lane_mw=lane_mw, sram_mw=sram_mw, bumps=bumps)
top_mw, top_lines = results("top.txt")

# SPLIT
# Each lane is fed at its own feed points, so its drop adds to the top's drop at that lane.
report = {"lane_power_mw": lane_mw, "top_cell_power_mw": top_mw, "sram_power_mw": sram_mw,
          "top_parasitics": "extracted" if args.top_spef else "estimated from placement",
          "activity": {"lane": args.lane_activity or "inputs at 0.1", "top": args.top_activity or "inputs at 0.1"},
          "limits_pct": {"partition": lane_limit, "top": top_limit, "together": args.total_limit}, "rails": {}}
passed = True
for net in ("VDD", "VSS"):
    lanes = {line[2]: (float(line[3]), line[4]) for line in lane_lines if line[:2] == ["drop", net]}
    at_lane = {line[2]: float(line[3]) for line in top_lines if line[:2] == ["at_lane", net]}
    top = next(line for line in top_lines if line[:2] == ["drop", net])
    if not lanes or lanes.keys() != at_lane.keys():
        fail(f"{net}: the lane and top sessions name different lanes ({sorted(lanes)} against {sorted(at_lane)})")
    worst_lane = max(lanes, key=lambda lane: lanes[lane][0])
    together = {lane: lanes[lane][0] + at_lane[lane] for lane in lanes}
    worst_together = max(together, key=together.get)
    rail = {"partition_pct": lanes[worst_lane][0], "partition_at": f"{worst_lane}: {lanes[worst_lane][1]}",
            "top_pct": float(top[3]), "top_at": top[4],
            "together_pct": together[worst_together], "together_at": worst_together,
            "lanes": {lane: {"partition_pct": lanes[lane][0], "top_pct": at_lane[lane], "together_pct": together[lane]}
                      for lane in sorted(lanes)}}
    report["rails"][net] = rail
    for part, limit in (("partition", lane_limit), ("top", top_limit), ("together", args.total_limit)):
        value = rail[f"{part}_pct"]
        where = rail[f"{part}_at"]
        ok = value <= limit
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'} {net} {part}: {value:.3f}% at {where}, limit {limit}%")

with open(os.path.join(args.out, "ir_split.json"), "w") as stream:
    json.dump(report, stream, indent=2)
print(f"lane {lane_mw:.2f} mW, top cells {top_mw:.2f} mW, SRAMs {sram_mw} mW each; {args.out}/ir_split.json")
sys.exit(0 if passed else 1)
