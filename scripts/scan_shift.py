import argparse
import fcntl
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("RVT", "LVT", "SLVT")
LANES = 8
LANE_CHAINS = 5
MARGIN = 128  # shift cycles beyond the longest chain
TESTBENCH = "scan_shift_tb"

# Initial state of every flop and latch in the three runs: zeros, ones and random. Verilator
# has no X, so a scan_out bit that differs between the runs after the flush is taken as one.
RESET_MODES = (0, 1, 2)

started = time.time()


def fail(message):
    print(f"FAIL {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log, cwd=None, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode != 0:
        with open(log) as text:
            tail = text.readlines()[-20:]
        print("".join(tail), end="")
        fail(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log})")


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["ptf_lane", "ptf_top"])
parser.add_argument("--db", help="placed or final database of the level")
parser.add_argument("--chains", required=True)
parser.add_argument("--lane-db")
parser.add_argument("--lane-chains")
parser.add_argument("--netlist", help="netlist to use instead of writing one from --db")
parser.add_argument("--lane-netlist")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--lock", action="append", default=[],
                    help="lock file of a level's flow, held while its database is read")
args = parser.parse_args()
level = args.level
top = level == "ptf_top"

if not args.db and not args.netlist:
    fail("inputs: give --db or --netlist")
if top and not args.lane_chains:
    fail("inputs: the top needs --lane-chains")
if top and not args.lane_db and not args.lane_netlist:
    fail("inputs: the top needs --lane-db or --lane-netlist")

needed = [args.chains, args.netlist or args.db]
if top:
    needed += [args.lane_chains, args.lane_netlist or args.lane_db]
for path in needed:
    if not os.path.isfile(path):
        fail(f"inputs: {path} is missing")

tools = ["yosys", "verilator"]
if not args.netlist or (top and not args.lane_netlist):
    tools.append("openroad")
for tool in tools:
    if shutil.which(tool) is None:
        fail(f"tools: {tool} is not on the path")

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)


def read_chains(path, design):
    with open(path) as text:
        record = json.load(text)
    if record.get("design") != design:
        fail(f"{path} describes {record.get('design')}, not {design}")
    return record


# The flow of each level takes the same locks, so the database and its chain record are read
# from one run.
locks = []
for path in args.lock:
    handle = os.open(path, os.O_RDONLY | os.O_CREAT)
    fcntl.flock(handle, fcntl.LOCK_EX)
    locks.append(handle)
if time.time() - started > 1:
    print(f"waited {time.time() - started:.0f} s for the flow's lock")
    started = time.time()

chains_record = read_chains(args.chains, level)
lane_record = read_chains(args.lane_chains, "ptf_lane") if top else None


# NETLISTS
def write_netlist(database, name):
    netlist = os.path.join(work, f"{name}.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ, SCAN_DATABASE=os.path.abspath(database), SCAN_NETLIST=netlist)
    run(["openroad", "-no_init", "-exit", os.path.join(SCRIPTS, "scan_netlist.tcl")],
        os.path.join(work, f"{name}_netlist.log"), cwd=work, env=environment)
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no netlist for {name}")
    return netlist


design_netlist = os.path.abspath(args.netlist) if args.netlist else write_netlist(args.db, level)
lane_netlist = None
if top:
    lane_netlist = (os.path.abspath(args.lane_netlist) if args.lane_netlist
                    else write_netlist(args.lane_db, "ptf_lane"))
for handle in locks:
    os.close(handle)

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(netlist, module):
    with open(netlist) as text:
        body = text.read()
    defined = set(re.findall(r"^module\s+([\w$]+)", body, re.M))
    if module not in defined:
        fail(f"{netlist} does not define {module}")
    used = {cell for cell in re.findall(r"^ ([A-Za-z_][\w$]*) +(?:\\\S+|[A-Za-z_][\w$]*) *\(",
                                         body, re.M) if cell not in KEYWORDS}
    return body, used - defined


design_text, design_cells = read_netlist(design_netlist, level)
if top:
    lane_cells = read_netlist(lane_netlist, "ptf_lane")[1]
    design_cells.discard("ptf_lane")

ports = []
for direction, msb, lsb, name in re.findall(
        r"^ (input|output|inout) +(?:\[(\d+):(\d+)\] +)?([\w$]+) *;", design_text, re.M):
    width = int(msb) - int(lsb) + 1 if msb else 1
    ports.append((direction, name, width))
port_width = {name: width for direction, name, width in ports}
for name in ("test_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
    if name not in port_width:
        fail(f"{level} has no port {name}")
width = port_width["scan_in"]
if port_width["scan_out"] != width:
    fail(f"scan_in has {width} bits and scan_out {port_width['scan_out']}")


# CELL MODELS
# The kit's Liberty gives every cell but the clock gates a function. The clock gate is
# modelled here as the cell is built: a latch open while CLK is low, ORing ENA and SE.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

commands = []
for threshold in THRESHOLDS:
    for group in LIBERTY_GROUPS:
        found = glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")
        if len(found) != 1:
            fail(f"kit: expected one {group} {threshold} TT Liberty file, found {len(found)}")
        commands.append(f"read_liberty -ignore_miss_func {found[0]}")
library = os.path.join(work, "liberty_cells.v")

# Each Liberty flop also yields an unused inverted twin, which the purge removes.
commands += ["opt_merge", "opt_clean -purge", f"write_verilog -noattr {library}"]
run(["yosys", "-p", "; ".join(commands)], os.path.join(work, "cells.log"))

with open(library) as text:
    available = {match.group(1): match.group(0) for match in
                 re.finditer(r"^module ([\w$]+)\(.*?^endmodule\n", text.read(), re.M | re.S)}


def cell_models(cells, name):
    models = []
    kit_models = []
    missing = []
    for cell in sorted(cells):
        if cell in available:
            models.append(available[cell])
        elif re.fullmatch(r"ICGx\w+_ASAP7_75t_(R|L|SL)", cell):
            models.append(ICG_MODEL.format(name=cell))
        else:
            macro = [path for path in (f"{PLATFORM}/verilog/{cell}.v", f"{PLATFORM}/verilog/{cell}.sv")
                     if os.path.isfile(path)]
            if macro:
                kit_models.append(macro[0])
            else:
                missing.append(cell)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    path = os.path.join(work, f"cells_{name}.v")
    with open(path, "w") as out:
        out.write("\n".join(models))
    return [path] + kit_models


design_models = cell_models(design_cells, level)
lane_models = cell_models(lane_cells, "ptf_lane") if top else []


# CHAINS
# Every scan port must carry exactly one recorded chain. At the top, chains 0 to 39 are the
# lanes' own chains seen through the partitions' ports.
def port_index(name, port):
    match = re.fullmatch(port + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def flop_count(chain):
    return sum(1 for element in chain["elements"] if not element.get("lockup"))


expected = {}
problems = []


def add_chain(chain, offset, source):
    scan_in = port_index(chain["scan_in"], "scan_in")
    scan_out = port_index(chain["scan_out"], "scan_out")
    if scan_in is None or scan_out is None:
        problems.append(f"{source}: chain {chain['scan_in']} -> {chain['scan_out']} is not on scan ports")
        return
    index = scan_in + offset
    if index in expected:
        problems.append(f"{source}: scan_in[{index}] carries two chains")
        return
    expected[index] = dict(chain, scan_out_index=scan_out + offset, source=source)


for chain in chains_record["chains"]:
    add_chain(chain, 0, os.path.basename(args.chains))
if top:
    if len(lane_record["chains"]) != LANE_CHAINS:
        problems.append(f"{os.path.basename(args.lane_chains)} holds {len(lane_record['chains'])} "
                        f"chains, not {LANE_CHAINS}")
    for lane in range(LANES):
        for chain in lane_record["chains"]:
            add_chain(chain, lane * LANE_CHAINS, f"u_lane_{lane}")
for problem in problems:
    print(f"FAIL {problem}")

longest = max([chain["length"] for chain in expected.values()] + [0])
cycles = longest + MARGIN


# PATTERN
# Each chain gets a PRBS-31 from a seed of its own, so that crossed chains are told apart.
def prbs31(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


patterns = [prbs31((0x2545F491 * (index + 1)) % 0x7FFFFFFF or 1, cycles) for index in range(width)]
for index, bits in enumerate(patterns):
    if min(bits) == max(bits) or not any(a != b for a, b in zip(bits, bits[1:])):
        fail(f"pattern of scan_in[{index}] has no transitions")
pattern_file = os.path.join(work, "pattern.mem")
with open(pattern_file, "w") as out:
    for cycle in range(cycles):
        out.write("".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n")


# TESTBENCH
connections = []
for direction, name, _ in ports:
    if name in ("test_clk", "scan_in", "scan_out"):
        connections.append(f"    .{name} ({name})")
    elif name in ("test_mode", "scan_en"):
        connections.append(f"    .{name} (1'b1)")
    elif direction == "input":
        connections.append(f"    .{name} ('0)")
    else:
        connections.append(f"    .{name} ()")

port_list = ",\n".join(connections)
testbench = os.path.join(work, f"{TESTBENCH}.sv")
with open(testbench, "w") as out:
    out.write(f"""`timescale 1ns / 1ps
module {TESTBENCH};

  localparam int CYCLES = {cycles};

  logic test_clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [CYCLES];
  string log_name;
  int log_file;

  {level} dut (
{port_list}
  );

  // The functional clocks stay at 0. scan_out is strobed just ahead of each rising edge of
  // test_clk, so a chain of N flops returns the bit that was applied N cycles earlier.
  initial begin
    $readmemb("{pattern_file}", pattern);
    if (!$value$plusargs("log=%s", log_name))
      log_name = "scan_out.log";
    log_file = $fopen(log_name, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1 scan_in = pattern[cycle];
      #3 $fwrite(log_file, "%b\\n", scan_out);
      #1 test_clk = 1'b1;
      #5 test_clk = 1'b0;
    end
    $fclose(log_file);
    $finish;
  end

endmodule
""")


# BUILD
# Verilator's DFG pass took 490 of 600 s on the flat top, so it is switched off. The C++ is
# built without optimization: a run takes under a second, and -Os took five times as long.
FLAGS = ["-j", str(args.jobs), "--x-initial", "unique", "--x-assign", "unique", "-fno-dfg",
         "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


def verilate(name, options, sources, product):
    objects = os.path.join(work, name)
    command = ["verilator"] + FLAGS + options + ["--Mdir", objects] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        with open(source, "rb") as text:
            digest.update(text.read())
    stamp = os.path.join(objects, "sources.sha256")
    target = os.path.join(objects, product)
    if os.path.isfile(target) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"verilator: {name} reused, its sources are unchanged")
        return objects
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    run(command, os.path.join(work, f"{name}.log"))
    if not os.path.isfile(target):
        fail(f"verilator built no {target}")
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())
    return objects


# At the top, the lane is compiled once as a library for its eight instances, which more
# than halves the build.
design_sources = [design_netlist] + design_models
if top:
    lane_library = verilate("lane_library", ["--cc", "--build", "--protect-lib", "ptf_lane",
                                             "--top-module", "ptf_lane"],
                            [lane_netlist] + lane_models, "libptf_lane.a")
    design_sources += [os.path.join(lane_library, "ptf_lane.sv"),
                       os.path.join(lane_library, "libptf_lane.a")]
objects = verilate("testbench", ["--binary", "--top-module", TESTBENCH, "-o", TESTBENCH],
                   [testbench] + design_sources, TESTBENCH)
binary = os.path.join(objects, TESTBENCH)


# SHIFT
outputs = []
for mode in RESET_MODES:
    log = os.path.join(work, f"scan_out_{mode}.log")
    if os.path.exists(log):
        os.remove(log)
    run([binary, f"+verilator+rand+reset+{mode}", "+verilator+seed+1", f"+log={log}"],
        os.path.join(work, f"simulation_{mode}.log"), cwd=work)
    if not os.path.isfile(log):
        fail(f"simulation wrote no {log}")
    with open(log) as text:
        lines = text.read().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        fail(f"{log} holds {len(lines)} strobes, {cycles} expected")
    outputs.append(lines)


# CHECK
def bit_stream(lines, index):
    return [line[width - 1 - index] for line in lines]


def matching_delay(stimulus, response):
    for delay in range(cycles - 64):
        for invert in (0, 1):
            if all(response[t] == str(stimulus[t - delay] ^ invert) for t in range(delay, cycles)):
                return delay, invert
    return None


passed = 0
for index in range(width):
    label = f"chain {index:2d}  {f'scan_in[{index}]':12s} -> {f'scan_out[{index}]':13s}"
    chain = expected.get(index)
    if chain is None:
        print(f"{label}  FAIL no chain recorded for this port")
        continue
    length = chain["length"]
    invert = length % 2
    scan_out = chain["scan_out_index"]
    if scan_out != index:
        label = f"chain {index:2d}  {f'scan_in[{index}]':12s} -> {f'scan_out[{scan_out}]':13s}"
    if scan_out >= width:
        print(f"{label}  FAIL scan_out[{scan_out}] does not exist")
        continue
    errors = []
    if flop_count(chain) != length:
        errors.append(f"{chain['source']} lists {flop_count(chain)} flops for a length of {length}")
    if bool(chain.get("inverting")) != bool(invert):
        errors.append(f"{chain['source']} marks the chain {'' if chain.get('inverting') else 'non-'}"
                      f"inverting at a length of {length}")

    stimulus = patterns[index]
    responses = [bit_stream(lines, scan_out) for lines in outputs]
    checked = range(length, cycles)
    unknown = sum(1 for t in checked if len({response[t] for response in responses}) > 1
                  or responses[0][t] not in "01")
    mismatches = [t for t in checked if responses[2][t] != str(stimulus[t - length] ^ invert)]
    if unknown:
        errors.append(f"{unknown} strobe{'s' if unknown > 1 else ''} after the flush depend"
                      f"{'' if unknown > 1 else 's'} on the initial state (X)")
    if mismatches:
        found = matching_delay(stimulus, responses[2])
        shifted = (f"shifts as {found[0]} flops {'inverting' if found[1] else 'non-inverting'}"
                   if found else "matches the pattern at no delay")
        errors.append(f"{len(mismatches)} mismatches from cycle {mismatches[0]}, {shifted}")

    sense = "inverting" if invert else "non-inverting"
    summary = f"{label}  {length:5d} flops  {sense:13s}  {len(checked)} bits checked"
    if errors:
        print(f"{summary}  FAIL {'; '.join(errors)}")
    else:
        print(f"{summary}  pass")
        passed += 1

for index in sorted(set(expected) - set(range(width))):
    print(f"FAIL chain on scan_in[{index}] has no port in the netlist")


# CHAIN NOTES
# Shift puts every domain on test_clk, so these do not fail the run, but they matter in the
# functional capture of an at-speed test and for the crossing checks.
for index in sorted(expected):
    chain = expected[index]
    elements = chain["elements"]
    for before, after in zip(elements, elements[1:]):
        if not before.get("lockup") and not after.get("lockup") and before["domain"] != after["domain"]:
            print(f"note: chain {index} goes from {before['domain']} to {after['domain']} at "
                  f"{after['instance']} without a lockup latch")
    last = elements[-1]["instance"] if elements else ""
    if re.search(r"stage\\?\[0\\?\]", last):
        print(f"note: chain {index} ends on the synchronizer first stage {last}")

total = len(set(expected) | set(range(width)))
flops = sum(chain["length"] for chain in expected.values())
ok = passed == total and not problems
print(f"{level}: {passed} of {total} chains pass, {flops} flops, {cycles} shift cycles at 10 ns, "
      f"{time.time() - started:.0f} s")
print("SCAN SHIFT PASS" if ok else "SCAN SHIFT FAIL")
sys.exit(0 if ok else 1)
