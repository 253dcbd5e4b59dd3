# ibar-ptf

ibar-ptf is the pilot and training framer of an 800G digital-subcarrier coherent transmitter, in
the ASAP7 kit at a 1.0625 GHz core clock. Eight host lanes of 128-bit DP-16QAM words, one a
subcarrier, are aligned on their markers, each subcarrier's pilot and training symbols are
inserted, and the expanded words pass through a ping-pong transpose of 16 SRAMs to the line DSP
as 1024-bit time-domain words. The lane logic is hardened once as the partition `ptf_lane` and
placed eight times in the top `ptf_top`, which holds the transpose, the line reader and an
AHB-Lite register file.

![ptf_top after routing, record 014 (commit e0879da)](runs/ptf_top_routed.png)

The design is **not signed off**; the partition is. A build from an empty folder on the current
back end (runs/014-clean-build-new-backend.rst) ran `make -j2 signoff NUM_CORES=8
TOP_BACKEND_CORES=12 LANE_ECO=swap TOP_ECO=swap SIGNOFF_RECORD=--record`: the lane went through
every stage to GDS and its own `signoff run` reads **SIGNOFF PASS ptf_lane** (26 checks passed, in
both modes at SS, TT and FF; commit e0879da, whose lane stage inputs are those of every later
commit). The top of that build went through every stage to GDS too (its final report, func,
extracted: setup +28.0 ps at SS, hold +3.1 ps at FF, 0 router violations, core_clk insertion
551.2 ps and skew 119.8 ps at SS), but its sign-off run was cut short by the end of the session
that ran it, so `make signoff` has not yet run to its end, and the top has no sign-off run on the
current back end. The last full pass of both levels is that of records 011 and 012 (commit 0c0e9eb, ECO
stages left out, both levels SIGNOFF OPEN with every failure in signoff/pending); the top's figures
below are still from it.

Since that pass: from the clock tree on, the repair times the shift-mode hold paths that the func
hold cuts hid (constraints/ptf_*.backend.sdc); the repair on the global routes mends slew after
its delay cells, over up to four rounds; the routed database's last misses are mended by threshold
swaps that leave the wiring as it is (stage 5_3_swap); and the top's clock tree balances its clock
gates' branches to its ungated registers and keeps the SRAMs' feed wires off the register tree. On
the lane these changes removed every hold and slew miss. On the top, the clock tree stage read
core_clk skew of 95.2 ps at SS and 75.3 ps at FF, but on the global routes some gated branches in
the SRAM field came up to 80 ps later again, and 119.8 ps of skew at SS remains on the extracted
final database; hold at FF on the global routes went from -18.8 to +10.0 ps, and
u_frame_reader/request no longer misses. The RTL is frozen at commit b3ee3e0. The specification is doc/interface.rst
(ports, registers, behaviour) and doc/plan.rst (numbered requirements and the derivation of every
size and margin).

## Targets and results

Each figure names the run that made it. The runs are recorded in runs/ (runs/README.rst holds
the table); the sign-off figures are also kept in runs/signoff.csv, whose lane rows are from
record 014's lane sign-off run and whose top rows are from record 011's. Lane figures marked (014)
are from the lane of record 014's build from an empty folder (commit e0879da; runs/014-clean-build-new-backend.rst),
signed off there. Unless a row says otherwise, the other figures are from the sign-off runs of
`make -j2 signoff NUM_CORES=8 LANE_ECO=0 TOP_ECO=0` at commit 414807f
(runs/011-pass-without-eco.rst): both levels built with their ECO stages left out, and the own
checks that `make signoff` ran after them on the final databases; flat figures across the levels
are all from that pass. The run of record 012 at commit 0c0e9eb signed off the same databases
again with the same figures.

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period, setup | 941.176 ps, no violation at SS | lane +23.6 ps (014); top +1.6 ps | sign-off, slack |
| Hold, every mode and corner | no violation | lane no violation in either mode at SS, TT or FF, worst +3.0 ps at FF (014); top -17.5 ps at FF in func (21 endpoints) and, in shift, -27.2 / -32.7 / -54.1 ps at SS / TT / FF (core_rst_n, the configuration crossing); the ECO stages, left out, pad these endpoints | sign-off, slack |
| Line duty at 1/16 overhead, +100 ppm | at least 83.0% | 83.252% | bench, test=workload |
| Lost or duplicated words | 0 | 0 in every run | bench, ten runs |
| Line latency | 5 core cycles | 5 cycles, checked on every request | bench |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 19 of 20; lane 28 of 30, 18 of 20 (014) | sign-off, mutants (runs/bench_mutants.rst) |
| Coverage | 90% of lines and branches | top 99.36% and 99.18%; lane 100% and 100% | sign-off, coverage |
| ptf_lane cells | 46,000 after synthesis (limit), 23,000 planned | 26,065 synthesized, 26,601 placed, 38,083 routed (014) | synthesis, placement, final report |
| ptf_top cells of its own | 38,000 after synthesis (limit), 19,000 planned | 33,700 synthesized, 42,204 routed (taps and macros aside) | synthesis, sign-off |
| Cells, all levels | about 203,000 planned | 263,762 placed; 345,988 routed (8 x 37,973 + 42,204) | placement, sign-off |
| Partition utilization | 58% | 57.5% placed; 68.1% routed, fill left out (014) | floorplan check on 3_4_place; floorplan-final |
| Top outline | rectangular, 1.4:1 | 485.856 x 347.040 um, 1.40000:1 | floorplan check |
| Top channels | at most 12 um | widest 12.000 um | floorplan check |
| Routing layers | partition M1 to M5, top M1 to M7, M8/M9 power | met | floorplan check, routing |
| core_clk insertion and skew | 595 ps and 100 ps, partitions included | 529.9 ps and 107.3 ps at SS, 385.1 ps and 101.4 ps at FF (top registers 426.0 to 525.5 ps at SS, SRAM pins 422.6 to 463.0, lanes 454.7 to 529.9) | clock-report, flat on the final levels |
| lane_rclk insertion and skew | 350 ps and 80 ps | 176.9 ps and 35.4 ps at SS, 118.3 ps and 25.7 ps at FF, in every instance | clock-report, same run |
| Clock pin slew | 60 ps at TT | lane 47.4 ps (014); top 93.4 ps on 5 of 5,847 pins (u_bank_crossbar/g_write[6].data[13]) | sign-off, clocks |
| Gray-bus skew, eight instances | 150 ps between bits, 700 ps from source | worst 106.9 ps between bits and 135.8 ps from source, at SS (runs/gray_skew_report.txt) | gray-skew, same run |
| Flat timing across the levels | no violation | func SS setup -68.3 ps (scan_in ports into the lanes; line_req -33.3 ps), func FF hold -17.5 ps (the top's own, then line_data ports at -10.6 ps), shift hold -220.7 ps at SS and -192.4 ps at FF (the lanes' reset synchronizers from lane_rst_n) | flat-timing, same run |
| SLVT share | at most 32% of cells | lane 3.69% (014, final report); top 2.02%, all levels 3.43% of 345,988 cells (011) | vt-share on the final databases |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | sign-off: lane 0.40% VDD and 0.37% VSS (014, 0.40% and 0.37% in 011 too), top 1.15% and 1.15% (8.0 mV). Own split with the workload activity: lane 0.44% and 0.40%, top 1.07% and 1.05%, together 0.99% and 1.13% | sign-off, ir; ir-split |
| DRC and LVS | clean | lane (014): 0 router violations, DRC deck clean on 36 of 100 windows, LVS clean; top (011): 0 router violations, DRC deck clean on 343 of 1,715 windows, LVS clean | sign-off, drc and lvs |
| Scan chains | 4 a partition, top chains within 10% | lane 4 of 2,479 to 2,480; top 3 of 1,948 to 1,949 (21% short); every chain shifts (lane 4 of 4, top 35 of 35 with the lanes) | floorplan check, scan shift check |

## What is closed and what is open

Closed:

- Specification, design review (doc/design_review.rst) and integration notes.
- The whole RTL at full size (8 lanes, 16 SRAMs, 1024-bit line word), frozen at b3ee3e0, and a
  Python reference model checked against the bench's own model on every case in tests/cases.
- The self-checking top-level testbench (ten runs) and a bench of the partition alone (six
  runs), with mutants and coverage above their bars at both levels. The surviving mutants and
  the reason each stands are in runs/bench_mutants.rst. A four-state reset check in Icarus
  (`make xcheck`) passes.
- Constraints of both levels in modes func and shift.
- Floorplan, pins, SRAM field, power grid, scan stitching, placement, clock trees, global and
  detailed routing, fill and GDS of both levels; hand-off views of the lane written one corner a
  session from a constraint file without set_driving_cell.
- A scripted ECO stage on each routed level: extraction, hold lists from sessions of one
  sign-off mode and one corner with the parasitics read first, slew repair, delay cells for the
  listed endpoints with a setup floor, legalization of the new cells only, and rerouting with a
  restart on pins without an access point (runs/005-lane-eco.rst, runs/009-top-rebuild.rst,
  runs/010-clean-build.rst). It now passes a database with no listed hold miss and no slew or
  capacitance violation on unchanged. The top's shift-mode test_clk balance is built at global
  routing.
- Threshold swaps on each routed level (stage 5_3_swap, flow/backend/vt_swap.tcl): one session a
  sign-off mode and corner, cells of missing hold paths to their slower twin with a setup floor,
  drivers over the slew limit to their faster twin, and a setup recheck at SS. The twins differ
  only in implant layers, so the wiring stands. In record 014's build the lane's swaps (87 cells)
  took it from 10 pins over the slew limit and -12.8 ps of setup at SS to none and +23.6 ps, with
  every hold path at or above 0.
- The partition ptf_lane, built from an empty folder through every stage to GDS on the current
  back end and signed off: SIGNOFF PASS ptf_lane, 26 checks passed, both modes at SS, TT and FF
  (record 014, commit e0879da). Its utilization after routing (68.1% against 58%) stays pending as
  an own check.
- `make signoff` to its end at one commit, both levels routed to GDS and signed off in both modes
  at SS, TT and FF, SIGNOFF OPEN at both, with every failure in signoff/pending (records 011 and
  012, ECO stages left out; see Open).
- The scan shift simulation passes every chain of the final lane (4 of 4) and of the final top
  with the lanes (35 of 35, 85,189 flops), in record 011's pass.
- The top's static drop (1.15% and 1.15% against 1.5%) on its rebuilt grid, and a lane abstract
  that is the same for the placed and the routed lane, both passing in the top's sign-off run.
- The top's scan stitching: no chain ends on a synchronizer's first stage, and the top's
  crossings check passes on it (record 011).
- Own checks with make targets that fail when over: flat timing, clock insertion and skew and
  the Gray-bus report in sta (`make flat-timing clock-report gray-skew`), the IR split and the
  SLVT share (`make ir-split vt-share`), and the floorplan check on the final databases
  (`make floorplan-final`). Each was seen to fail once on a bad input (runs/flat_timing.rst,
  runs/ir_split.rst, runs/floorplan_check_fault.rst).

Open (each sign-off miss is listed in signoff/pending with its figure):

- `make signoff` has not run to its end on a build from an empty folder: record 014's build
  went through every stage of both levels to GDS and signed off the lane, and the top's sign-off
  run was cut short by the end of the working session. The stages are content-stamped, so a clone
  at the same flow content carries the build on from there. A full build takes longer than one
  working session here (the lane to its sign-off about 3 h at 8 threads, the top's back end about
  3 h at 12, the top's sign-off run about 2 h).
- The top on the current back end (record 014, the flow's final report, not sign-off): core_clk
  skew 119.8 ps at SS and 112.0 ps at FF against 100 ps (insertion 551.2 ps); its clock tree stage
  balances the gated branches on estimated parasitics (95.2 ps there), and on the routes some
  gated branches in the SRAM field arrive later. Slew over 320 ps on the input buffers of four
  ports (up to 385.2 ps), and shift-mode hold at FF of -2.4 ps on u_ahb_reset_sync/stage[0].
  Its pending rows and sign-off figures are still record 011's.
- Both ECO stages, where the threshold swaps leave a miss. Each routes every net again after its
  repair, because
  `global_route -end_incremental` takes every net's wire off after a change. On the lane that
  takes about two hours and stops at a few violations: 2 after 36 iterations with 1,634 new
  cells (record 010), 17 after 20 with 640 (record 011). It also moves hold by up to 40 ps, so
  its margins are wide. A route that keeps the wiring away from the changes needs the held nets
  turned into special nets in a scratch DEF session, and that is not built. The router did not
  converge around wires that it had not laid itself (records 010 and 011).
- Top of record 011, with its ECO left out: hold at FF -17.5 ps (21 endpoints), shift-mode hold up to
  -54.1 ps at FF (280 endpoints, the configuration crossing and core_rst_n), slew on 32 pins at
  SS (worst 412.7 ps), and clock-pin slew of 93.4 ps at TT on 5 of 5,847 pins. The top's setup
  (+1.6 ps) and its synchronizer stitching now pass.
- core_clk skew across the top and the lanes: 107.3 ps at SS and 101.4 ps at FF in flat timing
  against 100 ps (record 011). The top's own registers span 99.5 ps of it at SS.
- Flat timing across the levels (record 011): func SS setup -68.3 ps on the scan input ports into the lanes
  and -33.3 ps on line_req, func FF hold -17.5 ps, and shift hold down to -220.7 ps into the
  lanes' reset synchronizers. Neither level sees the last alone, since the lane views are
  written from the func constraints.
- The partition is 68.1% full after routing against 58% (record 014; 67.95% in record 011), and the cell count of all levels is
  well over the 203,000 planned, mostly hold and repair buffers and the top's read rotation and
  crossbar.
- Top scan chains: no whole number of chains puts the top's 5,846 flops within 10% of the
  lane's 2,480-flop chains. The top keeps 3, so the lane chains set the shift time.

## Running it

The project needs these tools on the path: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, OpenROAD-flow-scripts (`FLOW_HOME`,
platform asap7), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci`, which `.ci/run` calls on a clean checkout as
`make -k -j3 --output-sync=target ci NUM_CORES=4`. It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels (one target a level, so that
the two benches run beside synthesis and placement), the model cross-check,
synthesis of both levels, the partition through placement, the top floorplan, `signoff run
--early` on both levels and the floorplan and scan check.

`make -j2 signoff NUM_CORES=8` builds every level to GDS, runs `signoff run` on each (with -j2
the top's synthesis and placement run beside the lane's back end, and the top's clock tree and
routing, on timing views of the lane's routed database, beside the lane's ECO), then the own checks
(scan shift, four-state reset, floorplan on the placed and final databases, flat timing, clock
report, Gray-bus report, SLVT share and IR split), and fails if any of them fails. A stage
reruns only when the content of its inputs changes, and each stage's thread count is pinned
(NUM_CORES; LANE_ECO_CORES for the lane's ECO and TOP_BACKEND_CORES for the top's back end,
both NUM_CORES unless given; the top's `signoff run` takes TOP_SIGNOFF_JOBS, TOP_BACKEND_CORES
unless given), so that a rebuild repeats it. `SIGNOFF_RECORD=--record` renews runs/signoff.csv.
`LANE_ECO=0` and `TOP_ECO=0` leave a level's threshold swaps and ECO stage out, so that fill
reads the routed database, and `LANE_ECO=swap` and `TOP_ECO=swap` keep the swaps and leave the ECO
out; the passes of records 011 and 012 ran with both at 0, as
`make -j2 signoff NUM_CORES=8 LANE_ECO=0 TOP_ECO=0 SIGNOFF_RECORD=--record`.

Other targets: `make synth`, `make lane-place`, `make top-place`, `make lane-final`,
`make lane-views-final`, `make top-final`, `make check-floorplan`, `make model-check`,
`make xcheck`, `make scan-shift-lane`, `make scan-shift-top` and `make routed-images`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | the testbenches, the bench's model package and the SRAM simulation model |
| model/ | the Python reference model |
| tests/cases/ | test inputs written for this project, with generated expected outputs |
| constraints/ | SDC per level and mode, and the flow's own |
| flow/ | synthesis settings, the OpenROAD stage scripts and the make fragments |
| signoff/ | sign-off configuration, locked limits and the pending list |
| scripts/ | the project's own checks |
| doc/ | specification, plan, design review and integration notes |
| runs/ | run table, run records, recorded sign-off figures and layout pictures |
