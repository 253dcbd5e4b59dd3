import argparse
import json
import os
import re
import sys
from collections import Counter

import odb

# Limit from Requirements of the ibar-ptf block (section Targets)
SLVT_LIMIT_PCT = 32.0
LANES = 8

parser = argparse.ArgumentParser()
parser.add_argument("lane_database")
parser.add_argument("top_database")
parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def count(path, level):
    if not os.path.isfile(path):
        print(f"FAIL SLVT share: {path} is missing")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block.getName() != level:
        print(f"FAIL SLVT share: {path} holds {block.getName()}, not {level}")
        sys.exit(1)
    flavours = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        # Taps, fill and decap are left out, and so are the SRAMs and lanes.
        if master.isBlock() or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        flavours[match.group(1) if match else master.getName()] += 1
    return flavours


lane = count(args.lane_database, "ptf_lane")
top = count(args.top_database, "ptf_top")
levels = {"ptf_lane": lane, "ptf_top": top, "all levels": top + Counter({key: LANES * value for key, value in lane.items()})}

report = {"limit_pct": args.limit, "excluded": "TAPCELL, FILLER and DECAP masters, macros", "levels": {}}
passed = True
print(f"{'level':<12}{'cells':>10}{'SLVT':>10}{'LVT':>10}{'RVT':>10}{'SLVT %':>9}")
for name, flavours in levels.items():
    cells = sum(flavours.values())
    unknown = sorted(key for key in flavours if key not in ("R", "L", "SL"))
    share = 100.0 * flavours["SL"] / cells if cells else 100.0
    ok = cells > 0 and not unknown and share <= args.limit
    passed &= ok
    report["levels"][name] = {"cells": cells, "slvt": flavours["SL"], "lvt": flavours["L"], "rvt": flavours["R"],
                              "slvt_pct": round(share, 2), "unknown_masters": unknown}
    print(f"{name:<12}{cells:>10}{flavours['SL']:>10}{flavours['L']:>10}{flavours['R']:>10}{share:>9.2f}")
    if unknown:
        print(f"FAIL {name}: masters of no known threshold flavour: {unknown[:5]}")
    print(f"{'PASS' if ok else 'FAIL'} {name}: SLVT {share:.2f}% of {cells} cells, limit {args.limit}%")

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "vt_share.json"), "w") as stream:
    json.dump(report, stream, indent=2)
sys.exit(0 if passed else 1)
