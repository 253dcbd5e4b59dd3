The lane with its ECO repairs sized on scaled wire values, and its sign-off
==========================================================================

Record 022's lane (commit 113630a) failed sign-off on two pins over the 320 ps slew limit at SS,
loads of a net that its slew ECO had made. Commit abe4be1 sizes the buffering of the ECO round's
repair and of the slew ECO's repair on 2.0 times the platform's signal wire resistance and 1.2
times its capacitance per micron (flow/backend/eco_settings.tcl gives the measured ratios), and
runs the slew ECO in passes, each on the extraction of the route before it
(flow/backend/eco_slew.sh, SLEW_PASSES, at most 3 repair passes and a counting pass). This record
builds the lane of commit abe4be1 on the RTL of commit 91ef7d8 from an empty build folder, signs
it off with ``--record``, and takes the top on it as far as the record says.

The build ran in a clone of the repository at commit 45a507c (whose only change over abe4be1 is in
signoff/pending) with its build folder outside the checkout:

``make -j2 lane-final lane-views-final build/ptf_top/pnr/5_1_grt.odb LANE_ECO=slew NUM_CORES=7
TOP_BACKEND_CORES=7 LANE_ECO_CORES=8``

The lane
--------

Stage times at 7 threads (8 for the ECO round): clock tree 936 s, global route 1,010 s, detailed
route 3,126 s (0 violations), threshold swaps 305 s, ECO round 2,102 s, slew ECO 102 s, fill 4 s,
final 23 s, GDS 9 s. The synthesized netlist (26,067 cells), the clock tree stage (``far sinks: 10
moved``, ``leaf split: 19 leaves split``, ``clock gate clones: 144``, after repair +21.3 ps of setup
and +22.5 ps of hold at SS, +6.0 ps of hold at FF) and the global route's repair (303 slew
violations, 583 buffers in 298 nets, 563 hold buffers, then 0 slew and 0 capacitance violations)
read as in record 022, whose lane these stages share.

- Threshold swaps: ``slew, pass 0: 21 pins over the limit``, ``slew: 2 swaps, 17 pins left over the
  limit``, ``setup: 9 swaps, worst 6.3 ps``, one hold swap in func at FF, ``threshold swaps: 12
  cells``; no hold endpoint under 0 in any of the six sessions.
- ECO round: ``eco: 0 listed hold endpoints under 0 ps, 17 slew and 0 capacitance violations``;
  the repair, sized on the scaled wire values (``signal wire rc scaled by 2.00 (resistance) and 1.20
  (capacitance) for the repair``), found 29 slew violations and inserted 29 buffers in 29 nets; the
  hold padding listed 873 endpoints and placed 853 delay cells, 0 endpoints left short of the
  margin; the route of every net stood at 21,456 violations at its 0th iteration and at 0 after
  its 10th.
- Slew ECO (eco_slew.sh): its first pass read ``slew eco: 0 slew and 0 capacitance violations on
  the extracted parasitics`` and passed the database on unchanged. The repair passes of the slew
  ECO were therefore not exercised on this lane.

Final report (the flow's func figures): setup +4.3 ps at SS, hold +29.7 / +16.7 / +7.8 ps at SS /
TT / FF, core_clk 302.3 ps of insertion and 57.6 ps of skew at SS, lane_rclk 170.0 and 27.3 ps,
clock pin slew 37.7 ps at TT, 36,523 cells, SLVT 4.61%, router 0 violations.

An earlier build of the same commit, in a build folder that was lost before it was recorded, read
other figures from the threshold swaps on (19 cells swapped, 11 slew pins into the ECO round, 882
delay cells, 36,554 cells, 6,363.1 um2 at sign-off, setup +7.3 ps at SS); signoff/pending at commit
45a507c carried its cell area. Its clock tree and global route had matched record 022's, as these
do; where the two builds first differ was not traced, since its logs were lost with it. The figures
of this record are from the build above, and its sign-off is the one recorded in
runs/signoff.csv.

Its sign-off
------------

``signoff run signoff/ptf_lane.toml -j 6 --record`` in the repository at commit 45a507c (its last check ended at 1,341 s),
reading the build above::

    PASS  electrical   13 of 13 items passed, 309 s
    PASS  slack        30 of 30 items passed, 310 s
    PASS  lvs          7 of 7 items passed, 188 s
    PASS  clocks       13 of 13 items passed, 853 s
    PASS  ir           2 of 2 items passed, 900 s
    PASS  drc          3 of 3 items passed, 1220 s
            note: the deck ran on 36 of the die's 100 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1341 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    figures: die_area_um2=9449.9 core_area_um2=9146.6 cell_area_um2=6360.9 wire_length_um=2.6421e+05
      power_mw=13.131 setup_slack_ns=0.006309 hold_slack_ns=0.007847 timed_endpoints=50490
      exceptions=19 excepted_endpoints=284 synth_cells=26067
    SIGNOFF PASS ptf_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its report (report.json) gives, among its items: ``slew/func/SS: 0 pins over; worst
u_deskew/place1990/A 0.2954 ns (at most 0.32)``, ``slew/func/TT`` of the clock pins ``37.673 ps (at
most 60)``, ``port_skew/func/SS/core_clk: 0.013405 ns (at most 0.047059)``, ``drop/VDD: 0.287 %
(at most 0.5), 2.01 mV`` and ``drop/VSS: 0.30729 % (at most 0.5), 2.15 mV``. The mutants'
survivors are those listed in runs/bench_mutants.rst (11 and 23 of all, 94 and 98 of control).

The record check is not applicable because the run wrote its figures to runs/signoff.csv
(``16 figures were written to runs/signoff.csv, not compared``). This is the first lane on the RTL
of commit 91ef7d8 that is signed off. Its cells fill 6,360.9 um2 of the 9,146.6 um2 core, 69.5%,
against the specification's 65% for a routed partition, an own check that sign-off does not make;
the pending row gives this figure.

The top
-------

The top's placement read the lane's placement views, and its clock tree and global route read the
timing views of this lane's routed database (5_2_route), as in record 022, whose top these stages
repeat: stage times at 7 threads, clock tree 1,619 s and global route 3,755 s (beside probes of the next section at 2 threads). From
the clock tree stage::

    after repair, SS: setup 22.3 ps, TNS 0.0 ps, hold 20.2 ps
    after repair, FF: setup 148.4 ps, TNS 0.0 ps, hold 9.2 ps
    after repair, SS, core_clk: top registers 467.2 to 550.0 ps, lane pins 224.3 to 224.5 ps, lane registers 457.1 to 531.3 ps, SRAM pins 484.2 to 520.6 ps, insertion 550.0 ps, skew 92.9 ps

From the global route stage (13.91% usage, no overflow)::

    global route, SS: setup 20.4 ps, TNS 0.0 ps, hold -17.9 ps
    clock, before, SS, core_clk: top registers 482.6 to 635.3 ps, lane pins 226.0 to 250.5 ps, lane registers 458.8 to 557.3 ps, SRAM pins 487.1 to 559.3 ps, insertion 635.3 ps, skew 176.5 ps
    clock balance on the global routes: 602 swaps
    after the clock balance, SS, core_clk: top registers 543.9 to 635.0 ps, lane pins 226.0 to 250.5 ps, lane registers 458.8 to 557.3 ps, SRAM pins 569.5 to 594.1 ps, insertion 635.0 ps, skew 176.2 ps
    repair round 3, SS: setup 17.4 ps, TNS 0.0 ps, hold 10.1 ps
    repair round 3, FF: setup 151.9 ps, TNS 0.0 ps, hold 6.1 ps
    repair check: 0 slew and 0 capacitance violations
    after repair, SS, core_clk: top registers 542.0 to 633.2 ps, lane pins 226.0 to 250.5 ps, lane registers 458.8 to 557.3 ps, SRAM pins 567.7 to 592.3 ps, insertion 633.2 ps, skew 174.4 ps
    after repair, FF, core_clk: top registers 350.0 to 448.3 ps, lane pins 160.3 to 182.6 ps, lane registers 322.6 to 398.9 ps, SRAM pins 357.4 to 392.8 ps, insertion 448.3 ps, skew 125.6 ps

These are record 022's figures at this stage to within 0.5 ps (its lane pins read 226.5 ps at the
earliest, from that record's lane views).

Where the global routes' core_clk skew comes from
-------------------------------------------------

scripts/top_clock_paths.tcl (new, run by hand) reads the clock tree database, times the top's own
4,877 core_clk registers at SS on the placement estimate that the tree stage balanced on, routes
the design globally as the global route stage does, times them again on the routes' estimate, and
prints the stages of the latest paths with each net's global route by layer. On this top
(runs/top_clock_paths_023.txt holds an excerpt):

- The top's registers spread over 467.2 to 529.1 ps on the placement estimate and 482.6 to 635.3
  ps on the global routes. The routes add under 30 ps to 3,691 registers, and 40 to 90 ps to 1,050,
  all of them in nine groups: the capture registers of u_read_rotation (g_capture[0] to [7], 128
  each but 19 in [5], each group 46.6 to 71.7 ps later on average) and u_bank_crossbar/g_write[5]
  (136 registers, 53.2 ps). One register, g_capture[3].word[67], alone on a far-side copy of its
  leaf buffer, comes 128.0 ps later, at 635.3 ps, and sets the latest arrival.
- The extra delay is on the gated branches' upper nets, which span the SRAM field's columns and
  channels: clknet_3_4_0_u_read_rotation/capture_clock[3] (a BUFx16f driving 7 leaf buffers over
  74.8 x 74.0 um) takes 117.4 ps from its buffer's input to its far leaf's input on the routes
  against 47.9 ps on the placement estimate, with 380 um of global route, 250 um of it on M5;
  clknet_0_u_read_rotation/capture_clock[0] (20 pins over 33.2 x 91.0 um, 313 um of route) adds 24
  ps; on the ungated core_clk tree, delaynet_2_core_clk (3 pins over 78.8 x 24.8 um, 241 um of
  route) adds 39 ps and clknet_1_1__leaf_core_clock (3 pins over 41.1 x 22.1 um, 180 um of route)
  adds 29 ps. The SRAMs block M1 to M4 over their 16.7 um columns, so a clock net across the
  field crosses them on M5 to M7; the routes of these nets are two to four times their pins'
  bounding boxes, where the tree stage's estimate takes a Steiner tree on M5's values.
- The balance on the global routes delays only the top's early branches (602 swaps of clock
  buffers to slower twins): the top's registers and SRAM pins close up to 543.9 to 635.0 ps, but
  the lanes are left out of it by design (their sinks come only 8 to 10 ps earlier from the global
  routes to extraction, against 40 to 56 ps for the top's, record 014), so their registers at
  458.8 to 557.3 ps stay the earliest sinks and the skew stays at 176.2 ps.

Record 020's top read 114.8 ps at this stage after its repair rounds (its registers up to 563.5
ps), and record 021's 151.0 ps before its balance (up to 601.4 ps): the tops placed from commit
2427b40 on are the first with a register past 600 ps here, but which change of their placement
moved the capture branches was not traced, and record 020's top was not probed. The mend that follows from
this trace, a clock tree for the capture registers whose upper nets do not cross the SRAM columns
or a repair of the late upper nets on the global routes ahead of the balance, has not been written
or tried.

Open after this record
----------------------

- The top on this lane: its detailed route, threshold swaps, final stage, sign-off and the own
  checks on both final levels.
- The core_clk skew on the top's global routes (174.4 ps at SS after the repair rounds), whose
  cause is traced above and not mended.
- The lane's routed utilization, 69.5% against the specification's 65% (record 020's lane read
  67.4%): the ECO round's 853 delay cells and 29 slew buffers come on top of the swaps-only lane's
  6,304.9 um2 of record 022; the growth from record 020's lane (6,136 um2 at its sign-off) to the swaps-only lane
  was not split by cause.
- Why the two builds of commit abe4be1 part from the threshold swaps on.
