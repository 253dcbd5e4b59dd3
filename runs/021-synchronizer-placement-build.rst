Both levels rebuilt on the mended RTL, with each synchronizer's stages placed together
==================================================================================

The RTL of commit 91ef7d8 ends a lane's marker lock on each word that its elastic buffer drops,
and keeps the core's applied set still through hresetn while a take can happen. Both levels were
built again from an empty folder on that RTL, in a clone of the repository with its build folder
outside the checkout. The lane was built twice: first at commit a3d45c7 (the flow as it stood),
then with two flow changes that the first lane's misses led to.

The first lane (commit a3d45c7)
-------------------------------

``make -j2 lane-final lane-views-final top-place NUM_CORES=7 LANE_ECO=swap``. Stage times at 7
threads: clock tree 507 s, global route 522 s, detailed route 1,094 s (0 violations), threshold
swaps 262 s, fill 4 s, final 20 s. The clock tree stage printed ``leaf split:
u_core_reset_sync/wire2651 left as it is, 1 sink(s)`` and ``shift clock: core side 246.8 ps, lane
side 316.5 ps``; the global route ended its second round at -3.3 ps of setup at SS and +9.5 ps of
hold at FF. The threshold swaps (``setup: 106 swaps, worst 26.2 ps``, ``func_FF: 48 swaps, 9
endpoints left under 0``, ``shift_FF: 5 swaps, 4 endpoints left under 0``) left:

- func, FF: nine host inputs into u_input/word_data, worst word_data[112] at -4.1 ps;
- shift, FF: u_core_reset_sync/stage[0] at -23.9 ps (from core_reset) and three bits of
  u_elastic/u_read_pointer_sync/stage[0] at -0.2 to -5.4 ps (from read_gray).

The final report read lane_rclk arrivals spread over 134.2 ps at SS (latest 302.0 ps), against
the plan's 80 ps.

Cause, read on the databases of this build: global placement had put
u_core_reset_sync/stage[0] at x = 230.1 um, beside core_reset that drives it, and its second
stage at x = 37.6 um; u_lane_reset_cross/stage[0] stood at x = 38.2 um and its second stage at
x = 210.0 um. The partition is 242.6 um wide, its lane_rclk logic at the west end and its core
logic spread east of it. The one lane_rclk register at the east end made the tree builder put the
root of the lane_rclk register tree, clkbuf_regs_1_lane_rclk, at x = 114.9 um, so that every
lane_rclk register took its clock from the mux at x = 0.8 um out to the middle of the lane and
back to clkbuf_0_lane_clock_regs at x = 19.3 um, and the stage[0] register behind a repeater
(wire2651) that the tree's net repair added. That long net pair read 42.7 and 37.7 ps at FF on the
placement estimate, 72.5 and 69.5 ps on a fresh global route and 65.9 and 51.5 ps extracted: the
paths whose capture clock crosses it and whose launch does not (the host inputs in func, the
core-side launches into the lane_rclk side in shift) moved by up to 39 ps between the stages
that repair hold and sign-off. u_input/word_data[112] read +33.3 ps at FF on the placement estimate
of the global-route database and -6.3 ps extracted before the swaps, the whole difference in the
capture clock (144.2 against 182.9 ps). The metastable node of each of the two reset crossings
also ran through up to four repeaters over some 190 um.

Changes
-------

- Placement (commit 2427b40, flow/pnr/global_place.tcl): after global placement each
  synchronizer's first stage is put on its last stage, ahead of the scan stitch. The lane moves
  12 first stages (the farthest 193.6 um), the top 34 (the farthest 96.9 um, u_ahb_reset_sync among
  them). Every synchronizer pair of the placed lane then lies within 10 um; its placed setup slack
  at SS read +45.6 ps against +22.0 ps.
- Repair on the global routes (commit ca05ec4, flow/backend/repair.tcl): a round that leaves
  negative setup at a repair corner is followed by another. On the new lane the first round ended
  at -60.1 ps at SS (cfg_pilot_period[9] into u_scheduler/pilot_step[4], behind the delay cells of
  the input's other endpoints) with hold and slew met, and the stage had stopped there; the second
  round ended at +9.6 ps at SS and +9.3 ps of hold at FF. That first try's route was stopped and
  its database was not used.

The lane (commit ca05ec4)
-------------------------

``make lane-final lane-views-final NUM_CORES=7 LANE_ECO=swap``, placement at commit 2427b40
(placement's inputs the same at ca05ec4). Stage times at 7 threads: clock tree 662 s, global route
487 s, detailed route 1,683 s (0 violations), threshold swaps 237 s, fill 3 s, final 18 s. From the
clock tree stage: ``clock gate clones: 143``, ``leaf split: 21 leaves split``, ``test clock entry: 3
tree buffers removed, trunk of 4 repeaters over 245.2 um``, ``shift clock: core side 246.7 ps, lane
side 303.3 ps``. The lane_rclk register tree now runs from the mux through two delay buffers to
its root at x = 19.3 um. The threshold swaps read ``func_FF: 0 hold endpoints under 3 ps`` and
``shift_FF: 0 hold endpoints under 3 ps`` (none at TT or SS either) and made 65 setup swaps
(``setup, pass 0: 97 cells on paths under 5.0 ps, worst -21.7 ps``, ``setup: 65 swaps, worst 44.7
ps``).

.. list-table::
   :header-rows: 1

   * - ptf_lane, final report
     - first lane (a3d45c7)
     - this lane (ca05ec4)
   * - setup at SS, hold at SS / TT / FF (ps)
     - +26.6, +24.4 / +12.7 / -4.1
     - +45.2, +24.7 / +11.7 / +3.7
   * - core_clk insertion and spread at SS (ps)
     - 311.0, 72.0
     - 318.6, 86.0
   * - lane_rclk insertion and spread at SS (ps)
     - 302.0, 134.2
     - 171.9, 28.4
   * - clock pin slew at TT (ps), cells, SLVT
     - 53.6, 34,695, 4.98%
     - 48.6, 34,396, 5.02%

The lane's own core_clk spread grew by 14 ps; its cause was not traced.

Sign-off of this lane, ``make -j2 top-final lane-signoff NUM_CORES=2 TOP_BACKEND_CORES=13
LANE_ECO=swap TOP_ECO=swap SIGNOFF_RECORD=--record`` at commit ca05ec4 (in a clone without the
locked limits beside it, so lock, rebuilt and record read N/A; ``signoff run --only lock`` at
commit 3aed3ee beside them passes at both levels)::

    FAIL  ir           1 of 2 items passed, 1092 s
            fail drop/VSS: 0.53571 % (at most 0.5), 3.75 mV at u_core_clock_mux/u_mux (242.082, 15.66)
    FAIL  electrical   13 of 14 items passed, 1156 s
            fail pending/slew/*/*: nothing fails under the pending row ptf_lane:electrical:slew/*/*: remove the row
    PASS  slack        30 of 30 items passed, 1157 s
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 9452 (at most 9450)
    figures: ... die_area_um2=9452 core_area_um2=9148.7 cell_area_um2=6166.8 power_mw=13.174 setup_slack_ns=0.044739 hold_slack_ns=0.00371 timed_endpoints=50487 ...
    SIGNOFF FAIL ptf_lane (not signed off): 23 passed; failed: ir, electrical, goals; ...

The runs/signoff.csv that this run wrote in its clone was not taken into the repository, whose
lane rows stay those of record 018's passing run.

Slack passes in both modes at SS, TT and FF, every register timed in shift. The electrical
failure is only the stale pending row of record 020's slew miss, now removed. Two misses stand:

- The die, 243.108 x 38.880 um: the two cells that the RTL of commit 91ef7d8 adds took the core
  width one site over when rounded up. The floorplan now narrows the core by whole sites until the
  die meets the goal (commit 639a7ad), which puts the lane back at 243.054 um.
- Static VSS drop at the east edge, 0.536% against 0.5%. The drop rises along the M1 rail of row
  y = 15.66 um from about x = 238 um to the core edge at 242.6 um: the last of the 45 M5 straps
  (pitch 5.4 um from x = 0.84 um) lies near x = 238 um, and the cells east of it, among them the
  core clock mux, its root buffer (BUFx16f) and u_scheduler cells, reach VSS through the M1 and M2
  rails alone. Record 020's lane, 0.054 um narrower and with the same straps, passed ir. No fix
  is in the flow yet; a strap at the east edge, or keeping the root buffer west of the last
  strap, are the candidates.

The lane at commit 639a7ad
--------------------------

``make lane-final lane-views-final NUM_CORES=14 LANE_ECO=swap`` in a third clone, from the same
synthesized netlist: die 243.054 x 38.880 um (9,449.94 um2). Stage times at 14 threads: clock
tree 530 s, global route 304 s (one round: +8.3 ps of setup at SS, +9.1 ps of hold at FF; 38.84%
used, no overflow), detailed route 1,150 s (0 violations), threshold swaps 267 s, fill 3 s, final
21 s. ``shift clock: core side 254.5 ps, lane side 302.9 ps``. The swaps read ``func_FF: 1 hold
endpoints under 3 ps``, ``shift_FF: 3 hold endpoints under 3 ps`` and left no hold endpoint under
0, but ``slew, pass 0: 14 pins over the limit`` ended at ``slew: 3 swaps, 10 pins left over the
limit``. The final report reads setup +10.3 ps at SS, hold +17.9 / +8.1 / +2.9 ps at SS / TT /
FF, core_clk 305.5 ps and 55.8 ps of spread at SS, lane_rclk 170.0 and 26.7 ps, 34,702 cells,
SLVT 4.8%, and a clock pin slew of 77.2 ps at TT against 60 ps. Its sign-off was started at
commit 3aed3ee and stopped before any check had reported, to leave the session's time to the
records; it was not run. The ten slew pins and the clock pin slew were not traced. This lane is
therefore not signed off either, and the top was not built on it.

Open after this record
----------------------

- The lane at commit 639a7ad: the ten pins over the slew limit and the 77.2 ps clock pin slew at
  TT after the threshold swaps, its static drop (not measured), and its sign-off.
- The top on a signed-off lane of the RTL of commit 91ef7d8: clock tree, routes, swaps, final
  stage, sign-off and the own checks (flat timing, clock report, Gray-bus skew, SLVT share,
  floorplan on the final databases, scan shift, IR split), and the core_clk skew that the global
  routes read above.

The top
-------

Placed at commit 2427b40 (``make top-place NUM_CORES=7``: 50,687 cells, 62.22% of the core
with the macros, setup +79.7 ps at SS in the placement report, overflow 0), then ``make -j2
top-final lane-signoff NUM_CORES=2 TOP_BACKEND_CORES=13 LANE_ECO=swap TOP_ECO=swap
SIGNOFF_RECORD=--record`` at commit ca05ec4 on the lane above. The lane's sign-off failed (below),
so make started no stage after the top's global route. Stage times at 13 threads: clock tree
1,024 s, global route 2,148 s. From the clock tree stage::

    lane balance, core_clk, round 2: top registers 490.1 ps, lane registers 489.8 ps, lane pins 224.4 to 224.9 ps
    lane balance, test_clk, round 2: top registers 501.5 ps, lane registers 492.0 ps, lane pins 226.8 to 226.9 ps
    after repair, SS: setup 22.2 ps, TNS 0.0 ps, hold 24.4 ps
    after repair, FF: setup 142.4 ps, TNS 0.0 ps, hold 3.9 ps
    after repair, SS, core_clk: top registers 471.0 to 545.0 ps, lane pins 224.4 to 224.9 ps, lane registers 445.7 to 533.9 ps, SRAM pins 474.0 to 510.8 ps, insertion 545.0 ps, skew 99.3 ps

From the global route stage::

    shift clock: core_clk side 503.0 ps, hclk side 509.1 ps
    clock balance on the global routes: 228 swaps
    after the clock balance, SS, core_clk: top registers 511.2 to 601.0 ps, lane pins 229.1 to 235.8 ps, lane registers 450.4 to 544.8 ps, SRAM pins 526.2 to 575.2 ps, insertion 601.0 ps, skew 150.6 ps
    after the clock balance, SS: setup 23.7 ps, TNS 0.0 ps, hold -7.0 ps
    after the clock balance, FF: setup 129.9 ps, TNS 0.0 ps, hold -54.5 ps
    repair round 4, SS: setup 27.4 ps, TNS 0.0 ps, hold 18.8 ps
    repair round 4, FF: setup 131.7 ps, TNS 0.0 ps, hold 1.7 ps
    repair rounds end: worst hold 1.7 ps and 0 slew violations, as after the round before

The global route used 13.92% with no overflow. On the global routes' parasitics, before the
balance, the stage read the top's registers at 482.4 to 601.4 ps and the SRAM pins at 484.1 to
565.3 ps at SS, a skew of 151.0 ps against 99.3 ps after the tree; the balance's 228 swaps took it
to 150.6 ps. Which nets carry the 56 ps added to the latest register was not traced. This top is
superseded with its lane and was not routed.
