IR split, SLVT share and floorplan check on the final databases
================================================================

The static drop limit of 2% per rail is split into 0.5% inside the partition and 1.5% in
the top (Plan of ptf_top, section Power grid). The sign-off runs judge each level alone: the
lane fed over the whole length of its M5 pins, and the top fed at the bumps. Neither adds the
two levels. ``make ir-split`` does that per rail, and for each of the eight lane places:

- The lane is fed only at the top's V5 vias that land on its M5 pins. Because the top's M6
  straps do not repeat with the lane pitch, each place has its own set of feed points.
- The top is fed at the bumps of its sign-off configuration, with every lane drawing the power
  of the lane run and every SRAM 3.5 mW.
- The lane's drop at each place is added to the top's drop at that lane.

``make vt-share`` counts the SLVT cells of both levels and of all levels together, and
``make floorplan-final`` runs the floorplan check on both final databases.

Method
------

- Power is OpenSTA's at TT (0.70 V) with the func constraints. By default each level takes the
  pin activity of its own sign-off workload (build/signoff/NAME/activity/activity.tcl), and an
  input activity of 0.1 when LANE_ACTIVITY or TOP_ACTIVITY is set empty. A workload that
  annotates fewer than 95% of the signal pins stops the check (the lane's workload on the top
  annotated 642 of 152,507 pins).
- A final database is read with its SPEF and propagated clocks. A top without SPEF is read with
  estimated wires and ideal clocks, because a placed top's clock nets have no tree yet. A SPEF
  that names pins missing from the layout (STA-1652) stops the check, since the power would
  come out short.
- Resistances are those of the platform's setRC.tcl for M1 to M7 and the cuts. The kit gives M8
  and M9 none, so they take M7's 0.401 ohm per square, as in sign-off. The flow's
  set_layer_rc values give them about a thousandth of that.
- The solver has nodes on a strap only near the vias below it, 0.48 um apart on M5 and not
  always at a via's centre. It silently ignores a feed box that covers no node. Each feed box
  therefore runs along its strap from the feed point to the nearest via, and 0.3 um beyond
  both. A bump up to 11 um from the nearest M8 via thus feeds that via directly, and the M9
  length in between is not counted.
- The solver gives a lane one node, on its pin nearest the lane's centre, and draws the lane's
  current at the middle of each of its pins. The top's drop at a lane is read at that node.

Feed points
-----------

The feed boxes were first checked on the lane's first route (u_lane_0's feed points, VDD,
vectorless power without SPEF). With bare via footprints many boxes covered no node, and the
drop read more than four times too high:

.. list-table::
   :header-rows: 1

   * - Lane fed at
     - VDD drop
   * - Whole M5 pins
     - 0.14%
   * - Every V4 via on the M5 pins
     - 0.16%
   * - The top's 315 V5 vias, boxes of the via footprint
     - 1.15%
   * - The top's 315 V5 vias, boxes stretched to a node
     - 0.25%

With the stretched boxes the current along the pin that we traced (x = 217.0 um) peaks at each
of its seven feed points and falls to a few uA midway between them, so each feed takes current.
At the top, each of the 210 VDD bump boxes covered an M9 node.

On the lane's second route with its sign-off activity (12.39 mW, as sign-off's power check
found), the same session fed over the whole M5 pins gives sign-off's own figures. Feeding at
the top's vias raises the lane's drop by about 0.03 points:

.. list-table::
   :header-rows: 1

   * - Lane fed at
     - VDD
     - VSS
   * - Whole M5 pins, sign-off's ir check
     - 0.400% (u_core_clock_mux/u_mux)
     - 0.362% (u_core_clock_mux/root_buffer2649)
   * - Whole M5 pins, this session
     - 0.400% (u_core_clock_mux/u_mux)
     - 0.362% (u_core_clock_mux/root_buffer2649)
   * - The top's V5 vias, worst of the eight places
     - 0.431% (u_lane_0 place)
     - 0.401% (u_lane_0 place)

Results
-------

The lane is its second route (6_final.odb and 6_final.spef of 18:36) with its sign-off
activity. The top has no sign-off workload run yet, so it was read with an input activity of 0.1
at three stages:

- routed (6_final.odb and 6_final.spef of 20:23), where its own cells drew 26.12 mW,
- after its clock tree (4_1_cts.odb of 19:10, estimated wires), 24.07 mW,
- placed (3_4_place.odb, with the placement lane views), 21.52 mW.

.. list-table::
   :header-rows: 1

   * - Top database
     - Rail
     - Partition alone
     - Top alone
     - Top at the lanes
     - Together, worst lane
   * - 6_final
     - VDD
     - 0.431%
     - 1.454% (u_transpose/place14596)
     - 0.579% to 0.893%
     - 1.297% (u_lane_2)
   * - 6_final
     - VSS
     - 0.401%
     - 1.358% (u_bank_crossbar/hold23450)
     - 0.557% to 1.200%
     - 1.602% (u_lane_0)
   * - 4_1_cts
     - VDD
     - 0.431%
     - 1.412% (u_transpose/place14596)
     - 0.578% to 0.890%
     - 1.294% (u_lane_2)
   * - 4_1_cts
     - VSS
     - 0.401%
     - 1.198% (u_lane_0)
     - 0.555% to 1.198%
     - 1.599% (u_lane_0)
   * - 3_4_place
     - VDD
     -
     - 8.319% (u_core_clock_mux/u_mux)
     - 0.604% to 0.928%
     -
   * - 3_4_place
     - VSS
     -
     - 8.278% (u_core_clock_mux/u_mux)
     - 0.579% to 1.254%
     -
   * - Limit
     -
     - 0.5%
     - 1.5%
     -
     - 2.0%

On the routed top every figure is within its limit, with 0.07 points left in the partition,
0.05 in the top and 0.40 together. The worst sum is on VSS at u_lane_0, at the north end of the
stack, where the top's drop at a lane is largest. The worst top cells are a BUFx5 in the pair
channel of banks 0 and 1 (287.3, 237.3) and a hold buffer in the lane channel (251.7, 169.0).

In the placed top the clock mux at the root of core_clk reads 8.3%. It sits in the lane channel
(251.7, 317.8), 3.6 um of M1 and M2 rail from the nearest VDD strap, and drives the core_clock
net of 1,781 pins because the tree is not built yet. After the tree the mux sits at the south
edge (341.8, 1.4) and drives one BUFx12f. A cell between two M5 straps lies up to 2.7 um of rail
from either, at about 28 ohm per um for M1 and M2 together, so any cell of high power placed
there shows a local drop of several percent. The top's margin of 0.05 points rests on that.

The placed top was run before the lane's sign-off activity was read, with each lane at its
vectorless 12.94 mW, so only the top's own figures are given for it. On 2 threads the lane
session took about 365 s (16 analyses), the top 407 s routed and 167 s before routing, and the
feed points 5 to 14 s.

SLVT share
----------

Taps, fill, decap and macros are left out. Both levels are their routed databases, as in the
IR results.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - LVT
     - RVT
     - SLVT share
   * - ptf_lane
     - 37,973
     - 1,376
     - 16,671
     - 19,926
     - 3.62%
   * - ptf_top
     - 42,669
     - 789
     - 23,628
     - 18,252
     - 1.85%
   * - All levels
     - 346,453
     - 11,797
     - 156,996
     - 177,660
     - 3.41%

The lane's figures agree with its final report (37,973 cells, 3.62% SLVT). The limit is 32%.

Floorplan check on the final databases
--------------------------------------

scripts/check_floorplan.py reads a final database, but its utilization item counts fill as
cells and reads the lane's routed core as 100.0% full::

    FAIL utilization: 100.0% of the core, target 58 +/- 3%

Without fill and decap the routed lane fills 68.0% of its core, against 57.5% at placement. The
clock tree and the back end's repair (4,353 hold buffers in the second route alone) add cells
after placement, so the 58% target can only be judged at placement. Every other lane item passed
on the final database. On the routed top the check failed only on the known chain balance
across levels, as it does at placement::

    FAIL chains across levels: top chains [1949, 1948, 1948], lane chains about 2480

Failing runs
------------

Each check was run once on an input that must fail.

The IR split with the sum held to 1.5% (same inputs as the 4_1_cts rows)::

    make ir-split FINAL_LANE_ODB=build/power-work/lane_route2/6_final.odb \
        FINAL_LANE_SPEF=build/power-work/lane_route2/6_final.spef \
        FINAL_TOP_ODB=build/power-work/top_4_1_cts.odb FINAL_TOP_SPEF= TOP_ACTIVITY= \
        IR_SPLIT_ARGS="--total-limit 1.5"

    PASS VDD together: 1.294% at u_lane_2, limit 1.5%
    FAIL VSS together: 1.599% at u_lane_0, limit 1.5%

The SLVT share with a limit of 3.5%::

    make vt-share FINAL_TOP_ODB=build/power-work/top_3_4_place.odb VT_SHARE_ARGS="--limit 3.5"

    FAIL ptf_lane: SLVT 3.62% of 37973 cells, limit 3.5%

The floorplan check given the top's database as the lane's::

    make floorplan-final FINAL_LANE_ODB=build/power-work/top_3_4_place.odb \
        FINAL_TOP_ODB=build/power-work/top_3_4_place.odb

    FAIL database: build/power-work/top_3_4_place.odb does not hold ptf_lane

Each exited with status 2 from make. Before the top was routed, ``make vt-share`` stopped with
``FAIL SLVT share: build/ptf_top/pnr/6_final.odb is missing``.

Open
----

- The top's figures use an input activity of 0.1. Once the top's sign-off run has written its
  workload activity, ``make ir-split`` reads it by default.
- The top's drop at a lane is read at one node near the lane's centre. A pin nearer the lane's
  ends can sit a little lower.
- The floorplan check counts fill in the lane's utilization, so ``make floorplan-final`` fails
  on every routed lane until that item leaves fill out or is limited to placement.
