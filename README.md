# ibar-ptf

ibar-ptf is the pilot and training framer of an 800G digital-subcarrier coherent transmitter, in
the ASAP7 kit at a 1.0625 GHz core clock. Eight host lanes of 128-bit DP-16QAM words, one a
subcarrier, are aligned on their markers, each subcarrier's pilot and training symbols are
inserted, and the expanded words pass through a ping-pong transpose of 16 SRAMs to the line DSP
as 1024-bit time-domain words. The lane logic is hardened once as the partition `ptf_lane` and
placed eight times in the top `ptf_top`, which holds the transpose, the line reader and an
AHB-Lite register file.

![ptf_top after routing](runs/ptf_top_routed.png)

The design is **not signed off**. Both levels have been taken from committed files through
synthesis, placement, clock trees, routing, an ECO stage, fill and GDS, and `signoff run` has
run whole on both. Every check of the lane but hold (4.2 ps short at FF) and slew on a dozen
pins passes. The top was built again from its floorplan on a new power grid and a lane abstract
that no longer changes between the placed and the routed lane, with its clock leaves moved
beside their registers and its ECO padding the hold endpoints that single-corner sessions of
both sign-off modes list; its sign-off run on that build passes DRC, LVS, power, grid and the static drop, and fails on
a few ps of setup and hold, two slew pins and one synchronizer stage (runs/009-top-rebuild.rst).
A build from a clean checkout with the ECO scripts of this commit's
flow (one hold list a mode and corner, parasitics read ahead of the constraints, wider hold
margins) was stopped in the lane's ECO route, at 2 violations after 42 iterations, and has no
sign-off figures yet (runs/010-clean-build.rst). The RTL is frozen at commit b3ee3e0. The specification is doc/interface.rst (ports, registers,
behaviour) and doc/plan.rst (numbered requirements and the derivation of every size and margin).

## Targets and results

Each figure names the run that made it. The runs are recorded in runs/ (runs/README.rst holds
the table); the sign-off figures are also kept in runs/signoff.csv. Unless a row says otherwise,
the lane figures are from the sign-off run of the lane after its ECO round
(runs/005-lane-eco.rst, commit b3e721b; run again at commit 3bdfa8f with the same figures) and
the top figures from the whole sign-off run of the rebuilt top (runs/009-top-rebuild.rst, commit
3bdfa8f). The flat figures come from the own checks on the final databases of both at commit
3bdfa8f.

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period, setup | 941.176 ps, no violation at SS | lane +21.3 ps; top -6.4 ps (line_req, 1 endpoint) | sign-off, slack |
| Hold, every mode and corner | no violation | lane -4.2 ps at FF (12 endpoints, func and shift); top -10.4 ps at FF in func (1 SRAM address) and, in shift, core_rst_n into its synchronizer -3.5 / -16.1 / -23.8 ps at SS / TT / FF; hresetn and the configuration crossing meet | sign-off, slack |
| Line duty at 1/16 overhead, +100 ppm | at least 83.0% | 83.252% | bench, test=workload |
| Lost or duplicated words | 0 | 0 in every run | bench, ten runs |
| Line latency | 5 core cycles | 5 cycles, checked on every request | bench |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20; lane 28 of 30, 17 of 20 (18 of 20 with the lane's own bench) | sign-off, mutants (runs/bench_mutants.rst) |
| Coverage | 90% of lines and branches | top 99.36% and 99.18%; lane 100% and 100% | sign-off, coverage |
| ptf_lane cells | 46,000 after synthesis (limit), 23,000 planned | 26,065 synthesized, 26,601 placed, 38,189 routed | synthesis, placement, sign-off |
| ptf_top cells of its own | 38,000 after synthesis (limit), 19,000 planned | 33,724 synthesized, 43,571 routed (taps and macros aside) | synthesis, final report |
| Cells, all levels | about 203,000 planned | 263,762 placed; 349,083 routed (8 x 38,189 + 43,571) | placement, vt-share |
| Partition utilization | 58% | 57.5% placed; 68.1% routed, fill left out (hold cells) | floorplan check on 3_4_place; floorplan-final |
| Top outline | rectangular, 1.4:1 | 485.856 x 347.040 um, 1.40000:1 | floorplan check |
| Top channels | at most 12 um | widest 12.000 um | floorplan check |
| Routing layers | partition M1 to M5, top M1 to M7, M8/M9 power | met | floorplan check, routing |
| core_clk insertion and skew | 595 ps and 100 ps, partitions included | 529.1 ps and 107.5 ps at SS, 383.7 ps and 104.3 ps at FF (the spread lies among the top's own registers) | clock-report, flat on the routed levels |
| lane_rclk insertion and skew | 350 ps and 80 ps | 176.9 ps and 35.3 ps at SS in every instance | clock-report, same run |
| Clock pin slew | 60 ps at TT | lane 41.3 ps; top: the rebuilt top's clocks check had not finished when this was written (190.5 ps on 242 read-rotation pins on the previous build) | sign-off, clocks |
| Gray-bus skew, eight instances | 150 ps between bits, 700 ps from source | worst 106.7 ps between bits and 171.3 ps from source, at SS (runs/gray_skew_report.txt) | gray-skew, same run |
| Flat timing across the levels | no violation | func SS setup -83.2 ps (scan_in ports into the lanes; line_req -28.2 ps), func FF hold -10.4 ps (an SRAM address), shift hold -120.0 ps at FF (the lanes' reset synchronizers) | flat-timing, same run |
| SLVT share | at most 32% of cells | lane 3.62%, top 1.96%, all levels 3.41% of 349,083 cells | vt-share on the final databases |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | sign-off: lane 0.41%, top 1.15% VDD and 1.16% VSS (8.1 mV) on the rebuilt grid. Own split on the final databases with the workload activity: lane 0.44% and 0.41%, top 1.08% and 1.05%, together 0.99% and 1.13% | sign-off, ir; ir-split |
| DRC and LVS | clean | both levels: 0 router violations, DRC deck clean (the lane on 36 of 100 windows), LVS clean | sign-off, drc and lvs |
| Scan chains | 4 a partition, top chains within 10% | lane 4 of 2,479 to 2,480; top 3 of 1,948 to 1,949 (21% short); every chain shifts | floorplan check, scan shift check |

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
  runs/010-clean-build.rst). The top's shift-mode test_clk balance is built at global routing.
- The scan shift simulation passes every chain of the routed lane after its ECO (4 of 4) and of
  the rebuilt top after its ECO with the routed lanes (35 of 35, 85,189 flops).
- The top's static drop (1.15% and 1.16% against 1.5%) on its rebuilt grid, and a lane abstract
  that is the same for the placed and the routed lane, both passing in the top's sign-off run.
- Own checks with make targets that fail when over: flat timing, clock insertion and skew and
  the Gray-bus report in sta (`make flat-timing clock-report gray-skew`), the IR split and the
  SLVT share (`make ir-split vt-share`), and the floorplan check on the final databases
  (`make floorplan-final`). Each was seen to fail once on a bad input (runs/flat_timing.rst,
  runs/ir_split.rst, runs/floorplan_check_fault.rst).

Open (listed in signoff/pending with their figures):

- `make signoff` has not yet run to its end from a clean checkout. The figures above come from
  the stages run in order in one build folder at commit 3bdfa8f, with the ECO scripts of that
  time; the top's timing stages read a copy of the lane's views that is identical to the final
  views (runs/009-top-rebuild.rst). A clean build with the present ECO scripts reached the lane's
  ECO route and the top's placement and was stopped there: the lane ECO's 1,555 delay cells (a
  12 ps margin) and a route of every net held 2 violations from the 33rd iteration to the 43rd
  (runs/010-clean-build.rst). The route now ends after 36 iterations, and the top's clock tree
  and routing run on the lane's routed views beside the lane's ECO; neither has yet run through a
  whole build.
- Every ECO route in this flow routes every net again (`global_route -end_incremental` removes
  every wire), which moves hold by up to 40 ps and doubles each level's routing time; a serial
  clean build takes over 7 hours. Keeping the clock wiring was tried and converged more slowly
  (runs/010-clean-build.rst).
- Lane hold at FF (-4.2 ps) and slew at 12 clock-gate enable pins after the ECO round of commit
  3bdfa8f. A listed second round (pads from single-corner lists, then a route clean-up) mended
  both but rerouted the whole block, clock nets included, and left hold at -31.3 ps and 6 shorts
  in one congested column of the deskew store; it was dropped (runs/008-lane-listed-eco.rst).
  The ECO of this commit lists hold at a 12 ps margin and repairs the scan-enable nets' slew
  with the case analysis lifted; it has not yet reached sign-off.
- Top: the results of its rebuilt layout are in runs/009-top-rebuild.rst and below; the
  core_clk skew across the top and the lanes (130.2 ps at global route, 115.9 ps flat on the
  previous build, against 100 ps) is still open.
- Flat timing across the levels fails on the previous build: shift-mode hold into the lanes'
  reset synchronizers and insert queues (up to -152.1 ps), which neither level sees alone, func
  setup on the scan input ports into the lanes (-76.8 ps) and func hold at an SRAM address pin
  (-9.2 ps). The lane views are written from the func constraints only, so the top's shift mode
  does not see the first.
- The partition is 68.1% full after routing against 58% (hold cells), and the cell count of all
  levels is well over the 203,000 planned, mostly hold and repair buffers and the top's read
  rotation and crossbar.
- Top scan chains: no whole number of chains puts the top's 5,846 flops within 10% of the
  lane's 2,480-flop chains. We keep 3, so the lane chains set the shift time.

## Running it

The project needs these tools on the path: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, OpenROAD-flow-scripts (`FLOW_HOME`,
platform asap7), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the model cross-check,
synthesis of both levels, the partition through placement, the top floorplan, `signoff run
--early` on both levels and the floorplan and scan check.

`make -j2 signoff NUM_CORES=8` builds every level to GDS, runs `signoff run` on each (with -j2
the top's synthesis and placement run beside the lane's back end, and the top's clock tree and
routing, on timing views of the lane's routed database, beside the lane's ECO), then the own checks
(scan shift, four-state reset, floorplan on the placed and final databases, flat timing, clock
report, Gray-bus report, SLVT share and IR split), and fails if any of them fails. A stage
reruns only when the content of its inputs changes, and each stage's thread count is pinned
(NUM_CORES; LANE_ECO_CORES for the lane's ECO and TOP_BACKEND_CORES for the top's back end,
both NUM_CORES unless given), so that a rebuild repeats it. `SIGNOFF_RECORD=--record` renews runs/signoff.csv.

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
