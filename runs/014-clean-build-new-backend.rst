Build from an empty folder on the new back end
==============================================

``make -j2 signoff NUM_CORES=8 TOP_BACKEND_CORES=12 LANE_ECO=swap TOP_ECO=swap SIGNOFF_RECORD=--record``
in the build folder of a clean clone, begun empty at commit cdf2809 and carried on as commits
landed. A stage reruns when the content of its inputs changes, so each stage below ran once, on
the inputs named with it. Synthesis and placement of both levels ran at cdf2809; every later lane
stage has the same inputs at cdf2809 as at the last commit of this record. The top's clock tree
changed before its clock tree stage ran (commit 763c8c7, the gated branch balance and SRAM feed
buffers below), and its repair rounds' stop before its global-route stage ran (e0879da).

The lane
--------

Stage times at 8 threads: clock tree 1,272 s, global route 1,252 s, detailed route 4,725 s,
threshold swaps 412 s, fill 5 s, final 28 s.

- Clock tree (after its repair, estimated parasitics): setup +13.2 ps at SS, hold +17.5 ps at SS
  and +5.9 ps at FF.
- Global route: -40.7 ps setup at SS and -37.4 ps hold at FF before repair; one repair round
  ended at setup +11.3 ps at SS, hold +8.9 ps at FF, no pin over a slew or capacitance limit.
- Detailed route: 0 violations after 12 optimization iterations.
- Threshold swaps: 87 cells (2 for slew, 11 faster twins on setup endpoints under 5 ps, 74 slower
  twins on hold paths: 69 in func and 5 in shift at FF); 10 pins over the slew limit and setup
  -12.8 ps at SS before them, none over and +23.6 ps after. No hold swap was undone.
- Final report (func, extracted): setup +23.1 ps at SS once the report read the SPEF ahead of the
  constraints (commit 01e3731; -1.5 ps on dsk_restart before, where at_mean_arrival picked its
  reference on estimated parasitics); hold +19.0 / +9.1 / +3.0 ps at SS / TT / FF; core_clk
  insertion 308.1 ps and skew 68.6 ps at SS; lane_rclk 174.9 ps and 32.0 ps; clock pin slew
  47.4 ps at TT; 38,083 cells, 3.69% SLVT.

Sign-off run of the lane (``signoff run signoff/ptf_lane.toml``, 8 jobs), twice: the first
read FAIL only because the lane's three pending rows (hold in func at FF, hold in shift, slew)
had nothing under them; with the rows removed (commit e0879da) the second read

    SIGNOFF PASS ptf_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +23.6 ps at SS, hold +3.0 ps, 40,076 timed endpoints, cell area 6,205.4 um², wire
length 250,501 um, power 12.40 mW. The own floorplan check on the final database reads 68.1% of
the core against 58% (pending, partition_utilization).

The top's clock tree
--------------------

Probes of the top's clock tree stage on record 011's placement (4 threads, record 011's routed
lane views), each from the same placed database:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Top registers at SS after the tree
     - core_clk skew SS / FF after the tree
     - Setup / hold after the stage's repair
     - At global route, after its repair rounds
   * - as in record 011
     - 453.3 to 560.5 ps
     - 111.5 / 90.9 ps
     - SS -14.1 ps; FF hold -20.3 ps
     - SS setup +5.2 ps, FF hold -18.8 ps (u_frame_reader/request, shift); skew 120.7 ps at SS
   * - gated branches balanced to the ungated registers, SRAM feeds on the wire (A)
     - 465.4 to 561.4 ps
     - 112.4 / 80.0 ps
     - SS -35.4 ps; FF hold -6.7 ps
     - SS setup -17.0 ps, FF hold -9.3 ps; 2 SRAM clock buffers over the slew limit; skew 115.2 ps
   * - the same with a feed buffer beside each SRAM's feed (B, commit 763c8c7)
     - 468.5 to 544.7 ps
     - 95.7 / 69.9 ps
     - SS -36.0 ps; FF hold -14.4 ps
     - SS setup +10.2 ps; FF hold -0.2 ps after one round, -14.8 ps after two; 8 clock buffer
       inputs over the slew limit; skew 141.7 ps at SS

The SRAMs' feeds put the ungated registers 37 ps later at SS in A (their wires load the
ungated tree); B keeps them off it. The worse setup after the stage's repair in A and B is on the
top chain tails into the lanes' scan_in pins (-20.5 ps against -11.8 ps). B went into the build.

At global route B reads worse than its clock tree stage promised. The net under
u_read_rotation/g_capture[1]'s clock gate (clknet_0, a BUFx16f driving 16 level-4 buffers and 5
far-side copies over 80 by 90 um, 57.7 fF of wire) reads 100 ps of wire delay and 331 ps of slew
at its far loads on the global routes, against 27 ps and 109 ps in A with the same placement of
those cells; its registers then arrive up to 607 ps at SS. A global route of the clock tree
stage's database alone gives the same (360 ps), so it comes with the first route, not with the
repair rounds. repair_clock_nets at 150 um took the slew to 335 ps. Not traced further in
this record; a split of such wide clock nets was probed (below).

Read on the build's global-route database (5_1_grt, global-route parasitics, SS), the gated
branches that the clock tree stage balanced to within a few picoseconds of the ungated
registers (497.8 ps) spread again: u_read_rotation/g_capture[1] 580.0 ps (the net above),
g_capture[5] 544.0 ps, g_capture[3] 532.5 ps and u_bank_crossbar/g_write[4] 538.6 ps, while
the ungated registers span 471.4 to 537.6 ps. The clock tree stage estimates clock wires at M5's
resistance, and the global router lays these branches, inside the SRAM field, elsewhere; the
balance made on the estimates does not hold on the routes.

A probe that split each clock net whose loads are all clock buffers and span more than 120 um
(6 nets, clknet_0 of u_read_rotation/g_capture[1] among them) into two halves behind a buffer
each, in the clock tree stage, removed every clock pin from the slew violators of a global route
of that stage's database, but the top's registers still spanned 474.2 to 590.8 ps at SS there, and
the stage's own repair ended at SS setup -44.6 ps and FF hold -38.2 ps. It is not in the flow.

A global route of the build's clock tree stage with the clock nets held to M5 to M7 (the clock
tree stage estimates clock wires at M5's resistance; the flow routes them on M4 to M7) read top
registers 476.5 to 591.8 ps at SS and skew 137.7 ps, against 476.5 to 603.0 ps and 149.1 ps with
M4 to M7, and 324 ps of slew on the worst of the clock buffer inputs above, against 361 ps. Not in
the flow either.

The top in the build
--------------------

The top's synthesis and placement ran at cdf2809 and came out the same as record 011's (its
clock tree stage read the same arrivals as the probe on record 011's placement, to the tenth of a
picosecond). Its clock tree stage ran at 763c8c7 with 12 threads, on the lane's routed timing
views (views of 5_2_route), and read after the tree: top registers 468.5 to 544.7 ps at SS, lane
registers 449.5 to 534.1 ps, SRAM pins 478.9 to 506.3 ps, insertion 544.7 ps, skew 95.2 ps at SS
and 75.3 ps at FF; after its repair setup -36.6 ps at SS and hold -14.5 ps at FF.

Its global-route stage began at 763c8c7, whose repair rounds ended on a round that left the worst
hold no better by a picosecond. A probe of that stage ended its rounds so at FF hold -14.8 ps after
-0.2 ps in the round before (the second round's slew repair made hold worse), so the stage was
stopped four minutes in and run again at e0879da, whose rounds end only on a round that changes
neither the worst hold nor the slew count:

- global route: setup +7.2 ps at SS, hold -56.7 ps at SS and -91.2 ps at FF;
- round 1: setup +10.3 ps, hold +9.8 ps at SS and +2.5 ps at FF, 9 slew violations;
- round 2: hold +12.0 ps at SS and +10.0 ps at FF, 9 slew violations;
- round 3 changed nothing, and the rounds ended. u_frame_reader/request, at -18.8 ps in shift
  at FF in record 013's probes, no longer misses;
- the 9 slew violations are the clock buffer inputs under u_read_rotation/g_capture[1]'s clock
  gate described above (323.6 to 371.4 ps against 320 ps), which repair_design leaves alone;
- core_clk after the rounds: top registers 471.4 to 607.1 ps at SS, lane registers 455.4 to
  547.8 ps, SRAM pins 475.1 to 528.1 ps, insertion 607.1 ps, skew 151.7 ps (FF: 127.6 ps).

Its detailed route ran with 12 threads in 6,901 s to 0 violations: 20,636 after the first
iteration (38 minutes, against 46 minutes and 20,190 violations at 8 threads in record 011).

- Threshold swaps (424 s): 43 cells, 17 for slew and 26 for hold. 19 pins over the slew limit
  before, 4 after: the input buffers input24, input25, input26 and input28 of four ports (366.6
  to 385.2 ps), whose drivers are already the fastest twin. Setup +30.4 ps at SS before the hold
  swaps and +29.1 ps after the recheck. In shift at FF, u_ahb_reset_sync/stage[0] (D) is left at
  -2.4 ps, with no cell on its path that may take a slower twin.
- Fill 26 s, final 57 s, then GDS and the final report (func, extracted, the flow's own
  figures): setup +28.0 ps at SS, hold +22.8 / +12.0 / +3.1 ps at SS / TT / FF, 44,858 cells,
  1.96% SLVT, 0 router violations; core_clk top registers 431.3 to 551.2 ps at SS, lane
  registers 447.2 to 538.0 ps, SRAM pins 440.4 to 489.1 ps, insertion 551.2 ps, skew 119.8 ps at
  SS, 113.6 ps at TT and 112.0 ps at FF. On the extracted routes the clock reads less than on the
  global routes (insertion 607.1 ps, skew 151.7 ps there), and the clock buffer inputs under
  u_read_rotation/g_capture[1] are no longer over the slew limit.

The top's sign-off run began after the final report, with 12 jobs, and the working session ended
during it: the top has no sign-off figure of its own from this build, and the own checks of
``make signoff`` did not run.
