The lane's growth traced, its clock tree on smaller root buffers, and the top on it
===================================================================================

Record 023's lane, signed off, fills 69.5% of its core (6,360.9 um2 of the 9,146.6 um2) against
the 67.4% of record 020's lane, the figure listed for this miss before the RTL of commit 91ef7d8.
This record traces where the lane's cells come from stage by stage, mends the two largest causes
in the lane flow, builds the lane again, and takes the top on it as far as the record says. Every
build ran in a clone of the repository with its build folder outside the checkout, without the
locked limits beside it.

Builds
------

- Build A, commit f87dc06 (record 023's lane flow and the top's resistance-aware global route),
  from an empty folder: ``make -j2 lane-final lane-views-final build/ptf_top/pnr/5_1_grt.odb
  LANE_ECO=slew NUM_CORES=7 TOP_BACKEND_CORES=7 LANE_ECO_CORES=8``, stopped once the lane was
  routed and its 5_2_route views written. Its top was then taken on by ``nice -n 10 make
  build/ptf_top/pnr/5_2_route.odb LANE_ECO=slew NUM_CORES=7 TOP_BACKEND_CORES=8``.
- Probes on build A's lane placement: its clock tree stage with the tree builder's ``-tree_buf``
  set to BUFx4 and to BUFx8, then with ``-root_buf`` set to BUFx4 and to BUFx8 (4 threads each, by
  hand in clones, not committed).
- Build B, commit 0efeb5a: synthesis, floorplan and placement of both levels copied from build A
  (their content stamps matched, so make ran none of them again), every lane stage from the clock
  tree on and the top's from its clock tree on run by ``make -j2 lane-final lane-views-final
  build/ptf_top/pnr/5_1_grt.odb LANE_ECO=slew NUM_CORES=7 TOP_BACKEND_CORES=7 LANE_ECO_CORES=8``.

The lane's growth, by class (build A)
-------------------------------------

scripts/cell_growth.tcl on build A's lane, whose clock tree and global route read as record 023's
(``far sinks: 10 moved``, ``leaf split: 19 leaves split``, ``clock gate clones: 144``, after repair
+21.3 ps of setup and +22.5 ps of hold at SS, +6.0 ps of hold at FF; 303 slew violations at the
global route). Areas in um2, taps included, fill left out; record 018's lane (record 019's table)
is the last with such a table, record 020's lane having none.

.. list-table::
   :header-rows: 1

   * - Class
     - placed
     - clock tree
     - global route
     - record 018, final
   * - clock tree buffers
     - 0
     - 1,390 cells, 421.8
     - 421.8
     - 1,369 cells, 413.8
   * - clock gates and muxes
     - 64 cells
     - 208 cells, 57.4
     - 57.4
     - 205 cells
   * - hold delay cells
     - 0
     - 3,967 cells, 231.4
     - 7,360 cells, 429.3
     - 6,698 cells, 390.8
   * - input hold cells
     - 0
     - 461 cells, 47.1
     - 47.1
     - 497 cells, 50.7
   * - slew, capacitance and wire repair
     - 1,134 cells, 113.6
     - 113.6
     - 1,717 cells, 239.4
     - 1,403 cells, 40.8 over placement
   * - all
     - 26,622 cells, 5,264.8
     - 32,584 cells, 6,005.9
     - 36,560 cells, 6,331.7
     - 35,596 cells, 6,199.5

The placed lane is record 018's to within 2 um2. Against record 018's final lane, build A's lane
at its global route already holds 125.8 um2 of slew buffers over placement against 40.8, and 38.5
um2 more of hold cells; record 023's ECO round then added 853 delay cells (49.7 um2) and 29 slew
buffers. The slew class is the global route's repair at the 40% margin of commit c03a164: 583
buffers in 298 nets, 0.216 um2 each on average. Record 021's lanes, at 30%, had left 10 pins over
the limit after extraction and their swaps; at 40% the lanes of records 022 and 023 left 19 and 17,
and the ECO round cleared them, so the wider margin bought area and not the routed slew.

The clock tree class is the largest that the flow chooses: 1,225 of its 1,390 buffers are
BUFx16f (392.9 um2), the tree builder's root buffer. The builder puts it at the root of every
clock net and at each level of the H-tree under it: each of the 144 deskew clones, with 32
registers, hangs on a BUFx16f driving four more BUFx16f, each of which drives 7 to 9 registers.
Only 165 BUFx8 (the sink clustering buffer) drive leaves of their own.

Probes of the clock tree stage
------------------------------

On build A's lane placement:

.. list-table::
   :header-rows: 1

   * - Tree builder's buffers
     - clock tree
     - hold cells
     - stage total
     - shift clock, core side
     - after repair, SS setup / hold
   * - root BUFx16f (flow of commit f87dc06)
     - 1,390 cells, 421.8
     - 3,967, 231.4
     - 6,005.9
     - 254.5 ps
     - 21.3 / 22.5 ps
   * - ``-tree_buf`` BUFx4 or BUFx8
     - 1,225 BUFx16f as before (with BUFx4, 4 BUFx4 in place of 4 BUFx8)
     - 3,994 and 3,967
     - 32,611 and 32,584 cells (area not read)
     - 256.5 and 254.5 ps
     - 12.8 / 22.5 and 21.3 / 22.5 ps
   * - root BUFx8
     - 1,434 cells, 251.9
     - 3,813, 222.4
     - 5,826.1
     - 275.0 ps
     - 10.7 / 22.0 ps
   * - root BUFx4
     - 2,113 cells, 231.4
     - 5,308, 309.6
     - 5,896.4
     - 324.4 ps
     - 10.5 / 19.0 ps

Hold at FF after the stage's repair read 6.0 ps in every probe. ``-tree_buf`` leaves the builder's
levels on the root buffer. A BUFx8 root gives back 170 um2 of tree and 154 hold cells for 20.5 ps
more insertion on the core side; BUFx4 gives less in all, since the slower tree takes 1,341 more
hold cells, and 70 ps more insertion.

Changes
-------

- Commit 9015b95: flow/backend/cts.tcl gives the tree builder ``-root_buf
  $clock_tree_root_buffer``, BUFx8 (flow/backend/settings.tcl). The root buffers that the stage
  inserts itself at the clock muxes' outputs and the test clock trunk stay BUFx16f.
- Commit 0efeb5a: the global route's slew margin back from 40% to 30%
  (flow/backend/settings.tcl).

Build A's top: the resistance-aware global route
------------------------------------------------

Build A's top read record 023's lane flow (its clock tree and global routes read the timing views
of build A's routed lane, 5_2_route, whose stages repeat record 023's) and the global route stage
of commit f87dc06, where every global route call is resistance-aware. Stage times at 8 threads,
beside other builds and with a lower priority: clock tree 1,980 s, global route 2,494 s. The clock
tree stage read as record 023's (after repair, SS: setup 22.3 ps, hold 20.2 ps; core_clk skew 92.7
ps over all sinks). From the global route stage (1,108,065 um of wire, no overflow)::

    global route, SS: setup 10.9 ps, TNS 0.0 ps, hold -6.8 ps
    clock, before, SS, core_clk: top registers 455.1 to 525.7 ps, lane pins 200.7 to 201.7 ps, lane registers 433.6 to 507.2 ps, SRAM pins 463.3 to 497.5 ps, insertion 525.7 ps, skew 92.1 ps
    clock balance on the global routes: 0 swaps
    repair round 1, SS: setup 15.0 ps, TNS 0.0 ps, hold 19.2 ps
    repair round 1, FF: setup 149.3 ps, TNS 0.0 ps, hold 6.0 ps
    repair check: 0 slew and 0 capacitance violations
    after repair, SS, core_clk: top registers 453.0 to 521.2 ps, lane pins 200.7 to 201.7 ps, lane registers 433.6 to 507.2 ps, SRAM pins 461.3 to 495.5 ps, insertion 521.2 ps, skew 87.6 ps
    after repair, FF, core_clk: top registers 294.9 to 343.7 ps, lane pins 137.8 to 138.8 ps, lane registers 300.5 to 353.1 ps, SRAM pins 301.4 to 324.7 ps, insertion 353.1 ps, skew 58.2 ps

On the same clock tree, record 023's global route (no resistance-aware option) had read 176.5 ps
before the balance and 174.4 ps after the repair rounds at SS, with the top's registers up to 635.3
ps. On the resistance-aware routes the top's registers end at 525.7 ps; the balance's passes read
the top's own sinks at 455.1 to 525.7 ps (70.7 ps) and found no clock buffer to swap, and the skew over all sinks, 87.6 ps
at SS and 58.2 ps at FF after the repair, reads under record 020's 133.5 and 113.4 ps (which are
flat figures on final levels, not global-route estimates). These are the routes' estimates; the
detailed route and its extraction have not been read on this top: its detailed route, started
at 14 threads with a lower priority beside build B, stood at 18,757 violations after its 0th
iteration and 4,603 after its 1st, and was stopped during its 2nd (3,759 at 70%) after 1 h 59 min,
unfinished.

Build B's lane (commit 0efeb5a)
-------------------------------

Stage times at 7 threads: clock tree 1,068 s, global route 738 s, detailed route 2,327 s (0
violations), threshold swaps 455 s, ECO round 135 s, slew ECO 147 s, fill 5 s, final 42 s, GDS
12 s. The clock tree stage read as the BUFx8 probe above (it ran at 4 threads there): shift clock
at 275.0 ps on the core side and 318.3 ps on the lane side, after repair +10.7 ps of setup and
+22.0 ps of hold at SS, +6.0 ps of hold at FF.

- Global route (310,100 um of wire, no overflow): ``global route, SS: setup -8.5 ps``, ``FF: hold
  -8.9 ps``; the repair found 100 slew violations at the 30% margin and inserted 243 buffers in 100
  nets (583 in 298 on build A); the first round ended at -10.8 ps of setup at SS (``repair check:
  setup -10.8 ps at SS``), the second at +12.0 ps of setup at SS and +10.0 ps of hold at FF, with 0
  slew and 0 capacitance violations. The stage added 1,975 delay cells (3,393 on build A).
- Threshold swaps: ``slew, pass 0: 0 pins over the limit``, ``setup: 0 swaps, worst 13.1 ps``, one
  hold swap in func at FF, no endpoint under 0 in any of the six sessions, ``threshold swaps: 1
  cells``.
- ECO round: ``eco: 0 listed hold endpoints under 0 ps, 0 slew and 0 capacitance violations``,
  ``eco: the routed database meets the limits, nothing is changed``. Slew ECO: ``slew eco: 0 slew
  and 0 capacitance violations on the extracted parasitics``, the database passed on unchanged. On
  this lane neither ECO stage changed anything; both ran as stages of the flow.

Final report (the flow's func figures): setup +13.2 ps at SS, hold +25.4 / +12.2 / +4.5 ps at SS /
TT / FF, core_clk 331.1 ps of insertion and 70.6 ps of skew at SS (302.3 and 57.6 ps on record
023's lane), lane_rclk 188.6 and 26.3 ps, clock pin slew 33.3 ps at TT, 33,772 cells, SLVT 5.02%,
router 0 violations.

By class (scripts/cell_growth.tcl; um2):

.. list-table::
   :header-rows: 1

   * - Class
     - clock tree
     - global route
     - final
     - build A, global route
   * - clock tree buffers
     - 1,434 cells, 251.9
     - 251.9
     - 251.9
     - 421.8
   * - hold delay cells
     - 3,813, 222.4
     - 5,788, 337.6
     - 337.6
     - 7,360, 429.3
   * - input hold cells
     - 452, 46.1
     - 451, 46.0
     - 46.0
     - 47.1
   * - slew, capacitance and wire repair
     - 1,134, 113.6
     - 1,385, 158.0
     - 158.0
     - 1,717, 239.4
   * - all
     - 32,465 cells, 5,826.1
     - 34,691 cells, 5,986.5
     - 34,691 cells, 5,986.5
     - 36,560 cells, 6,331.7

These areas count the taps (26.8 um2); sign-off's cell area leaves them out. The lane's own
core_clk spread grew from 57.6 to 70.6 ps at SS and its insertion by 28.8 ps; their effect on the
top's flat skew is read only once a top on this lane is routed. scripts/clock_groups.tcl on the
final database and its extraction (``GROUPS_STAGE=6_final GROUPS_SPEF=1``, run by hand) reads
core_clk at 260.4 to 331.1 ps over 8,746 registers: the 1,834 ungated registers at 260.4 to 304.8
ps (their earliest leaves at x = 169 to 179 um, the latest at x = 231 to 239 um), the 199 gate
groups 6.2 ps wide on average, and the latest groups the deskew clones behind their BUFx8 levels
(u_deskew/g_entry[4].u_gate/u_icg_clone2 at 318.5 to 331.1 ps, g_entry[34] clone1 at 322.6 to
326.7 ps). The spread is thus between the ungated tree's early leaves and the deskew clones'
trees.

Its sign-off
------------

``signoff run signoff/ptf_lane.toml -j 6 --record --out build/signoff/ptf_lane`` in the
repository at commit 0efeb5a, with the locked limits beside it, reading build B (1,714 s, beside
build A's top route and build B's top)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  electrical   13 of 13 items passed, 400 s
    PASS  slack        30 of 30 items passed, 402 s
    PASS  clocks       13 of 13 items passed, 1181 s
    PASS  ir           2 of 2 items passed, 1324 s
    PASS  drc          3 of 3 items passed, 1564 s
            note: the deck ran on 36 of the die's 100 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1705 s
    figures: ... die_area_um2=9449.9 core_area_um2=9146.6 cell_area_um2=5959.7 wire_length_um=2.4758e+05
      power_mw=12.657 period_ns=0.94118 setup_slack_ns=0.013069 hold_slack_ns=0.004533 timed_endpoints=50490 ...
    SIGNOFF PASS ptf_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Among its items: ``setup/func/SS: 0.013069 ns``, ``hold/func/FF`` and ``hold/shift/FF: 0.004533
ns`` (u_marker_lock/out_data[92] into u_deskew/g_entry[34].data[92]), ``slew/func/SS: 0 pins
over; worst u_deskew/_18575_/A1 0.2913 ns (at most 0.32)``, clock pins ``33.339 ps (at most
60)`` at TT, ``port_skew/func/SS/core_clk: 0.033839 ns (at most 0.047059)`` (13.4 ps on record
023's lane; u_deskew/write_select[19] at 260.4 ps against the port registers' mean of 294.3 ps),
``drop/VDD: 0.24057 %`` and ``drop/VSS: 0.27543 %`` (at most 0.5). The mutants' survivors are
those of runs/bench_mutants.rst (11 and 23 of all, 94 and 98 of control). The run wrote its
figures to runs/signoff.csv, so record is not applicable.

Own checks on this lane: the floorplan check on the final database
(``check_floorplan.py ptf_lane build/ptf_lane/pnr/6_final.odb --final``, the lane half of make
floorplan-final) passes 12 of 13 items and fails ``utilization: 65.5% of the core routed, at most
65%`` (taps counted); sign-off's cell area gives 5,959.7 um2, 65.2% of the core, against 69.5% on
record 023's lane and 67.4% on record 020's. ``make scan-shift-lane`` on the final database: 5 of
5 chains pass, 9,918 flops.

Build B's top, through its global route
---------------------------------------

The top's placement is build A's (it reads the lane's placement views, which the lane's later
stages do not change); its clock tree and global route read the timing views of build B's routed
lane. Stage times at 7 threads, beside other runs: clock tree 2,114 s, global route 2,980 s. From
the clock tree stage::

    lane balance, core_clk, round 2: top registers 520.2 ps, lane registers 517.3 ps, lane pins 224.3 to 224.5 ps
    after repair, SS: setup 20.0 ps, TNS 0.0 ps, hold 20.2 ps
    after repair, FF: setup 146.9 ps, TNS 0.0 ps, hold 9.2 ps
    after repair, SS, core_clk: top registers 488.2 to 574.1 ps, lane pins 224.3 to 224.5 ps, lane registers 476.1 to 558.4 ps, SRAM pins 505.2 to 541.6 ps, insertion 574.1 ps, skew 98.0 ps
    after repair, FF, core_clk: top registers 321.2 to 380.5 ps, lane pins 159.1 to 159.3 ps, lane registers 331.8 to 381.1 ps, SRAM pins 335.4 to 365.5 ps, insertion 381.1 ps, skew 59.9 ps

From the global route stage (1,108,438 um of wire, no overflow)::

    global route, SS: setup 8.7 ps, TNS 0.0 ps, hold -7.7 ps
    global route, FF: setup 146.4 ps, TNS 0.0 ps, hold -14.2 ps
    clock, before, SS, core_clk: top registers 476.1 to 550.4 ps, lane pins 200.8 to 201.8 ps, lane registers 452.6 to 535.7 ps, SRAM pins 484.4 to 518.4 ps, insertion 550.4 ps, skew 97.8 ps
    clock balance on the global routes: 0 swaps
    repair round 2, SS: setup 12.8 ps, TNS 0.0 ps, hold 19.0 ps
    repair round 2, FF: setup 148.2 ps, TNS 0.0 ps, hold 10.0 ps
    repair check: 0 slew and 0 capacitance violations
    after repair, SS, core_clk: top registers 474.0 to 545.8 ps, lane pins 200.8 to 201.8 ps, lane registers 452.6 to 535.7 ps, SRAM pins 482.3 to 516.4 ps, insertion 545.8 ps, skew 93.2 ps
    after repair, FF, core_clk: top registers 308.3 to 357.6 ps, lane pins 137.8 to 138.8 ps, lane registers 310.5 to 360.5 ps, SRAM pins 314.8 to 338.0 ps, insertion 360.5 ps, skew 52.3 ps

The lane's registers now span 83.1 ps of the top's view at SS (452.6 to 535.7 ps; 73.6 ps on build
A's lane), and they, not the top's branches, set the skew on the global routes: 93.2 ps at SS, 5.6
ps more than build A's top, against 100 ps. Insertion reads 545.8 ps against 595 ps. These are
global-route estimates; this top has not been routed, swapped, finished or signed off, and none
of the own checks that need a final top (flat timing, clock report, Gray-bus report, scan shift
of the top, floorplan-final's top half, SLVT share, IR split) has run on it.

Other checks
------------

``make xcheck`` (the four-state reset check in Icarus, on the RTL) at commit 2d9f82e: ``XCHECK
PASS 1306 line words, no unknown control output after reset``. The project's CI (.ci/run, run
locally from a clean clone with an empty HOME at commit 2d9f82e, beside build A's top route):
1,242 s, make exit 0.

Open after this record
----------------------

- The top on this lane: its detailed route, threshold swaps, final stage, sign-off with
  ``--record``, and the own checks on both final levels (flat timing, clock report, Gray-bus
  report, scan shift of the top, floorplan-final, SLVT share, IR split). The top's pending rows
  (hold at FF on line_req into u_frame_reader/request, core_clk port-register skew) and the
  clock_skew_core row still give record 020's figures, since no top on the RTL of commit 91ef7d8
  has been routed.
- The lane's routed utilization: 65.2% of the core by sign-off's cell area, 14.4 um2 over the
  specification's 65% (65.5% with the taps in the floorplan check).
- The lane's own core_clk spread (70.6 ps at SS against 57.6 ps on record 023's lane) and its
  port-register skew (33.8 ps against 13.4 ps, limit 47.1 ps) grew with the BUFx8 tree levels; on
  the top's global routes its registers set the top's skew (93.2 ps at SS). A tree that keeps
  stronger buffers on the ungated trees' levels and BUFx8 on the gated ones has not been tried.
