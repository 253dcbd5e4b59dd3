import json
import os
import re
import sys

import odb

BUFFER = "BUFx2_ASAP7_75t_R"
LOCKUP = "DLLx1_ASAP7_75t_R"
TEST_PORTS = {"test_clk", "test_mode", "scan_en"}
COLUMN_WIDTH = 3.0  # um, width of one pass of the serpentine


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


# ORDER
# The scan ports are timed to the largest domain (core_clk), so every chain starts and ends
# in it. The other domains are walked as a block in the middle of the first chains, which
# costs two lockup latches per block. Each domain is ordered as a serpentine of narrow
# columns from west to east.
def serpentine(members):
    columns = {}
    width = int(COLUMN_WIDTH * dbu)
    for inst in members:
        x, y = center(inst)
        columns.setdefault(x // width, []).append((y, x, inst))
    ordered = []
    for turn, key in enumerate(sorted(columns)):
        ordered += [item[2] for item in sorted(columns[key], key=lambda item: item[:2],
                                               reverse=(turn % 2 == 1))]
    return ordered


by_domain = {}
for flop in flops:
    by_domain.setdefault(domain[flop.getName()], []).append(flop)
main_domain = max(by_domain, key=lambda d: len(by_domain[d]))
main = serpentine(by_domain[main_domain])
others = []
for name in sorted(by_domain, key=lambda d: -len(by_domain[d])):
    if name != main_domain:
        others += serpentine(by_domain[name])

chains = []
for k in range(chain_count):
    length = len(flops) // chain_count + (1 if k < len(flops) % chain_count else 0)
    inner = others[:max(0, min(len(others), length - 2))]
    others = others[len(inner):]
    outer = main[:length - len(inner)]
    main = main[len(outer):]
    chains.append(outer[:len(outer) // 2] + inner + outer[len(outer) // 2:])
if main or others:
    fail("flops left over after the chains were cut")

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
