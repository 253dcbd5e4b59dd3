Build from an empty folder with five chains a partition
=======================================================

``make -j2 signoff NUM_CORES=8 TOP_BACKEND_CORES=12 LANE_ECO=swap TOP_ECO=swap SIGNOFF_RECORD=--record``
in the build folder of a clean clone, begun empty at commit b6031cc and carried on as commits
landed: d3e544e (the top's global-route stage, below) before that stage ran. The lane's route
hold margin went to 15 ps (commit 34060c6) after the lane's first pass and back to 10 ps (commit
b479b07) once its global route had been judged, so the lane stages that the build keeps are
those of the first pass, whose inputs are the same at b479b07. The top's detailed route was
stopped after 28 minutes to give the lane's second pass the cores, so this record ends at the
top's global route; the build goes on from there.

The lane, first pass
--------------------

Stage times at 8 threads: clock tree 1,265 s, global route 1,238 s, detailed route 3,502 s,
threshold swaps 300 s, fill 4 s, final 23 s. The chains kept by clock gate within one 3 um column
(record 016) were judged here for the first time past placement.

.. list-table::
   :header-rows: 1

   * - ptf_lane
     - Record 014 (four chains, serpentine order)
     - This build, first pass
   * - Clock tree stage: hold buffers (RSZ-0032)
     - 6,109
     - 434
   * - Clock tree stage: cells, area
     - 34,437, 5,945.3 um²
     - 33,168, 5,882.8 um²
   * - Global route: hold at FF before repair
     - -37.4 ps
     - -39.5 ps (3,239 endpoints)
   * - Global route: usage, overflow
     - not in record 014
     - 38.88%, 0
   * - Global route: cells, area after repair
     - 39,002, 6,232.2 um²
     - 38,087, 6,190.8 um²
   * - Detailed route
     - 4,725 s, 0 violations
     - 3,502 s, 0 violations
   * - Threshold swaps
     - 87 cells
     - 154 cells, 5 hold endpoints left under 0 at FF
   * - Final: setup SS, hold FF
     - +23.1 ps, +3.0 ps
     - +23.0 ps, -1.5 ps
   * - Final: core_clk skew at SS, clock pin slew at TT
     - 68.6 ps, 47.4 ps
     - 81.3 ps, 39.0 ps
   * - Sign-off: cell area (core 9,146.6 um²)
     - 6,205.4 um²
     - 6,164 um²

The clock tree stage's hold repair fell from 6,109 buffers to 434, but the repair on the global
routes gave most of it back: the route's hold repair pads the same scan paths once their wires are
known, so the lane's area after the global route is only 0.7% below record 014's.

Sign-off of the first lane (``signoff run signoff/ptf_lane.toml``, 8 jobs)::

    FAIL  slack        28 of 30 items passed, 139 s
            fail hold/func/FF: -0.001451 ns (at least 0), u_deskew/g_entry[15].data[34]$_DFF_P_/QN to u_deskew/g_entry[43].data[34]$_DFF_P_/SI; 5 of 19886 endpoints miss, by 0.005019 ns in all
            fail hold/shift/FF: -0.001451 ns (at least 0), u_deskew/g_entry[15].data[34]$_DFF_P_/QN to u_deskew/g_entry[43].data[34]$_DFF_P_/SI; 5 of 19900 endpoints miss, by 0.005019 ns in all
    SIGNOFF FAIL ptf_lane (not signed off): 26 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every other check passed, among them drc, lvs, electrical, corners, ir, mutants and coverage.

The lane's five hold misses
---------------------------

All five are scan paths between two deskew entries, each a launch flop, one delay cell and the
next flop's SI pin (at FF: launch clock 174.5 ps, capture clock 226.7 ps)::

    u_deskew/g_entry[15].data[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   39.36
    u_deskew/hold6403/Y (HB1xp67_ASAP7_75t_R)                      16.74
    u_deskew/g_entry[43].data[34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    slack (VIOLATED)                                               -1.45

The swaps had already taken the launch flop and the delay cell to RVT, the slowest threshold, so
they had nothing left to slow. Three other mends were tried on copies of the first lane:

- The capture flop to another threshold (a session at FF on the final database): SLVT made the SI
  hold worse at all five (-2.4 to -1.4 ps), and RVT too (-3.7 to -1.1 ps).
- Delay cells with a route that keeps the other nets' wiring (12 endpoints under 3 ps in func and
  shift at FF, 12 cells, the nets within 2 um of them routed again with the incremental route of
  record 016): 2,431 of 37,393 nets were routed again, and the detailed route read 18,520
  violations after its first iteration (shorts and end-of-line spacing on M2 to M4 among the kept
  wires). It was stopped. This is the fourth such route that did not converge.
- The ECO stage that routes every net again (LANE_ECO=1) was not run: its route moves hold at FF
  by 9 to 18 ps at the 1st and 0.1th percentile, which is why it pads to 12 ps, and at that margin
  record 010's ECO stopped in its route.

With the chains kept by clock gate, some 3,200 scan endpoints are padded on the global routes to
just over the 10 ps margin, and the extraction's spread at FF takes a few of them under 0 with no
threshold left to trade. A route hold margin of 15 ps (commit 34060c6) was judged on the global
routes of a second pass and dropped:

.. list-table::
   :header-rows: 1

   * - First repair round on the global routes
     - 10 ps (first pass)
     - 15 ps (second pass)
   * - Hold endpoints under the margin at FF
     - 3,239
     - 4,698
   * - Hold insertions, area added
     - 528, +4.6%
     - 1,001, +7.0% (RSZ-0064, not all within the margin)
   * - Legalization: displacement, wire length
     - 8,958.8 um, +4%
     - 18,911.1 um, +9%
   * - Incremental global route after the round
     - within the stage's 1,238 s
     - not done after 45 minutes; stopped

So the five misses stay open (signoff/pending) at their first-pass figures. Their cause is the
spread of the lane's gated clock subtrees on the routes (below), which sets how much hold delay
the scan paths between two deskew entries need and how far extraction moves it.

The top's global-route stage
----------------------------

The clock balance on the global routes had not reached its repair rounds in record 016. Run again
on record 014's clock tree database with the current scripts (4 threads), it stopped after the
balance::

    clock balance on the global routes: 742 swaps
    [ERROR EST-0104] inconsistent parasitics state

The same error came on the lane's clock tree database after five swaps of clock buffers and a
global-route estimate, and went away with an estimate from placement ahead of the global-route
estimate. The stage now does that (commit d3e544e), and the probe then ran to its end in 4,612 s:

.. list-table::
   :header-rows: 1

   * - Record 014's tree, global routes
     - Setup SS
     - Hold FF
     - Top's own sinks at SS (registers and SRAM pins)
   * - Global route
     - +35.5 ps
     - -88.5 ps
     - not reported
   * - After the clock balance (742 swaps)
     - -5.9 ps
     - -70.6 ps
     - 500.6 to 606.3 ps
   * - After three repair rounds (123 hold buffers)
     - +10.2 ps
     - +6.2 ps
     - 499.0 to 604.7 ps

The rounds ended with 9 slew violations, the same count in two rounds running.

The top on the first lane's views
---------------------------------

The top's placement held every port buffer beside its pin (``port buffers: 2218 fixed beside
their ports, the farthest 1.8 um from its pin``) and stitched three top chains of 1,948 to 1,949
flops. Its clock tree stage (1,531 s) and global-route stage (5,103 s, 12 threads) then ran on the
first lane's routed views, which the build keeps. Core clock arrivals at SS and FF, ps (lane registers from the lane view's
clock tree paths):

.. list-table::
   :header-rows: 1

   * - Stage
     - Top registers
     - SRAM pins
     - Lane registers
     - Skew
   * - After the tree, SS
     - 447.9 to 539.6
     - 454.7 to 496.5
     - 437.6 to 535.0
     - 102.0
   * - After the tree, FF
     - 296.2 to 372.5
     - 304.5 to 335.0
     - 303.8 to 390.7
     - 94.5
   * - Global route, after the balance (525 swaps) and the repair, SS
     - 510.5 to 591.5
     - 543.7 to 589.0
     - 442.8 to 543.3
     - 148.7
   * - Global route, after the balance and the repair, FF
     - 324.6 to 427.6
     - 340.9 to 395.7
     - 308.4 to 397.8
     - 119.2

The tree stage ended at setup +21.2 ps at SS and hold -12.2 ps at FF (3,231 hold buffers). On the
global routes the repair rounds ended at setup +15.7 ps at SS and hold -0.7 ps at FF with 20 slew
violations, two rounds alike (``RSZ-0064 Unable to repair all hold checks within margin``); the
route had 13.88% usage and no overflow after 10 extra iterations. On record 014's build the top's
registers came 40 to 56 ps earlier once extracted than on its global routes, so the skew on these
routes overstates the extracted one. The top's detailed route was stopped after 28 minutes, so
its extracted skew, port slews and clock-pin slew are not measured yet.

The lane's own core clock skew
------------------------------

The first lane's core_clk skew, 81.3 ps at SS on its final database against 68.6 ps in record 014,
leaves the top about 19 ps of the 100 ps that the chip must hold across all levels. A session on
the first lane's final database and extraction (SS) gave each clock gate's registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate clock pins
     - Registers after the clock tree stage (placement estimate)
     - Registers on the final database (extracted)
   * - u_queue entries (4 gates of 128)
     - 160.6 to 160.8
     - 232.6 to 241.6
     - 235.4 to 245.5
   * - u_deskew entries (50 gates of 128)
     - 142.6 to 154.3
     - 228.0 to 252.0, 14 to 18 ps within a gate
     - 223.8 to 305.1, 20 to 74 ps within a gate (g_entry[4] 231.2 to 305.1)
   * - Ungated registers (1,834)
     - none
     - 230.7 to 263.8
     - 244.6 to 293.4

The clock gates' own arrivals hardly move; the spread grows inside the deskew entries' subtrees,
whose 128 registers each run across the lane's width. A probe of the clock tree stage on the same
placement (4 threads) read 44.0 ps after the tree builder, 49.4 ps after the leaf split and 46.4 ps
at the end of the stage, all on the placement estimate (clock wires at M5's resistance), so the
routed leaf wiring, not the stage, doubles the spread. The global routes do not predict it either: the first lane's global-route database, routed again
and estimated from its routes, read 227.9 to 340.8 ps (112.9 ps against 81.3 extracted), with the
gates' spreads about right on average (41.7 ps against 37.2) but up to 40 ps off for a single gate
(g_entry[10]: 250.2 to 330.3 ps there, 242.0 to 290.2 extracted), so a balance of the lane on its
global routes, as the top's is made, would chase the estimate. Routed globally straight after the clock tree stage, before the route's hold cells, the same
lane read 84.7 ps and a mean spread of 36.5 ps a deskew gate on the global-route estimate, within
3.4 ps and 0.7 ps of the extraction, so the spread comes with the routes of the tree itself. Two
probes of the clock tree stage (same placement, 4 threads), each judged that way, changed the
tree builder's clustering:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Clock buffers
     - Hold buffers, hold at FF after the stage
     - Skew at SS, global routes
     - Spread within a deskew gate, mean and worst
   * - Clusters of 20 sinks within 30 um (the flow)
     - 1,210
     - 434, +6.0 ps
     - 84.7 ps
     - 36.5 ps, 70.2 ps
   * - Clusters within 15 um
     - 1,211
     - 1,745, -22.5 ps
     - 83.8 ps
     - 34.1 ps, 68.4 ps
   * - Clusters of 10 sinks
     - 1,310
     - 3,631, -23.0 ps
     - 85.2 ps
     - 34.1 ps, 59.9 ps

Neither moves the skew, so the leaves' size is not the cause, and both cost hold. The tree below
each deskew gate has one level: the gate's root buffer (at x = 107 to 109 um for g_entry[4],
[10] and [47]) drives 17 to 24 leaf buffers on a single net from x = 45 to 175 um, leaf-split
twins included. That net's branches to the far leaves are some 65 um long each way, which the
placement estimate prices as M5 wire and the routes do not, so a second level below the gate, or
repeaters on those branches, is the next thing to try, judged on the tree's global routes. A further probe (same placement) gave every
clock net a rule of double width and spacing on M2 to M5 after the tree: its global route still
had overflow after 116 extra iterations, the router having dropped the rule on 65 clock nets to
relieve it (GRT-0273), and it was stopped, so that rule does not fit the lane as it stands.

Hand-off views with the derates
-------------------------------

``make handoff``'s port comparison (record 016) found the Liberty views optimistic, because
write_timing_model leaves out the derates and gives each output one late table. The views are now
written in one session a level and corner from SDF: the session's delays are written, scaled by
the constraints' derates (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM), annotated
back (the session stops unless every arc is annotated and the worst slacks equal the derated ones
within 0.01 ps), and write_timing_model writes the model from them; each output table is then set
to the session's own late or early arrival at the load the level was timed with, in a late view
and an early view (``<level>_<corner>_early.lib``, read with ``read_liberty -min``). On record
015's final databases, copied, at 2 threads (worst optimism in ps, input setup / input hold /
output late / output early):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Views of commit b6031cc
     - Views written from SDF, with an early view
   * - ptf_lane, SS
     - 31.9 / 31.8 / 25.8 / 52.2
     - 0.0 / 0.0 / 0.0 / 0.0
   * - ptf_lane, FF
     - 19.6 / 18.1 / 17.6 / 29.6
     - 0.4 / 0.0 / 0.0 / 0.0
   * - ptf_top, SS
     - 30.3 / 27.9 / 15.2 / 82.3
     - 0.0 / 0.0 / 0.0 / 0.0
   * - ptf_top, FF
     - 18.8 / 17.5 / 10.0 / 46.6
     - 0.0 / 0.0 / 0.0 / 0.0

The top compares 2,158 input and 2,118 output arcs, since its scan ports are under exceptions in
func. The 0.4 ps is one non-unate arc (an XNOR gate behind cfg_lane_id[0]), for which write_sdf
gives one value an output edge. A view written without the scaling fails the comparison (824 arcs
over the tolerance, worst 31.9 ps), as does the late view used as the early one. Off the timed load
and slew the views keep only the library's slope, and the input checks stay scalar: on the lane at
SS, 40 fF of load made output late up to 9.3 ps optimistic and 80 ps of input slew made input setup
up to 27.4 ps optimistic. TT views are written and read back but not compared. The lane's views that the top's build reads
(flow/backend/views.tcl) are unchanged: they read the SPEF after the constraints, and the same
session with the SPEF first wrote the lane's output tables at SS 23.2 to 30.0 ps higher (dsk_marker
410.0 against 380.0 ps at 1.44 fF), with the same timing report in both orders. ``make handoff``
itself has not run as one make call, since it needs a complete build; its view, read-back and
comparison targets were run one by one.

The top's route, swaps and sign-off
-----------------------------------

The build went on from the top's global route with the first lane as it stands (its sign-off
above). Detailed route at 10 threads: 7,605 s, 0 violations (peak 25.9 GB). The threshold swap
stage stopped twice in OpenSTA on one setup path of the top, line_req into
u_frame_reader/request$_DFF_P_/D (-2.7 ps at SS): reading the points of that path, as the path
enumeration over all endpoints returned it, asserted in Path::prevArc, and after the slew swaps
of the same session reading its endpoint crashed in Properties::getProperty. Found again alone by
its endpoint the path read its 12 points in a separate session. The setup step and the recheck
now take their cells from each pin's setup slack and read no path object (commits 40ae48f and
5c550f0, cherry-picked onto this build's checkout at ce5188e; the lane's swap database was kept
from its first pass, whose inputs differ only in that script). The stage then ran in 499 s at 8
threads: 90 swaps (80 for hold, 4 for setup, 3 for slew, 1 clock buffer back for clock-pin
slew at TT, 2 undone at the recheck), setup +25.0 ps at SS; 7 hold endpoints at FF and 1 at TT
were left under 0 with no slower twin on their paths. Fill 31 s, final 53 s.

Final report (func constraints, extracted): setup +25.1 ps at SS, +97.8 ps at TT, +139.2 ps at FF;
hold +6.0 ps at SS, -0.1 ps at TT, -9.3 ps at FF; 44,480 cells; SLVT 1.29%.

Sign-off of the top without the decks and the function group, ``signoff run
signoff/ptf_top.toml -D lane_views=build/ptf_lane/pnr/views --only timing,layout -j 8`` (drc,
lvs and the function and logic groups left out, to give the cores to the lane's sign-off), in
6,057 s::

    N/A   antenna      the kit has no antenna rules
    PASS  power        13 of 13 items passed, 1816 s
    PASS  placement    4 of 4 items passed, 2010 s
    PASS  parasitics   3 of 3 items passed, 2714 s
    FAIL  electrical   7 of 13 items passed, 2715 s
    FAIL  slack        32 of 36 items passed, 2715 s
    PASS  corners      11 of 11 items passed, 2715 s
    PASS  grid         7 of 7 items passed, 3018 s
    PASS  macros       11 of 11 items passed, 4098 s
    FAIL  clocks       13 of 14 items passed, 4919 s
    PASS  exceptions   3 of 3 items passed, 4920 s
    PASS  constrained  19 of 19 items passed, 4922 s
    PASS  sdc          32 of 32 items passed, 4927 s
    PASS  ir           2 of 2 items passed, 5388 s
    PASS  routing      6 of 6 items passed, 6057 s
    figures: die_area_um2=1.6861e+05 core_area_um2=1.6677e+05 cell_area_um2=5976.1 wire_length_um=1.0264e+06 power_mw=235.5 period_ns=0.94118 setup_slack_ns=0.02505 hold_slack_ns=-0.009252 timed_endpoints=30628 exceptions=19 excepted_endpoints=1076 max_delays_ns=0.7 multicycles=3
    SIGNOFF FAIL ptf_top (not signed off): 11 passed; failed: slack, clocks, electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record

    fail slew/func/SS: 19 pins over; worst u_lane_0/cfg_lane_id[0] 1.112 ns (at most 0.32), u_lane_0/cfg_lane_id[1] 1.112 ns (at most 0.32)
    fail hold/func/TT: -8.1e-05 ns (at least 0), u_frame_reader/read_address[62]$_DFF_P_/QN to u_bank_crossbar/g_write[1].address[7]$_DFF_P_/SI; 1 of 15520 endpoints miss, by 8.1e-05 ns in all
    fail hold/func/FF: -0.009252 ns (at least 0), u_bank_crossbar/g_write[4].data[112]$_DFF_P_/QN to u_bank_crossbar/g_write[1].data[26]$_DFF_P_/SI; 7 of 15520 endpoints miss, by 0.02099 ns in all
    fail pending/slew/*/TT: nothing fails under the pending row ptf_top:clocks:slew/*/TT: remove the row

The slack fails are the same in shift (hold at TT and FF, the same paths). From the report: clock
pin slew at TT 56.1 ps (at most 60) on u_bank_crossbar/g_write[7].address[5], 0 of 5,847 pins
over, so the clocks check failed only on record 015's pending row having nothing under it; core
clock port skew at SS 30.4 ps (at most 47.1); static drop 1.160% on VDD and 0.996% on VSS (at
most 1.5%); power 235.5 mW at TT on the workload.

The slew fails are the same in both modes at SS, TT and FF: the 19 pins are the lanes' constant
cfg_lane_id inputs, which synthesis ties to one TIEHI and one TIELO cell for all eight lanes (12
loads each across the lane stack), now over the input slew limit that the lane views carry since
record 016. The clock tree stage now gives each tie cell's loads a tie cell of their own (commit
35297ac; 25 cells of one load each on this placement). None of the ahb_hwdata port buffers of
record 015 is over the limit: the port buffers held beside their pins (record 016) met it, and the
clock-pin slew at TT of record 015 (95.9 ps) is met.
The hold misses are scan paths between the write registers of two crossbar gates, as the lane's
were between deskew entries; the swaps found no slower twin on them.

Own checks on the final levels of this build (``make clock-report flat-timing ...``, in the
build's checkout, 6 threads)::

    core_clk at SS, from the core_clk port (ps)
    group     pins   earliest  latest  spread
    ptf_top   4877   465.3     556.7   91.4
    sram      16     467.2     553.6   86.4
    u_lane_0  8746   442.2     523.6   81.3
    u_lane_7  8746   433.6     514.9   81.3
    all       74861  433.6     556.7   123.1
    FAIL core_clk SS: skew 123.1 ps over 100 ps
    core_clk at FF: ptf_top 298.4 to 396.9, sram 299.5 to 363.3, lanes 301.5 to 387.8, all 98.5
    lane_rclk: 35.4 ps at SS and 25.8 ps at FF in every instance

(lanes 1 to 6 lie between u_lane_0 and u_lane_7). Against record 015 (119.8 ps at SS, the top's
own registers 431.3 to 551.2 ps) the top's registers now span 91.4 ps at SS, not 119.9, after the
balance on the global routes, and the core clock's skew at FF meets the 100 ps; at SS the top's
spread and the lanes' own 81.3 ps, offset by 32 ps, make 123.1 ps.

Flat timing (``make flat-timing``, both netlists with their extractions)::

    mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)
    func   SS      4.9             0.0             -1.6           -6.6
    func   FF      138.3           0.0             -9.3           -82.0
    shift  SS      4182.2          0.0             20.1           0.0
    shift  FF      4393.0          0.0             -38.3          -27601.9

Against record 015: the func setup miss on the scan input ports (-47.9 ps) and the shift hold miss
into the lanes' reset synchronizers (-139.1 ps at SS, -148.4 ps at FF) are gone. Func hold at FF
is the top's crossbar miss of its sign-off (-9.3 ps) and, inside the lanes, the first lane's own
miss (-1.5 ps, u_deskew/g_entry[43].data[34]). Shift hold at FF misses on the top's line_data
output ports (-38.3 ps at line_data[673], all 20 listed endpoints line_data), which the top's
own sign-off passes. The output budgets count from the mean test_clk arrival (at_mean_arrival),
which flat timing takes over the registers of both levels; that this moves the reference is a
likely cause, not yet checked.

floorplan-final: the lane 12 of 13 (utilization 67.7% of the core routed, at most 65%), the top
24 of 24, chains of 1,983 to 1,984 flops a lane and 1,948 to 1,949 at the top (within 2%).

Scan shift: the lane alone 5 of 5 chains; the top with its lanes 43 of 43 chains, 85,189 flops,
2,112 shift cycles (``SCAN SHIFT PASS``). Gray-bus report: worst 112.8 ps between bits and 213.4
ps from source at SS, ``gray: PASS``. SLVT share: lane 3.82% of 37,168 cells, top 1.29% of
44,480, all levels 3.49% of 341,824, all passing. The floorplan check on the placed databases
passes at both levels.

Not done
--------

- The top's drc, lvs and function checks on this build (left out of its partial sign-off run).
- A fix of the lane's routed clock spread, which this record finds to be the cause of the lane's
  hold misses, of much of its hold padding and of its share of the core clock skew: record 018.
