The lane with far clock sinks moved, its straps shared between both ends, and a slew ECO
========================================================================================

Record 021's third lane (commit 639a7ad) left 10 pins over the slew limit and a 77.2 ps clock
edge at TT after its threshold swaps, and the lane before it failed sign-off on static VSS drop
at its east end. This record traces the three misses, changes the lane flow, and builds the lane
again on the RTL of commit 91ef7d8, in clones of the repository with their build folders outside
the checkout and without the locked limits beside them (sign-off's lock, rebuilt and record read
N/A there). The synthesized netlist, the floorplan and the pins are those of record 021's third
lane (their stamps matched); every stage from the power grid on was run again.

Causes, read on record 021's third lane
---------------------------------------

- Clock pin slew: u_deskew/next_data[0] (x = 175.7 um) hung on
  clkbuf_leaf_89_core_clock_regs_split at x = 106.6 um, 71.6 um away. The tree builder had put it
  in one cluster with u_marker_lock/out_data[114] and [119] (x = 42 um, 48 um from their leaf) and
  ten u_deskew/read_select registers at x = 97 to 101 um; the leaf split shared that cluster by x
  and put the far register's half at its mean. No other register of that lane stood more than
  30 um from its leaf.
- Slew: the 10 pins were loads of one deskew net, u_deskew/net2237 (BUFx6f, 22 loads, 153 um of
  wire: M2 10.7, M3 55.1, M4 47.0, M5 40.4 um). The extraction gives it 7.2 kohm, the platform's
  layer estimate about 4.2 kohm for those lengths; its far loads read 330.1, 325.2 and 332.5 ps at
  SS, TT and FF against the 320 ps limit, while its driver's output read 17.7 ps at FF. The
  repair on the global routes had held it under 224 ps (30% margin).
- IR (record 021's second lane): the 45 M5 strap pairs started 0.3 um from the west core edge, so
  3.9 um of rail lay east of the last pair, where the core clock mux stands.

Changes
-------

Commit c03a164:

- flow/backend/cts.tcl, FAR SINKS: after the tree, a register sink more than clock_far_sink
  (30 um, flow/backend/settings.tcl) from its leaf buffer moves to the nearest leaf buffer of the
  same root (nets clknet_leaf_N_ROOT, all plain buffers on one net), ahead of the leaf split.
- flow/backend/settings.tcl: the route's slew margin from 30% to 40%.
- flow/pnr/lane_pdn.tcl: the M5 strap offset from 0.3 to 2.03 um, which leaves about 2 um of
  rail beyond the outer pair at each end.

Commits 95c6ecb and 113630a: a slew ECO stage, flow/backend/eco_slew.tcl, after the ECO round
(``LANE_ECO=slew``): slew repair alone on the extracted parasitics of the ECO round's database,
no delay cell, and a route of every net.

The lane at commit c03a164, with the threshold swaps
----------------------------------------------------

``make lane-final lane-views-final NUM_CORES=14 LANE_ECO=swap``. Stage times at 14 threads: clock
tree 442 s, global route 329 s, detailed route 585 s (0 violations), threshold swaps 240 s, fill
3 s, final 20 s. The clock tree stage printed ``far sinks: 10 moved`` (among them
u_deskew/next_data[0] from 81.8 um to 4.9 um from its leaf, u_marker_lock/out_data[114] and
[119] from 60 um to under 5 um, and one clock gate of u_queue from 49.5 to 13.8 um), ``leaf split:
19 leaves split``, ``clock gate clones: 144``, ``shift clock: core side 254.5 ps, lane side
302.9 ps`` and ``after repair, SS: setup 21.3 ps ... hold 22.5 ps``, ``FF: ... hold 6.0 ps``. The
global route's repair found 303 pins over the 40% margin, and its first round ended at +6.0 ps of
setup at SS and +8.4 ps of hold at FF with no slew or capacitance violation. The threshold swaps
read ``slew, pass 0: 25 pins over the limit`` and ended at ``slew: 3 swaps, 19 pins left over
the limit``; no hold endpoint was left under 0 in any session.

Final report: setup +8.6 ps at SS, hold +26.1 / +11.9 / +3.3 ps at SS / TT / FF, core_clk 303.3
ps and 58.1 ps of spread at SS, lane_rclk 171.0 and 28.0 ps, clock pin slew 37.2 ps at TT (was
77.2), 35,641 cells, SLVT 4.74%.

Its sign-off, ``signoff run signoff/ptf_lane.toml -j 6`` at commit c03a164 (968 s)::

    FAIL  electrical   7 of 13 items passed, 222 s
            fail slew/func/SS: 19 pins over; worst u_deskew/place2196/A 0.3952 ns (at most 0.32), ...
            fail slew/func/FF: 19 pins over; worst u_deskew/place2196/A 0.3983 ns (at most 0.32), ...
            (and the same in shift; 16 pins at TT)
    PASS  slack        30 of 30 items passed, 224 s
    PASS  ir           2 of 2 items passed, 819 s
    PASS  drc          3 of 3 items passed, 872 s
    PASS  mutants      2 of 2 items passed, 968 s
    figures: die_area_um2=9449.9 core_area_um2=9146.6 cell_area_um2=6304.9 power_mw=13.115
      setup_slack_ns=0.0086 hold_slack_ns=0.001619 timed_endpoints=50490 ir_drop_pct=0.308 ...
    SIGNOFF FAIL ptf_lane (not signed off): 25 passed; failed: electrical, record

Static drop now reads 0.308% (2.16 mV) against 0.536% on record 021's second lane, and the die
meets its goal. The record check failed because the run was made without ``--record`` and its
figures differ from those that record 018's run wrote in runs/signoff.csv (cell area 6,304.9
against 6,172.7 um2, timed endpoints 50,490 against 40,360 since every register is timed in
shift, 19 exceptions against 20, wire length). The 40% margin did not keep the slew: the
detailed route again put a few deskew nets far over the global route's estimate (place2196's
input net at 395 to 398 ps).

The ECO round (commit c03a164, LANE_ECO=1)
------------------------------------------

``make lane-final lane-views-final NUM_CORES=8 LANE_ECO=1`` on a copy of that build. The six hold
lists (one session a mode and corner) listed 1,720 lines; the ECO read ``eco: 0 listed hold
endpoints under 0 ps, 19 slew and 0 capacitance violations``, inserted 28 buffers in 31 nets
(20% slew margin), padded 892 hold endpoints with 870 delay cells (12 ps margin; 2 endpoints left
short of the margin, u_queue/exp_ready by 3.6 ps and u_scheduler/train_offset[6] by 1.6 ps), and
routed every net again: 21,253 violations at the router's 0th iteration, 0 at its 11th. The stage
took 1,726 s. Final report: setup +11.1 ps at SS, hold +29.6 / +18.3 / +3.8 ps, core_clk 301.5 and
56.8 ps, lane_rclk 170.9 and 28.0 ps, clock pin slew 38.6 ps, 36,539 cells, SLVT 4.62%, and 4 pins
over the slew limit, all loads of one net that the ECO's own repair had made, net11128 (driver
wire11128, BUFx6f, 13 loads over 175 um: M2 72.2, M3 50.1, M4 47.1, M5 5.5 um), worst
place2472/A at 390.0 ps.

The slew ECO
------------

``make lane-final lane-views-final NUM_CORES=7 LANE_ECO=slew`` on the ECO round's build. The
first version of the stage (commit 95c6ecb) repaired the 4 pins with 5 buffers in 9 nets and
routed only the 202 nets with a pin within 2 um of a new buffer, keeping the wires of the other
36,555 nets with their guides removed. The router stopped four times on pins without an access
point (DRT-1231) on kept nets far from the buffers (u_deskew/g_entry[8].data[40] SE among them);
each net was given back its guides and routed again, and the fifth try then stood at 1,690
violations from its 9th iteration and at 1,687 after its 36th. That database was not used, and
the stage now routes every net (commit 113630a).

The second version made the same 5 buffers and routed every net: 21,350 violations at the 0th
iteration, 0 after the 9th; the stage took 1,924 s at 7 threads. Final report: setup +10.0 ps at
SS, hold +30.7 / +17.1 / +2.5 ps at SS / TT / FF, core_clk 303.0 and 57.6 ps, lane_rclk 171.1 and
28.2 ps, clock pin slew 41.7 ps at TT, 36,544 cells, SLVT 4.62%, router 0 violations, and 2 pins
over the slew limit, both loads of a net that this stage's own repair made: net12003 (driver
wire12003, BUFx3, 9 loads over 154 um: M2 44.7, M3 48.0, M4 56.8, M5 4.1 um), place2472/A at
338.8 ps and place2641/A at 335.7 ps.

Each round so far clears the pins it sees and leaves a few on a net that its own repair made: the
repair sizes a new net's buffer on an estimate of that net's wire, and the route of every net
then gives these deskew nets, spread over 150 to 175 um with most of their length on M2 to M4,
far more delay than that estimate. The misses went from 19 pins (398 ps) to 4 (390 ps) to 2
(339 ps). The routed picture of this lane (runs/ptf_lane_routed.png, from its final GDS) shows the
middle of the lane, where the deskew store lies, under an almost unbroken sheet of M4 (the
east-west bus layer) crossed by M5; the lower layers there are hidden under it in the picture, and
the route's use of each layer over the store was not measured.

Its sign-off, ``signoff run signoff/ptf_lane.toml -j 6`` at commit 113630a (833 s), made before
the pending row below was written::

    FAIL  electrical   11 of 13 items passed, 259 s
            fail slew/func/SS: 2 pins over; worst place2472/A 0.3388 ns (at most 0.32), place2641/A 0.3357 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst place2472/A 0.3388 ns (at most 0.32), place2641/A 0.3357 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 260 s
    PASS  ir           2 of 2 items passed, 693 s
    PASS  drc          3 of 3 items passed, 682 s
    PASS  mutants      2 of 2 items passed, 833 s
    figures: die_area_um2=9449.9 core_area_um2=9146.6 cell_area_um2=6363.9 wire_length_um=2.645e+05
      power_mw=13.137 setup_slack_ns=0.010528 hold_slack_ns=0.002463 timed_endpoints=50490 ...
    SIGNOFF FAIL ptf_lane (not signed off): 25 passed; failed: electrical, record

Every check but the slew at SS passes (static drop 0.307%, 2.15 mV; placement, routing, lvs,
crossings, clocks, gatesim, equiv among them); record fails as on the lane above, the run having
been made without ``--record``, so runs/signoff.csv keeps record 018's lane rows. The two pins
are listed in signoff/pending. The comment at the top of eco_slew.tcl's ROUTE section was
corrected after this build (the first version's route ran to its 36th iteration); the commands
are those of commit 113630a.

The top, through its global route
---------------------------------

The top's placement reads the lane's placement views, and its clock tree, global and detailed
routes read the timing views of the lane's routed database (5_2_route), which the three lanes of
this record share; only the top's swaps and later stages read the lane's final views. ``make
top-final NUM_CORES=7 TOP_BACKEND_CORES=7 LANE_ECO=1 TOP_ECO=swap`` at commit c03a164 therefore
stands for the top on any of them up to its detailed route. Stage times at 7 threads: clock tree
1,208 s, global route 2,688 s. From the clock tree stage::

    lane balance, test_clk, round 2: top registers 490.4 ps, lane registers 497.1 ps, lane pins 226.9 to 227.1 ps
    after repair, SS: setup 22.3 ps, TNS 0.0 ps, hold 20.2 ps
    after repair, FF: setup 148.4 ps, TNS 0.0 ps, hold 9.2 ps
    after repair, SS, core_clk: top registers 467.2 to 550.0 ps, lane pins 224.3 to 224.5 ps, lane registers 457.6 to 531.6 ps, SRAM pins 484.2 to 520.6 ps, insertion 550.0 ps, skew 92.4 ps

From the global route stage::

    clock, before, SS, core_clk: top registers 482.6 to 635.3 ps, lane pins 226.5 to 250.5 ps, lane registers 459.8 to 557.5 ps, SRAM pins 487.1 to 559.3 ps, insertion 635.3 ps, skew 175.5 ps
    clock balance on the global routes: 602 swaps
    after the clock balance, SS: setup -35.1 ps, TNS -67.9 ps, hold -36.8 ps
    repair round 3, SS: setup 17.4 ps, TNS 0.0 ps, hold 10.1 ps
    repair round 3, FF: setup 151.9 ps, TNS 0.0 ps, hold 6.1 ps
    after repair, SS, core_clk: top registers 542.0 to 633.2 ps, lane pins 226.5 to 250.5 ps, lane registers 459.8 to 557.5 ps, SRAM pins 567.6 to 592.3 ps, insertion 633.2 ps, skew 173.4 ps

On the global routes' parasitics the top's own registers spread over 152.7 ps at SS (92.4 ps of
core_clk skew over all sinks after the tree, 175.5 ps on the global routes), more than record
021's top read (151.0 ps of skew); the balance moved the SRAM pins and the earliest top registers
later but not the latest register (633 to 635 ps). Which nets carry the latest registers' extra
delay was not traced. The detailed route was started and was ended with the session; the top
was not routed, swapped, finished or signed off.

Open after this record
----------------------

- The lane's last two slew pins (place2472/A and place2641/A, 338.8 and 335.7 ps at SS against
  320 ps, on net12003 that the slew ECO made), and with them the lane's sign-off. Each ECO round
  so far has left a few pins on a net of its own making; a repair whose new nets are sized for the
  route's longer wires on these deskew nets (a wider margin in the slew ECO, or buffers that the
  repair may not use as wire repeaters there) has not been tried.
- The lane's routed utilization: the ECO round's 870 delay cells and the slew buffers bring the
  cell area to 6,363.9 um2 (69.6%) of the 9,146.6 um2 core, against the specification's 65%.
- The top on a signed-off lane: detailed route, swaps, final stage, sign-off and the own checks,
  and the core_clk skew on the global routes (175.5 ps at SS before the balance, 173.4 ps after the
  repair, against 100 ps).
