import json
import os
import re
import sys

import odb

BUFFER = "BUFx2_ASAP7_75t_R"
LOCKUP = "DLLx1_ASAP7_75t_R"
TEST_PORTS = {"test_clk", "test_mode", "scan_en"}
COLUMN_WIDTH = 3.0  # um, width of one pass of the serpentine
GATE_WINDOW = 3.0  # um, the columns inside which each clock gate's flops are kept together


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# DATABASE
level = os.environ["LEVEL"]
build = os.environ["BUILD"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/3_2_global.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# CLOCK DOMAINS
# A flop belongs to the functional clock port that its clock pin traces back to, through
# buffers, clock gates (clock input only) and the test clock muxes.
sources_of_net = {}


def clock_sources(net, depth=0):
    if net is None or depth > 40:
        return set()
    key = net.getName()
    if key in sources_of_net:
        return sources_of_net[key]
    sources_of_net[key] = set()
    found = {bterm.getName() for bterm in net.getBTerms()}
    source = driver(net)
    if source is not None:
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            pins = [inst.findITerm("CLK")]
        else:
            pins = [i for i in inst.getITerms() if i.isInputSignal()]
        for pin in pins:
            found |= clock_sources(pin.getNet(), depth + 1)
    sources_of_net[key] = found
    return found


flops = [inst for inst in block.getInsts() if is_flop(inst)]
if not flops:
    fail("no scan flops in the design")
domain = {}
for flop in flops:
    clocks = clock_sources(flop.findITerm("CLK").getNet()) - TEST_PORTS
    if len(clocks) != 1:
        fail(f"{flop.getName()} has no single functional clock: {sorted(clocks)}")
    domain[flop.getName()] = clocks.pop()


# CLOCK GATES
# The clock gate whose output reaches a flop's clock pin, through buffers, or "" for an ungated
# flop. The routed lane of record 014 padded 9,934 scan pairs for hold where the chain passed
# from one gate's flops to another's: the two clock paths then share nothing below the gates, and
# the derates on the rest cost more than the hold time, while pairs behind one leaf needed no
# cell. Keeping each gate's flops together over the whole band cut such pairs from 8,001 to 440
# on that lane's placement but made the scan wiring 8.5 times as long (112.5 mm). Within windows
# of 24 um they came to 2,254 with 60.7 mm of scan wiring, and the lane's global route then
# overflowed; within 12 um (3,470 pairs, 40.0 mm) it stayed clean but its hold repair had not
# ended its first pass after 40 minutes. Within each 3 um column they come to 5,765 with 22.8 mm,
# against 13.2 mm, and the placement's global route reads 35.7% used against 34.3%.
def clock_gate(net, depth=0):
    source = driver(net) if net is not None else None
    while source is not None and depth < 40:
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return inst.getName()
        if not re.match(r"(BUF|INV|HB)", master):
            return ""
        net = inst.findITerm("A").getNet()
        source = driver(net) if net is not None else None
        depth += 1
    return ""


gate = {flop.getName(): clock_gate(flop.findITerm("CLK").getNet()) for flop in flops}


# SYNCHRONIZER FIRST STAGES
# A chain must not end on one. They are the wrappers' stage[0] registers and any flop fed
# straight from a flop of another domain.
def data_source(net, depth=0):
    source = driver(net) if net is not None else None
    while source is not None and depth < 8:
        inst = source.getInst()
        master = inst.getMaster().getName()
        if is_flop(inst):
            return inst
        if not re.match(r"(BUF|INV|HB)", master):
            return None
        net = inst.findITerm("A").getNet()
        source = driver(net) if net is not None else None
        depth += 1
    return None


first_stage = set()
for flop in flops:
    name = flop.getName()
    if re.search(r"stage\\?\[0\\?\]", name):
        first_stage.add(name)
        continue
    source = data_source(flop.findITerm("D").getNet())
    if source is not None and domain[source.getName()] != domain[name]:
        first_stage.add(name)


# FREE SCAN PORTS
# Chains are stitched between scan ports that nothing uses yet. At the top, the lanes'
# chains already run through their own ports.
def port_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


scan_ins = sorted(
    (b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())
     and not b.getNet().getITerms()),
    key=lambda b: port_index(b.getName()))


def tied(bterm):
    net = bterm.getNet()
    source = driver(net)
    while source is not None:
        master = source.getInst().getMaster().getName()
        if master.startswith("TIE"):
            return True
        if not master.startswith("BUF"):
            return False
        source = driver(source.getInst().findITerm("A").getNet())
    return False


scan_outs = sorted(
    (b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName()) and tied(b)),
    key=lambda b: port_index(b.getName()))
if not scan_ins or len(scan_ins) != len(scan_outs):
    fail(f"free scan ports do not pair up: {len(scan_ins)} in, {len(scan_outs)} out")
chain_count = len(scan_ins)


def center_of_pin(bterm):
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)



# ORDER
# The scan ports are timed to the largest domain (core_clk), so every chain starts and ends
# in it, at the edge that holds the scan ports. The flops of that domain are cut into one
# band per chain across that edge. A chain runs away from the edge in one half of its band
# and comes back in the other half. The other domains are walked as a block at the far turn
# of the nearest chains, which costs two lockup latches per block.
box = block.getDieArea()
port_points = [center_of_pin(b) for b in scan_ins + scan_outs]
mean_x = sum(p[0] for p in port_points) / len(port_points)
mean_y = sum(p[1] for p in port_points) / len(port_points)
edge_distance = {"west": mean_x - box.xMin(), "east": box.xMax() - mean_x,
                 "south": mean_y - box.yMin(), "north": box.yMax() - mean_y}
port_edge = min(edge_distance, key=edge_distance.get)


def edge_coordinates(point):
    # (distance from the port edge, position along it)
    x, y = point
    return {"east": (box.xMax() - x, y), "west": (x - box.xMin(), y),
            "south": (y - box.yMin(), x), "north": (box.yMax() - y, x)}[port_edge]


def walk(members, outward):
    # serpentine of narrow columns, away from the edge or back towards it, taken in windows of
    # a few columns, inside which each clock gate's flops follow each other in their serpentine
    # order, the gates in the order of their first flop on the way out and of their last on the
    # way back, so that the walk still starts and ends at the edge
    columns = {}
    width = int(COLUMN_WIDTH * dbu)
    for inst in members:
        away, along = edge_coordinates(center(inst))
        columns.setdefault(away // width, []).append((along, away, inst))
    keys = sorted(columns, reverse=not outward)
    window = max(1, round(GATE_WINDOW / COLUMN_WIDTH))
    walked = []
    turn = 0
    for start in range(0, len(keys), window):
        ordered = []
        for key in keys[start:start + window]:
            ordered += [item[2] for item in sorted(columns[key], key=lambda item: item[:2],
                                                   reverse=(turn % 2 == 1))]
            turn += 1
        rank = {}
        for position, inst in enumerate(ordered):
            if outward:
                rank.setdefault(gate[inst.getName()], position)
            else:
                rank[gate[inst.getName()]] = position
        walked += sorted(ordered, key=lambda inst: rank[gate[inst.getName()]])
    return walked


by_domain = {}
for flop in flops:
    by_domain.setdefault(domain[flop.getName()], []).append(flop)
main_domain = max(by_domain, key=lambda d: len(by_domain[d]))
others = []
for name in sorted(by_domain, key=lambda d: -len(by_domain[d])):
    if name != main_domain:
        others += walk(by_domain[name], True)

lengths = [len(flops) // chain_count + (1 if k < len(flops) % chain_count else 0)
           for k in range(chain_count)]
main = sorted(by_domain[main_domain], key=lambda inst: edge_coordinates(center(inst))[1])
if others:
    along = sum(edge_coordinates(center(i))[1] for i in others) / len(others)
    band_centers = []
    start = 0
    for length in lengths:
        band = main[start:start + length]
        band_centers.append(edge_coordinates(center(band[len(band) // 2]))[1] if band else 0)
        start += length
    hosts = sorted(range(chain_count), key=lambda k: abs(band_centers[k] - along))
else:
    hosts = []
inner = [[] for _ in range(chain_count)]
for k in hosts:
    inner[k] = others[:max(0, min(len(others), lengths[k] - 2))]
    others = others[len(inner[k]):]
if others:
    fail("flops left over after the chains were cut")

chains = []
for k in range(chain_count):
    band = main[:lengths[k] - len(inner[k])]
    main = main[len(band):]
    half = len(band) // 2
    chains.append(walk(band[:half], True) + inner[k] + walk(band[half:], False))
if main:
    fail("flops left over after the chains were cut")

# Bands and port pairs are matched in their order along the edge.
port_order = sorted(range(chain_count), key=lambda k: edge_coordinates(center_of_pin(scan_ins[k]))[1])
chains = [chain for _, chain in sorted(zip(port_order, chains), key=lambda pair: pair[0])]

for chain in chains:
    last = len(chain) - 1
    if chain[last].getName() in first_stage:
        for j in range(last - 1, -1, -1):
            if chain[j].getName() not in first_stage and \
                    domain[chain[j].getName()] == domain[chain[last].getName()]:
                chain.append(chain.pop(j))
                break
        else:
            fail(f"chain ending in {chain[last].getName()} has no flop to end on")

# Nor may a first stage be the last flop of its domain ahead of a lockup latch: the latch is
# not a scan input, so the stage would feed more than its second stage in every mode. The
# nearest earlier flop of the same run that is no first stage takes its place.
for chain in chains:
    for index in range(1, len(chain)):
        before = chain[index - 1]
        if domain[before.getName()] == domain[chain[index].getName()] or \
                before.getName() not in first_stage:
            continue
        swap = None
        for j in range(index - 2, -1, -1):
            if domain[chain[j].getName()] != domain[before.getName()]:
                break
            if chain[j].getName() not in first_stage:
                swap = j
                break
        if swap is None:
            fail(f"{before.getName()} ends its domain's run ahead of a lockup latch, and the "
                 f"run has no other flop to take its place")
        chain[swap], chain[index - 1] = chain[index - 1], chain[swap]


# STITCHING
def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists already")
    return net


def new_inst(master_name, name, near):
    inst = odb.dbInst_create(block, db.findMaster(master_name), name)
    if inst is None:
        fail(f"instance {name} exists already")
    inst.setLocation(*near)
    inst.setPlacementStatus("PLACED")
    return inst


def output_net(flop, label):
    qn = flop.findITerm("QN")
    if qn.getNet() is None:
        qn.connect(new_net(f"{label}_qn"))
    return qn.getNet()


def pin_location(bterm):
    box = bterm.getBBox()
    return (box.xMin(), box.yMin())


records = []
lockups = 0
for k, chain in enumerate(chains):
    label = f"scan_chain_{k}"
    scan_in = scan_ins[k]
    scan_out = scan_outs[k]

    # input buffer at the port
    buffer = new_inst(BUFFER, f"{label}_in_buffer", pin_location(scan_in))
    buffer.findITerm("A").connect(scan_in.getNet())
    previous = new_net(f"{label}_in")
    buffer.findITerm("Y").connect(previous)

    elements = []
    for index, flop in enumerate(chain):
        if index > 0 and domain[flop.getName()] != domain[chain[index - 1].getName()]:
            # The latch holds the last bit of the launching domain for half a cycle of its
            # clock, so the next domain can capture it with either clock early.
            source = chain[index - 1]
            latch = new_inst(LOCKUP, f"{label}_lockup_{lockups}", center(source))
            latch.findITerm("D").connect(previous)
            latch.findITerm("CLK").connect(source.findITerm("CLK").getNet())
            previous = new_net(f"{label}_lockup_{lockups}_q")
            latch.findITerm("Q").connect(previous)
            elements.append({"instance": latch.getName(), "cell": LOCKUP,
                             "domain": domain[source.getName()], "lockup": True})
            lockups += 1
        flop.findITerm("SI").connect(previous)
        previous = output_net(flop, f"{label}_{index}")
        elements.append({"instance": flop.getName(), "cell": flop.getMaster().getName(),
                         "domain": domain[flop.getName()]})

    # output buffer at the port, taking the place of the tie
    port_net = scan_out.getNet()
    source = driver(port_net)
    if source.getInst().getMaster().getName().startswith("TIE"):
        odb.dbInst_destroy(source.getInst())
        buffer = new_inst(BUFFER, f"{label}_out_buffer", pin_location(scan_out))
        buffer.findITerm("Y").connect(port_net)
    else:
        buffer = source.getInst()
        tie_net = buffer.findITerm("A").getNet()
        buffer.findITerm("A").disconnect()
        if not any(i.isInputSignal() for i in tie_net.getITerms()):
            odb.dbInst_destroy(driver(tie_net).getInst())
            odb.dbNet_destroy(tie_net)
    buffer.findITerm("A").connect(previous)

    records.append({
        "scan_in": scan_in.getName(),
        "scan_out": scan_out.getName(),
        "length": len(chain),
        "inverting": len(chain) % 2 == 1,
        "elements": elements,
    })

block.globalConnect(False, False)


# RECORD
lengths = [r["length"] for r in records]
print(f"{level}: {chain_count} chains, {len(flops)} flops, lengths {min(lengths)} to "
      f"{max(lengths)}, {lockups} lockup latches, {len(first_stage)} synchronizer first stages")
with open(f"{build}/scan_chains.json", "w") as out:
    json.dump({"design": level, "flops": len(flops), "chains": records}, out, indent=1)
odb.write_db(db, f"{build}/3_3_chains.odb")
