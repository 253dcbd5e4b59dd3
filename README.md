# ibar-ptf

ibar-ptf is the pilot and training framer of an 800G digital-subcarrier coherent transmitter, in
the ASAP7 kit at a 1.0625 GHz core clock. Eight host lanes of 128-bit DP-16QAM words, one a
subcarrier, are aligned on their markers, each subcarrier's pilot and training symbols are
inserted, and the expanded words pass through a ping-pong transpose of 16 SRAMs to the line DSP
as 1024-bit time-domain words. The lane logic is hardened once as the partition `ptf_lane` and
placed eight times in the top `ptf_top`, which holds the transpose, the line reader and an
AHB-Lite register file.

![ptf_top after placement](runs/ptf_top_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at full size from
committed files. The back end has started: both levels have clock trees and route globally
without overflow, and the lane is routed in detail with no router violations. The top's detailed
routing, the GDS, the hand-off views and the whole sign-off runs are the next work. The
specification is doc/interface.rst (ports, registers, behaviour) and doc/plan.rst (numbered
requirements and the derivation of every size and margin).

## Targets and results

Figures from placement are at the SS corner with parasitics estimated from placement and ideal
clocks, from the runs recorded in runs/README.rst (lane at commit d0685db, top at 3b67dba). The
bench, coverage and mutant figures come from `signoff run --only lock,design,bench,coverage,mutants`
at commit 007887f (runs/bench_mutants.rst).

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period | 941.176 ps | lane WNS +60.2 ps; top WNS -14.7 ps (a scan port), +66.6 ps without scan ports | placement, both levels |
| Placed timing before RTL freeze | within about 5% of the period (-47 ps) | met at both levels | placement |
| Line duty at 1/16 overhead, +100 ppm | at least 83.0% | 83.252% | bench, test=workload |
| Lost or duplicated words | 0 | 0 in every run | bench, ten runs |
| Line latency | 5 core cycles | 5 cycles, checked on every request | bench |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; lane 28 of 30 and 17 of 20 | bench |
| Coverage | 90% of lines and branches | top 99.36% and 99.18%; lane 100% and 100% | bench |
| ptf_lane cells | 46,000 (limit), 23,000 planned | 26,065 synthesized, 26,601 placed | synthesis, placement |
| ptf_top cells | 38,000 (limit), 19,000 planned | 33,724 synthesized, 50,954 placed | synthesis, placement |
| Placed cells, all levels | about 203,000 planned | 263,762 (8 x 26,601 + 50,954) | placement |
| Partition utilization | 58% | 57.5% | placement, ptf_lane |
| Top outline | rectangular, 1.4:1 | 485.856 x 347.040 um, 1.40000:1 | floorplan check |
| Top channels | at most 12 um | widest 12.000 um | floorplan check |
| Routing layers | partition M1 to M5, top M1 to M7, M8/M9 power | met in settings and layout | floorplan check |
| Scan chains | 4 a partition, top chains within 10% | lane 4 of 2,479 to 2,480; top 3 of 1,948 to 1,949 (21% short); every chain shifts | placement, scan shift check |
| Setup and hold, every mode and corner | no violation | not yet measured on a routed database; after global route, flow constraints: lane SS setup +5.3 ps, FF hold +1.7 ps; top SS setup +14.2 ps, hold -30.5 ps | back end, 5_1_grt (runs/README.rst) |
| Clock insertion and skew | core_clk 595 ps / 100 ps, lane_rclk 350 ps / 80 ps | top core_clk 806 ps / 147 ps at SS after global route, an estimate on the placed lane's views (runs/001-top-route.rst) | back end, 5_1_grt |
| Gray-bus skew, all eight instances | 150 ps between bits, 700 ps from source | not yet measured | |
| SLVT share | at most 32% of cells | synthesis maps LVT and RVT only; not yet measured after repair | |
| Static IR drop | 0.5% partition, 1.5% top | not yet measured | |
| DRC and LVS | clean | lane: 0 router violations after detailed route; DRC and LVS decks not yet run | back end, lane 5_2_route |

## What is closed and what is open

Closed:

- Specification, design review (doc/design_review.rst) and integration notes.
- The whole RTL at full size (8 lanes, 16 SRAMs, 1024-bit line word) and a Python reference model
  checked against the bench's own model on every case in tests/cases.
- The self-checking top-level testbench: ten runs of 1 to 4 s each, all passing, with mutants
  and coverage above their bars at both levels. The surviving mutants and the reason each stands
  are in runs/bench_mutants.rst. A four-state reset check in Icarus (`make xcheck`) passes.
- Constraints of both levels in modes func and shift; early sign-off runs pass every judged check.
- Floorplan, pins, SRAM field, power grid, scan stitching and placement of both levels; the
  floorplan and scan check passes; the scan shift simulation passes every chain of both levels.

Open (listed in signoff/pending where a check measures them):

- GDS, hand-off views from the routed partition, and the whole `signoff run` of both levels. The
  lane's detailed route ended with no router violations (47 minutes on 4 threads); its fill,
  final database and views come next. The top's first detailed route left 17,366 markers after
  its first pass and was stopped, and must be run again on the routed lane's views.
- The top's core_clk insertion (806 ps) and skew (147 ps) miss 595 ps and 100 ps on the placed
  lane's views, whose insertion (422 to 487 ps) the routed lane (about 280 ps) will replace.
- Flat timing across the hierarchy, the Gray-bus skew report, and the own checks of clock
  insertion, SLVT share and the IR split have no scripts yet.
- Top scan chains: no whole number of chains puts the top's 5,846 flops within 10% of the lane's
  2,480-flop chains (3 chains give 1,949, 2 give 2,923). We keep 3, so the lane chains set the
  shift time.
- The lane is about 13% over the planned 23,000 cells at the smallest accepted DESKEW_DEPTH (8);
  the payload storage that the training blocks need (52 words) sets its size.

## Running it

The project needs these tools on the path: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, OpenROAD-flow-scripts (`FLOW_HOME`,
platform asap7), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs
`signoff run --only lock,design,bench,mutants` at both levels, the model cross-check, synthesis
of both levels, the partition through placement, the top floorplan, `signoff run --early` on both
levels and the floorplan and scan check.

Other targets: `make synth`, `make lane-place`, `make top-place`, `make check-floorplan`,
`make model-check`, `make xcheck` (four-state reset check in Icarus), `make scan-shift-lane`,
`make scan-shift-top` and `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | the testbench, its model package and the SRAM simulation model |
| model/ | the Python reference model |
| tests/cases/ | test inputs written for this project, with generated expected outputs |
| constraints/ | SDC per level and mode |
| flow/ | synthesis settings and the OpenROAD stage scripts |
| signoff/ | sign-off configuration, locked limits and the pending list |
| scripts/ | the project's own checks |
| doc/ | specification, plan, design review and integration notes |
| runs/ | run table, run records and layout pictures |
