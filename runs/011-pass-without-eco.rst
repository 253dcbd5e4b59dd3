Route of the nets near an ECO's changes, tried and dropped; a pass with the ECO stages left out
==============================================================================================

The build of record 010 (a clean clone, build folder kept) was taken on. Its lane stood at
5_2_route and its top at 5_1_grt. The top's detailed route ran first, on the lane's routed views,
while an ECO route that keeps the wiring away from the changes was tried on the lane. That route
left nets unrouted and was dropped. The ECO's route of every net takes about two hours on the
lane, so this pass leaves out both levels' ECO stages (``LANE_ECO=0 TOP_ECO=0``). Fill then
reads each level's routed database, and both sign-off runs and the own checks run on that.

Top detailed route
------------------

``make top-route NUM_CORES=8 TOP_BACKEND_CORES=8`` at commit 7a7c35f. The scripts were the same
as in record 010. It ran beside the lane's ECO attempt and the probes below:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 15,427
     - 3,853
     - 3,150
     - 96
     - 1
     - 1
     - 0

The route took 9,834 s on 8 threads. Iteration 0 took 46 minutes and iteration 1 took 72. Record
009's route of the same top took 4,374 s, but it did not run beside other routes. This run's
figures were not split by cause.

ECO route of the nets near the changes
--------------------------------------

An ECO route of every net moved hold at FF by 9.1 ps at the 1st percentile (record 010), and it
stalled at 2 violations for over an hour. So the route was limited to the nets within 1 um of a
new or resized cell: their pins, or their route guides on M1 to M4. Clock nets were included
only within 0.5 um. Every other net lost its guides and was meant to keep its wire, since the
router leaves alone a wired net that has no guides. Rounds on the nets at any markers left were
to follow, with a route of every net if more than 50 violations remained. Margin: 8 ps, which
lists 549 endpoints on the routed database (1,520 at 12 ps).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Lists (8 ps)
     - func FF 544 endpoints, func TT 8, func SS 0, shift FF 29, shift TT 8, shift SS 1; 557 in
       all
   * - Repair
     - 79 slew buffers on 75 nets, 561 delay cells, none left for lack of setup slack; FF hold
       +6.0 ps and SS setup +53.7 ps estimated afterwards; 640 cells legalized, at most 15.8 um
       moved
   * - Route
     - 20,923 of 38,825 nets given to the router; 11,134 violations after iteration 0 (probe,
       6 threads), 3,290 after the 1st, 439 after the 3rd, 30 after the 6th and 2 after the 9th.
       In the build (7 threads) 4 after the 11th and 0 after the 14th, 52 minutes in all
   * - Check
     - the ECO's unrouted-net check stopped the stage, and nothing was written

The cause was found in a database saved right after ``global_route -end_incremental`` in a probe
of the same ECO: not one of its 38,825 nets was wired. On the routed lane with nothing changed,
the same pair of commands left all 38,185 nets wired and guided. After a change, then,
``-end_incremental`` takes the wires off every net. The 17,902 nets that lost their guides had no
wire, and were never routed; the quick convergence counted only the other 20,923. The commit was
taken back. The ECO scripts are again those of record 010: a route of every net, a 12 ps margin.

A second probe routed only the 631 nets within 1 um of 13 markers from an earlier lane report.
It ran on the routed lane with every wire in place and the other nets' guides removed, and had
10,110 violations after its first iteration (8 minutes, 4 threads). It was stopped, and the
cause was not found. Record 010 met the same trouble: with kept clock wires the route reached 76
violations after 20 iterations, and with every signal net kept it stood at 253. This router,
then, does not route cleanly around wires that it has not laid itself in the same session. The
usual way to hold other wires is to make them special nets in a DEF of a scratch session and
splice the new wiring back. That is not built yet.

A route of every net after the same repair (margin 8 ps, 640 new or resized cells) also ran, as
a probe. It used 6 threads at low priority beside the sign-off runs. It had 16,113 violations
after iteration 0, 129 after the 10th, 21 after the 14th and 17 from the 18th to the 20th, when it
was stopped after 112 minutes. Record 010 had 1,634 new or moved cells and 30 violations after the
15th iteration, so the cell count makes little difference to how this route converges.

Pass with the ECO stages left out
---------------------------------

``LANE_ECO = 0`` and ``TOP_ECO = 0`` (commit 5f7df4d) make fill read the routed database. The
lane: ``make lane-final lane-views-final NUM_CORES=7 LANE_ECO=0``, fill 6 s, 6_final 23 s, GDS
13 s, then its views one corner a session. Then ``make -j2 signoff NUM_CORES=8 LANE_ECO=0
TOP_ECO=0 SIGNOFF_RECORD=--record`` at commit 414807f. That run extracted the lane's 5_2_route
again (the extraction's inputs had changed with the ECO settings, and back). It wrote the lane's
routed timing views again too, byte for byte the same as before (sha256), so the top's tree and
routing stages stood.

Lane sign-off run (before the pending rows were updated; the same figures in the run of
``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - 24 checks (DRC, LVS, routing, IR, power, gatesim, equiv, mutants, coverage and the rest)
     - pass
   * - slack
     - setup SS +21.6 ps; hold func FF -4.2 ps (18 endpoints, deskew-entry scan paths); shift
       hold on lane_rst_n into u_lane_reset_sync/stage[0]: -40.5 ps at SS (1 endpoint),
       -29.9 ps at TT (4), -28.0 ps at FF (26)
   * - electrical
     - slew: 53 pins over 320 ps at SS, 31 at TT and FF, worst u_deskew/place2145/A at 422.2 ps
       (the nets whose slew the ECO repairs)
   * - record
     - the hold figure against runs/signoff.csv (-40.5 ps against -4.2 ps), which the run of
       ``make signoff`` writes again

The run of ``make signoff`` read the pending rows of commit 414807f: the lane's new ones and the
top's from record 009. Its verdicts:

- ptf_lane: ``SIGNOFF OPEN``. 24 checks pass. slack and electrical are open, and every item that
  fails there stands in a pending row.
- ptf_top: ``SIGNOFF FAIL``. 24 checks pass, and clocks, electrical and levels are open. slack
  and crossings fail, but only because two pending rows had nothing under them any more:
  setup/func/SS (line_req, -6.4 ps on the previous build) and the configuration synchronizer's
  scan stitching (u_config_sync.acknowledge). Both rows are removed in the next commit. The
  whole top run was not made again with the new list. ``signoff run signoff/ptf_top.toml --only
  slack,crossings -D lane_views=build/ptf_lane/pnr/views --out build/signoff/ptf_top_pending``
  at commit b6e4cd5, on the same databases, read slack OPEN (every miss under a pending row) and
  crossings PASS (SIGNOFF PARTIAL, as every --only run is).

Top sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, gatesim, rtl, mutants, lvs, power,
       placement, grid, drc, parasitics, corners, exceptions, constrained, sdc, macros, ir,
       routing, goals
     - pass. ir: 1.15% VDD and 1.15% VSS (8.0 mV) against 1.5%. drc: the deck ran on 343 of the
       die's 1,715 windows. Mutants 29 of 30 and 19 of 20; coverage 99.36% of lines and 99.18%
       of branches
   * - crossings
     - every crossing passes; only the pending row of the stitching fault fails, since nothing
       fails under it
   * - slack
     - setup SS +1.6 ps (the line_req row fails as unneeded); hold func FF -17.5 ps (21
       endpoints, 85.0 ps in all, worst u_frame_writer/advance_word[2] into
       u_bank_crossbar/g_capture[3].word[28] SI); shift hold -27.2 ps at SS (core_rst_n, 1
       endpoint), -32.7 ps at TT (129) and -54.1 ps at FF (280, 6,536 ps in all, worst
       u_config_sync/applied_seed[173] into cfg_seed[173])
   * - electrical
     - slew at SS: 32 pins over 320 ps, worst u_config_sync/_06406_/Y at 412.7 ps and input28/A
       at 385.1 ps
   * - clocks
     - clock-pin slew at TT: 93.4 ps on 5 of 5,847 pins (u_bank_crossbar/g_write[6].data[13]
       CLK), against 190.5 ps on 242 pins before the top's clock leaves were moved beside their
       registers
   * - levels
     - open: the lane's own run is OPEN, not PASS

The whole top run took 6,964 s with 8 jobs. Its routing check was the longest part: tiles 17 and
21 were cut into quarters and checked one at a time. The top's final report (func, extracted)
read setup SS +0.7 ps and hold FF -17.5 ps, with 42,204 cells and 0 router violations.

Own checks of ``make signoff`` on the final databases
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift-lane, scan-shift-top
     - PASS: lane 4 of 4 chains (9,918 flops); top 35 of 35 with the lanes (85,189 flops)
   * - xcheck
     - PASS: 1,306 line words, no unknown control output after reset
   * - check-floorplan, floorplan-final
     - FAIL on the known items: chains across levels (top chains of 1,948 to 1,949 flops
       against the lane's 2,480), and the routed lane's utilization of 68.0% against 58%
   * - flat-timing
     - FAIL: func SS setup -68.3 ps (TNS -422.9 ps), the scan_in ports into the lanes' queues
       and schedulers, then line_req -33.3 ps; func FF hold -17.5 ps (TNS -1,440.3 ps), the
       top's u_bank_crossbar capture SI, then line_data ports down to -10.6 ps; shift hold
       -220.7 ps at SS and -192.4 ps at FF, lane_rst_n into each lane's reset synchronizer
   * - clock-report
     - FAIL: core_clk 422.6 to 529.9 ps at SS (skew 107.3 ps; the top's registers 426.0 to
       525.5, the SRAM pins 422.6 to 463.0, the lanes 454.7 to 529.9) and 283.7 to 385.1 ps at
       FF (101.4 ps), against 595 ps and 100 ps; lane_rclk 176.9 ps and 35.4 ps at SS, 118.3 ps
       and 25.7 ps at FF, in every instance
   * - gray-skew
     - PASS: at most 106.9 ps between the bits of a pointer and a data path of at most 135.8 ps
       at SS (runs/gray_skew_report.txt)
   * - vt-share
     - PASS: SLVT 3.62% of the lane's 37,973 cells, 2.02% of the top's 42,204, 3.43% of all
       345,988
   * - ir-split
     - PASS: VDD 0.436% in a partition, 1.068% at the top, 0.993% together; VSS 0.403%, 1.046%
       and 1.131% (lane 12.39 mW, top cells 32.13 mW, 3.5 mW an SRAM)

``make signoff`` ended with ``signoff: failed: levels check-floorplan floorplan-final
flat-timing clock-report``. levels is the top's FAIL above, and the other four are the known
pending keys scan_chain_balance, partition_utilization, flat_timing and clock_skew_core.
