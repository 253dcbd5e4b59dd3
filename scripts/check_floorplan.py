import argparse
import json
import os
import re
import sys
import tomllib

import odb

# Targets from Requirements of the ibar-ptf block (sections Targets and Floorplan) and from
# Interface of ptf_top (section Test ports)
UTILIZATION = 0.58
FINAL_UTILIZATION = 0.65
ASPECT = (7, 5)
MAX_CHANNEL_UM = 12.0
LANE_CHAINS = 5
CHAIN_SPREAD = 0.10

# TOLERANCES
UTILIZATION_TOLERANCE = 0.03  # repair buffers and taps come on top of the sized netlist
HALO_UM = 2.0

results = []


def check(name, ok, detail=""):
    ok = bool(ok)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")


def stop(message):
    print(f"FAIL {message}")
    print(f"{results.count(True)} passed, {results.count(False) + 1} failed")
    sys.exit(1)


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["ptf_lane", "ptf_top"])
parser.add_argument("database")
parser.add_argument("--chains")
parser.add_argument("--lane-chains")
parser.add_argument("--settings", default="flow/pnr/settings.tcl")
parser.add_argument("--limits", default=None)
parser.add_argument("--final", action="store_true", help="a routed database: utilization against its own bound")
args = parser.parse_args()
level = args.level
limits_file = args.limits or f"signoff/{level}.limits.toml"

for path in [args.database, args.settings, limits_file] + \
        [p for p in (args.chains, args.lane_chains) if p]:
    if not os.path.isfile(path):
        stop(f"inputs: {path} is missing")

settings = {}
for number, line in enumerate(open(args.settings), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    match = re.fullmatch(r"set (\w+)(?:\((\w+)\))? (\{[^{}]*\}|[\w.+-]+)", line)
    if not match:
        stop(f"settings: line {number} is not understood: {line}")
    name, key, value = match.groups()
    settings[(name, key)] = value.strip("{}")


def setting(name, key=None):
    if (name, key) not in settings:
        stop(f"settings: {name}{'(' + key + ')' if key else ''} is not set")
    return settings[(name, key)]


limits = tomllib.load(open(limits_file, "rb"))
if "routing" not in limits or "top_layer" not in limits["routing"]:
    stop(f"limits: {limits_file} has no routing.top_layer")

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
if block is None or block.getName() != level:
    stop(f"database: {args.database} does not hold {level}")
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def routing_level(name):
    layer = tech.findLayer(name)
    if layer is None:
        stop(f"layers: {name} is not a layer of the technology")
    return layer.getRoutingLevel()


# ROUTING LAYERS
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"].get("top_supply_layer", top_layer)
flow_top = setting("max_routing_layer", level)
flow_supply = setting("max_supply_layer", level)
check("flow signal layers", routing_level(flow_top) <= routing_level(top_layer),
      f"flow routes up to {flow_top}, limit {top_layer}")
check("flow supply layers", routing_level(flow_supply) <= routing_level(supply_layer),
      f"flow grid up to {flow_supply}, limit {supply_layer}")

high_pins = [b.getName() for b in block.getBTerms() for p in b.getBPins() for box in p.getBoxes()
             if box.getTechLayer().getRoutingLevel() > routing_level(top_layer)
             and b.getSigType() not in ("POWER", "GROUND")]
check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer}")

high_supply = 0
high_signal = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > routing_level(supply_layer):
                    high_supply += 1
    elif net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > routing_level(top_layer):
                high_signal += 1
check("supply wire layers", high_supply == 0, f"{high_supply} supply shapes above {supply_layer}")
check("signal wire layers", high_signal == 0, f"{high_signal} signal segments above {top_layer}")


# PIN SIDES
def side(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    distance = {"west": x - die.xMin(), "east": die.xMax() - x,
                "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distance, key=distance.get), (x, y)


def expected_side(name):
    if level == "ptf_lane":
        return "west" if re.match(r"lane_(rclk|rst_n|valid|data)\b", name) else "east"
    if name.startswith("lane_"):
        return "west"
    if name.startswith("line_"):
        return "east"
    return "south"


signal_bterms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
position = {}
misplaced = []
for bterm in signal_bterms:
    edge, point = side(bterm)
    position[bterm.getName()] = point
    if edge != expected_side(bterm.getName()):
        misplaced.append(f"{bterm.getName()} on {edge}")
check("pin sides", not misplaced and signal_bterms,
      f"{len(signal_bterms)} ports, misplaced: {misplaced[:5]}")


def bus(prefix, width):
    return [f"{prefix}[{i}]" for i in range(width)]


if level == "ptf_top":
    order = bus("line_data", 1024)
    order = order[:512] + ["line_req", "line_valid"] + order[512:]
    missing = [name for name in order if position.get(name) is None]
    if missing:
        check("line pin order", False, f"missing {missing[:5]}")
    else:
        heights = [position[name][1] for name in order]
        check("line pin order", all(a > b for a, b in zip(heights, heights[1:])),
              "line_data[0] to [511], line_req, line_valid, line_data[512] to [1023], north to south")

    bands = []
    for lane in range(8):
        names = [n for n in position if re.fullmatch(rf"lane_\w+?_{lane}(\[\d+\])?", n)]
        if not names:
            stop(f"lane pins: no pins of lane {lane}")
        heights = [position[n][1] for n in names]
        bands.append((min(heights), max(heights)))
    check("lane pin order", all(bands[i][0] > bands[i + 1][1] for i in range(7)),
          "each lane's pins together, lane 0 at the north end")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
standard = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


if level == "ptf_top":
    lanes = {}
    srams = {}
    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        if master == "ptf_lane":
            match = re.search(r"u_lane_(\d+)$", name)
            if not match:
                stop(f"macros: lane {name} has no number")
            lanes[int(match.group(1))] = inst
        elif master == "fakeram_256x128":
            match = re.search(r"half\D*(\d+).*bank\D*(\d+)", name, re.I)
            if not match:
                stop(f"macros: SRAM {name} has no half and bank")
            srams[(int(match.group(1)), int(match.group(2)))] = inst
        else:
            stop(f"macros: unexpected macro {name} ({master})")
    check("macro count", len(lanes) == 8 and len(srams) == 16,
          f"{len(lanes)} lanes, {len(srams)} SRAMs")

    placed = all(inst.isPlaced() for inst in macros)
    check("macros placed", placed)
    if not placed or len(lanes) != 8 or len(srams) != 16:
        stop("macros: cannot check the floorplan without the 24 macros placed")

    wrong = [f"{i.getName()} {i.getOrient()}" for (half, bank), i in srams.items()
             if i.getOrient() != ("MY" if bank % 2 == 0 else "R0")]
    wrong += [f"{i.getName()} {i.getOrient()}" for i in lanes.values() if i.getOrient() != "R0"]
    check("macro orientation", not wrong, f"even banks MY, odd banks R0, lanes R0; wrong: {wrong}")

    columns = [srams[(0, b)].getBBox().xMin() for b in range(8)]
    rows_ok = all(srams[(0, b)].getBBox().yMin() > srams[(1, b)].getBBox().yMax() and
                  srams[(0, b)].getBBox().xMin() == srams[(1, b)].getBBox().xMin() for b in range(8))
    check("SRAM field", columns == sorted(columns) and rows_ok,
          "bank b in column b from the west, half 0 north of half 1")
    lane_heights = [lanes[n].getBBox().yMin() for n in range(8)]
    check("lane stack", lane_heights == sorted(lane_heights, reverse=True) and
          all(abs(um(lanes[n].getBBox().xMin()) - float(setting("top_edge_band"))) < 0.001
              for n in range(8)),
          f"lane 0 north, all {setting('top_edge_band')} um from the west edge")

    # Pin channels of each SRAM pair face each other.
    facing = all(srams[(0, b)].getBBox().xMax() < srams[(0, b + 1)].getBBox().xMin()
                 for b in range(0, 8, 2))
    check("SRAM pin channels", facing, "each even bank's pins face its odd neighbour")

    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    check("outline", width * ASPECT[1] == height * ASPECT[0],
          f"{um(width):.3f} x {um(height):.3f} um, {width / height:.5f}:1")

    # CHANNELS
    # Every gap between two facing macros, across or along the die, is a channel.
    widest = 0
    worst = ""
    boxes = [(inst.getName(), box_of(inst)) for inst in macros]
    for name, (x0, y0, x1, y1) in boxes:
        east = [b[0] - x1 for n, b in boxes if b[0] >= x1 and b[1] < y1 and b[3] > y0]
        north = [b[1] - y1 for n, b in boxes if b[1] >= y1 and b[0] < x1 and b[2] > x0]
        for gap in (min(east, default=0), min(north, default=0)):
            if gap > widest:
                widest, worst = gap, name
    check("channel width", um(widest) <= MAX_CHANNEL_UM + 1e-6,
          f"widest {um(widest):.3f} um (beside {worst}), limit {MAX_CHANNEL_UM}")

    # KEEP-OUTS
    halo = int(HALO_UM * dbu)
    inside_halo = []
    for inst in macros:
        x0, y0, x1, y1 = box_of(inst)
        for row in block.getRows():
            box = row.getBBox()
            if box.xMin() < x1 + halo and box.xMax() > x0 - halo and \
                    box.yMin() < y1 + halo and box.yMax() > y0 - halo:
                inside_halo.append(f"row {row.getName()} at {inst.getName()}")
    placed_cells = [c for c in standard if c.isPlaced()]
    for inst in macros:
        x0, y0, x1, y1 = box_of(inst)
        for cell in placed_cells:
            box = cell.getBBox()
            if box.xMin() < x1 + halo and box.xMax() > x0 - halo and \
                    box.yMin() < y1 + halo and box.yMax() > y0 - halo:
                inside_halo.append(f"{cell.getName()} at {inst.getName()}")
    check("macro keep-outs", not inside_halo,
          f"{HALO_UM} um halo around every macro, {len(inside_halo)} intrusions {inside_halo[:3]}")

    outside = [i.getName() for i in macros
               if i.getBBox().xMin() < core.xMin() or i.getBBox().xMax() > core.xMax()
               or i.getBBox().yMin() < core.yMin() or i.getBBox().yMax() > core.yMax()]
    check("macros inside the core", not outside, f"{outside[:3]}")

# UTILIZATION
if level == "ptf_lane":
    target = float(setting("utilization"))
    check("utilization setting", abs(target - UTILIZATION) < 1e-9,
          f"flow sizes the core at {target}, target {UTILIZATION}")
    if all(inst.isPlaced() for inst in standard):
        # Fill cells are left out, so that a routed database is judged like a placed one.
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard
                   if not inst.getMaster().getName().startswith("FILLER"))
        core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
        share = area / core_area
        if args.final:
            check("utilization", share <= FINAL_UTILIZATION,
                  f"{100 * share:.1f}% of the core routed, at most {100 * FINAL_UTILIZATION:.0f}%")
        else:
            check("utilization", abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * share:.1f}% of the core, target {100 * UTILIZATION:.0f} +/- "
                  f"{100 * UTILIZATION_TOLERANCE:.0f}%")
    else:
        check("utilization", False, "cells are not placed")

# SCAN CHAINS
if args.chains:
    record = json.load(open(args.chains))
    chains = record["chains"]
    if level == "ptf_lane":
        expected = LANE_CHAINS
    else:
        ports = [b.getName() for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())]
        expected = len(ports) - 8 * LANE_CHAINS
    check("chain count", len(chains) == expected, f"{len(chains)} chains, expected {expected}")

    lengths = [c["length"] for c in chains]
    spread = max(lengths) / min(lengths) - 1 if lengths and min(lengths) else 1
    check("chain balance", spread <= CHAIN_SPREAD,
          f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")

    flops = {i.getName() for i in standard if i.getMaster().getName().startswith("SDFH")}
    plain = [i.getName() for i in standard if re.match(r"(DFF|ASYNC)", i.getMaster().getName())]
    on_chain = [e["instance"] for c in chains for e in c["elements"] if not e.get("lockup")]
    check("every flop on a chain", set(on_chain) == flops and len(on_chain) == len(flops)
          and not plain, f"{len(flops)} scan flops, {len(on_chain)} chained, "
          f"{len(plain)} flops without scan")

    # The database must hold the recorded order, from scan_in through each SI to scan_out.
    # Buffers that repair added on a scan net are passed through.
    def upstream(net):
        names = []
        while net is not None:
            names.append(net.getName())
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1 or not re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        return names

    def downstream(net, depth=0):
        names = {net.getName()}
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()) \
                    and depth < 20:
                names |= downstream(inst.findITerm("Y").getNet(), depth + 1)
        return names

    broken = []
    for chain in chains:
        nets = downstream(block.findBTerm(chain["scan_in"]).getNet())
        for element in chain["elements"]:
            inst = block.findInst(element["instance"])
            pin = "D" if element.get("lockup") else "SI"
            if inst is None or inst.findITerm(pin).getNet() is None or \
                    not nets & set(upstream(inst.findITerm(pin).getNet())):
                broken.append(element["instance"])
                break
            nets = downstream(inst.findITerm("Q" if element.get("lockup") else "QN").getNet())
        else:
            if not nets & set(upstream(block.findBTerm(chain["scan_out"]).getNet())):
                broken.append(chain["scan_out"])
    check("chain connections", not broken, f"breaks at {broken[:3]}")

    endings = [c["elements"][-1]["instance"] for c in chains
               if re.search(r"stage\\?\[0\\?\]", c["elements"][-1]["instance"])]
    check("chain ends", not endings, f"no chain ends on a synchronizer first stage {endings}")

if args.lane_chains and args.chains and level == "ptf_top":
    lane_lengths = [c["length"] for c in json.load(open(args.lane_chains))["chains"]]
    top_lengths = [c["length"] for c in chains]
    reference = sum(lane_lengths) / len(lane_lengths)
    spread = max(abs(length / reference - 1) for length in top_lengths)
    check("chains across levels", spread <= CHAIN_SPREAD,
          f"top chains {top_lengths}, lane chains about {reference:.0f}")

print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
