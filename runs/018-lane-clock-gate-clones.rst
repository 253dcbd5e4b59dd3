The lane's clock tree with cloned clock gates
=============================================

Record 017 found that each deskew entry's clock gate drives its 128 flops across about 130 um
of the lane on a tree of one level: a root buffer that drives 17 to 24 leaf buffers on one net.
This record judges fixes for it on the global routes of the tree's own database, then builds the
lane with the chosen fix from record 017's placement (which the fix does not touch) through its
sign-off.

Probes on the tree's global routes
----------------------------------

Each probe ran the clock tree stage's script (flow/backend/cts.tcl) on record 017's placed lane
as far as the tree, the root buffers, the leaf split and the shift clock balance, then one global
route and the register clock arrivals at SS (func constraints, estimated from the global routes,
two threads). It leaves out the stage's timing and hold repair, so its figures are the tree's
alone. "Spread" is the latest register clock pin's arrival less the earliest; a gate group is the
registers below one clock gate. Record 017's base gave 84.7 ps of core_clk skew on the same kind of
global route of its full tree stage (report_clock_skew, which counts only launch and capture pairs),
against 81.3 ps extracted on the routed lane.

.. list-table::
   :header-rows: 1

   * - Probe
     - core_clk arrivals (ps)
     - spread (ps)
     - ungated registers' spread (ps)
     - within a gate, mean and worst (ps)
     - lane_rclk spread (ps)
   * - base (record 017's settings)
     - 228.9 to 335.8
     - 106.8
     - 56.8
     - 33.5, 101.5 (55 gates)
     - 34.3
   * - buffers at the tree's branch points over 20 um
     - 359.6 to 478.8
     - 119.1
     - not separated
     - 13.1, 84.3
     - 34.6
   * - branch-point buffers over 10 um
     - 389.1 to 511.7
     - 122.6
     - not separated
     - 14.4, 76.0
     - 25.7
   * - clock gates cloned every 40 um
     - 254.0 to 325.8
     - 71.9
     - 50.5
     - 4.5, 50.5 (196 gates)
     - 34.4
   * - clones and branch-point buffers over 30 um
     - 290.8 to 347.9
     - 57.1
     - 51.6
     - 4.5, 51.6
     - 34.4
   * - clones and no cap on a branch's share of sinks
     - 243.8 to 302.2
     - 58.4
     - 47.1
     - 5.0, 47.1
     - 26.5

Branch-point buffers (clock_tree_synthesis -branching_point_buffers_distance) split the gated
nets but deepen every path: the tree went from 2 to 5 to 7 levels and the insertion up by 130 to
175 ps, over what the top's 595 ps budget leaves. They were dropped.

Cloned clock gates (flow/backend/clock_gate_clones.tcl): a gate whose registers spread over more
than 40 um along the longer side of their box gets twins on the same clock, enable and test
inputs, and the registers are cut into runs of equal count along that side, one run a gate, each
gate at the middle of its run. On the lane 141 twins were made (the 50 deskew gates get two or three
each). The spread within one gate fell from 33.5 to 4.5 ps on average and the insertion stayed where
it was, so the ungated registers became the widest group.

Their spread came from the tree builder's cap on a branch's share of the sinks (-clustering_
unbalance_ratio, left at its default). A walk of the ungated branch on the clone probe's global
routes (each leaf buffer with its registers' arrivals, position and buffers above it) showed 14
leaves with 260 registers near x = 180 um hung on the tree's west branch (clkbuf_2_0_0), whose
wire reached them at 321 to 326 ps, while their neighbours on the east branch came at 275 to 281
ps: the lane's ungated registers crowd its east end, and the cap sent the surplus west. With the
cap lifted (ratio 1.0) the core_clk spread was 58.4 ps, lane_rclk's 26.5 ps, and the latest
register came 24 ps sooner.

Commits c6dd0a9 and eeef047 make the two changes in the lane's clock tree stage
(clock_gate_span 40, clock_unbalance_ratio 1.0 in flow/backend/settings.tcl).

The same two changes on the top
-------------------------------

A probe of the top's clock tree stage (flow/backend/top_cts.tcl) on record 017's placed top and
first lane's views, with the same clones at 40 um and the cap lifted, ran as far as the tree and
its balances (gated branches, SRAM feeds, lanes), then one global route. The top has 24 gates,
whose registers span 90 to 160 um in the SRAM field; 55 twins were made.

.. list-table::
   :header-rows: 1

   * - ptf_top, core_clk at SS
     - top registers (ps)
     - SRAM pins (ps)
     - skew with the lanes (ps)
   * - record 017, after the tree (estimates)
     - 447.9 to 539.6
     - 454.7 to 496.5
     - 102.0
   * - probe with both changes, after the tree (estimates)
     - 409.4 to 521.7
     - 447.8 to 503.1
     - 125.6
   * - probe with both changes, one global route
     - 412.7 to 564.7
     - 446.9 to 524.9
     - 152.0

A second probe made the clones alone, with the cap left at its default, and a third made
neither, so that all three were measured the same way on one global route:

.. list-table::
   :header-rows: 1

   * - ptf_top, core_clk, one global route
     - top registers at SS (ps)
     - SRAM pins at SS (ps)
     - skew at SS and FF (ps)
   * - record 017's tree stage (neither change)
     - 459.5 to 580.8
     - 458.1 to 539.0
     - 141.9, 99.9
   * - clones alone
     - 466.6 to 583.3
     - 463.2 to 527.3
     - 137.6, 103.3
   * - clones and no cap
     - 412.7 to 564.7
     - 446.9 to 524.9
     - 152.0, 126.2

Lifting the cap widened the top registers' span (121.3 to 152.0 ps at SS); the clones alone
narrowed the SRAM pins' spread by 17 ps and the skew at SS by 4.3 ps but widened it at FF by 3.4
ps. Neither change is made on the top, whose skew lies in its own register tree (its registers
alone span 116.7 to 121.3 ps on these routes).

The lane built with the clones
------------------------------

``make lane-signoff NUM_CORES=5 LANE_ECO=swap`` in a clean clone whose build folder held record
017's lane through detailed placement (the stages before the clock tree have the same inputs),
begun at commit eeef047; the threshold swap stage ran at commit 5c550f0 (the swap fixes below),
and every input of the lane's stages is the same at commit 11f6650. The sign-off run was
``make lane-signoff NUM_CORES=5 LANE_ECO=swap SIGNOFF_RECORD=--record`` at commit 11f6650. Stage
times at 5 threads: clock tree 1,614 s, global route 860 s, detailed route 2,342 s, threshold
swaps 366 s, fill 4 s, final 25 s.

.. list-table::
   :header-rows: 1

   * - ptf_lane
     - Record 017, first pass
     - This build
   * - Clock gate twins
     - none
     - 141 (clock gate clones: 141)
   * - Clock tree stage: hold buffers (RSZ-0032), input hold cells
     - 434; 468 in seven rounds
     - 170; 497 in seven rounds
   * - Clock tree stage: cells, area
     - 33,168, 5,882.8 um²
     - 32,247, 5,978.8 um²
   * - Clock tree stage: after repair, SS setup and FF hold
     - +10.6 ps, +6.0 ps
     - +11.1 ps, +3.3 ps
   * - Global route: usage, overflow
     - 38.88%, 0
     - 38.26%, 0
   * - Global route: after the last repair round, SS setup and FF hold; cells, area
     - +10.4 ps, +9.6 ps (three rounds); 38,087, 6,190.8 um²
     - +0.6 ps, +10.0 ps (two rounds); 35,596, 6,199.5 um²
   * - Detailed route
     - 3,502 s at 8 threads, 0 violations
     - 2,342 s at 5 threads, 0 violations
   * - Threshold swaps
     - 154
     - 0: no hold endpoint under 3 ps in either mode at any corner, no pin over the slew limit, setup +5.6 ps at SS
   * - Final report: setup at SS, hold at FF
     - +23.0 ps, -1.5 ps
     - +5.2 ps, +4.4 ps
   * - Final report: core_clk insertion and arrival spread at SS
     - 305.1 ps, 81.3 ps (77.6 ps at TT, 76.6 ps at FF)
     - 313.3 ps, 77.9 ps (66.0 ps at TT, 58.7 ps at FF)
   * - Final report: lane_rclk arrival spread at SS
     - 33.0 ps
     - 25.2 ps
   * - Final report: clock pin slew at TT, cells
     - 39.0 ps, 37,168
     - 40.0 ps, 34,677

Sign-off of the lane, ``signoff run signoff/ptf_lane.toml --out build/signoff/ptf_lane -j 5
--record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  equiv        5 of 5 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 243 s
    PASS  slack        30 of 30 items passed, 244 s
    PASS  corners      11 of 11 items passed, 244 s
    PASS  grid         7 of 7 items passed, 247 s
    PASS  crossings    7 of 7 items passed, 519 s
    PASS  constrained  19 of 19 items passed, 721 s
    PASS  clocks       13 of 13 items passed, 722 s
    PASS  exceptions   3 of 3 items passed, 722 s
    PASS  sdc          24 of 24 items passed, 722 s
    PASS  power        5 of 5 items passed, 733 s
    PASS  routing      6 of 6 items passed, 796 s
    PASS  ir           2 of 2 items passed, 872 s
    PASS  coverage     3 of 3 items passed, 910 s
    PASS  rtl          5 of 5 items passed, 1079 s
    PASS  gatesim      20 of 20 items passed, 1210 s
    PASS  bench        15 of 15 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 1347 s
    PASS  mutants      2 of 2 items passed, 1449 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_line_duty_pct=83.252 bench_lost_words=0 bench_cycles=14446 synth_cells=26066 die_area_um2=9449.9 core_area_um2=9146.6 cell_area_um2=6172.7 wire_length_um=2.4983e+05 power_mw=13.022 period_ns=0.94118 setup_slack_ns=0.005639 hold_slack_ns=0.004438 timed_endpoints=40360 exceptions=20 excepted_endpoints=284 max_delays_ns=1.35
    SIGNOFF PASS ptf_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

From its report: clock pin slew at TT 40.03 ps (at most 60), core_clk port skew at SS 29.1 ps
(at most 47.1), static drop 0.456% on VDD and 0.393% on VSS (at most 0.5%), mutants 28 of 30 and
18 of 20 in control, lines and branches 100%, the DRC deck on 36 of the die's 100 windows.

The first sign-off run of this lane (without --record, at commit eeef047's pending list) failed
only because the two pending hold rows of record 017 had nothing under them (``nothing fails
under the pending row ptf_lane:slack:hold/func/FF: remove the row``) and because its figures
differed from runs/signoff.csv; the rows were removed (commit 11f6650) and the run above renewed
the lane's rows of runs/signoff.csv.

What the lane's skew is made of now
-----------------------------------

The register clock arrivals of the final database at SS, func constraints, extracted parasitics
(``GROUPS_STAGE=6_final GROUPS_SPEF=1 openroad -no_init -exit scripts/clock_groups.tcl``, the
record's analysis committed as scripts/clock_groups.tcl; the probes above ran the same procedures
on the global routes): core_clk 235.4 to 313.3 ps; the 196 gate groups have a mean spread of 5.2
ps and lie between 235.4 and 273.6 ps; the 1,834 ungated registers lie between 258.6 and 313.3 ps,
the leaves near x = 178 to 195 um at 258.6 to 262.8 ps, those at the lane's ends (x = 10 to 84 um
and 237 um) at 287.7 to 297.6 ps, and one register of clkbuf_leaf_4_core_clock_regs at 313.3 ps,
24 ps after its leaf's other registers. So the gated groups come early against the ungated ones,
and the ungated tree reaches the lane's ends about 30 ps after the leaves near x = 180 um. The
tree-only probe of the same settings had read 58.4 ps on its global routes (243.8 to 302.2 ps):
the probe leaves out the stage's repair, the legalization of its delay cells and the later
stages, and its earliest registers came 8 ps later and its latest 11 ps earlier than on the final
database, so a probe's spread is a lower bound here, by about 20 ps.

Two balances were probed on the tree's global routes (as above):

- Gated branch balance, as the top's tree stage does it: delay buffers (BUFx4) ahead of each
  early gate's clock pin until its registers' mean is within 5 ps of the ungated registers'
  mean. 205 delay buffers in two rounds; the core_clk spread on the global routes fell from 58.4
  to 50.7 ps (261.6 to 312.3 ps), all of it then within the ungated registers.
- Ungated leaf balance: delay buffers ahead of each early leaf of the ungated tree up to the
  latest leaf's mean. It did not converge: each buffer loads the shared net above it and moves the
  latest leaf later (263.6, 277.0, 332.4 ps in three rounds, 2,992 buffers in the third), so the
  probe was stopped. A balance of the ungated leaves by threshold swaps of the leaf buffers, which
  change no load, is the next thing to try.

Neither balance is in the flow yet.

The top's clock tree on this lane
---------------------------------

``make top-cts NUM_CORES=8 TOP_BACKEND_CORES=8 LANE_ECO=swap TOP_ECO=swap`` in the same build
folder at commit 11f6650 (the top's placement kept from record 017, whose inputs are the same),
on this lane's views of its routed database, with the tie cells split (``Inserted 12 tie
TIEHIx1_ASAP7_75t_L instances``, ``Inserted 13 tie TIELOx1_ASAP7_75t_L instances``)::

    after the tree, SS, core_clk: top registers 447.9 to 538.6 ps, lane pins 224.3 to 224.6 ps, lane registers 448.1 to 523.9 ps, SRAM pins 457.8 to 495.6 ps, insertion 538.6 ps, skew 90.7 ps
    after the tree, FF, core_clk: top registers 296.2 to 371.9 ps, lane pins 159.1 to 159.4 ps, lane registers 317.8 to 374.6 ps, SRAM pins 301.0 to 334.7 ps, insertion 374.6 ps, skew 78.3 ps
    after repair, SS: setup 20.4 ps, TNS 0.0 ps, hold 24.2 ps
    after repair, FF: setup 156.8 ps, TNS 0.0 ps, hold -13.5 ps

Against record 017's first lane (102.0 ps at SS and 94.5 ps at FF after the same stage) the
lanes' registers span 75.8 ps at SS, not 97.4. The top's global route, detailed route and
sign-off on this lane have not run.
