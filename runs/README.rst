Runs
====

The placement rows end at detailed placement (stage 3_4_place). Their timing is at SS with
parasitics estimated from placement and ideal clocks, read with the func constraints and the scan
lockup latches' arcs disabled, and their overflow is that of a global route made only for the
report. The back-end rows (4_1_cts and 5_1_grt) are read with the flow constraints on the built
clock tree with estimated parasitics. Rows of routed databases give the final report's figures
(func constraints, extracted parasitics) or those of a sign-off run where the row says so, and
their DRC column is the router's count.

The routed pictures are of the final GDS of record 020's top (with that record's lane in it) and
of record 024's lane (stages of commit 0efeb5a), which is signed off (SIGNOFF PASS ptf_lane at
that commit).

.. image:: ptf_top_routed.png
   :width: 600

.. image:: ptf_lane_routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - ptf_lane, chains by domain in sequence (flow constraints)
     - 3_4_place
     - -818.1
     - -1540.5
     - +11.1
     - not measured
     - not routed
     - 5,521
     - lane_scan_chain_ends.rst
   * - ptf_lane, core_clk at both chain ends (flow constraints)
     - 3_4_place
     - -688.4
     - -1301.4
     - +11.1
     - not measured
     - not routed
     - 5,521
     - lane_scan_chain_ends.rst
   * - ptf_lane, DESKEW_DEPTH 8
     - 3_4_place
     - +53.5
     - 0.0
     - +11.0
     - not measured
     - not routed
     - 5,267
     - lane_scan_chain_ends.rst
   * - ptf_lane, chains end at the east edge
     - 3_4_place
     - +60.2
     - 0.0
     - +11.1
     - 0
     - not routed
     - 5,261
     - top_scan_ports.rst
   * - ptf_top, lane views without clock tree
     - 3_4_place
     - -4627.5
     - -2,305,149
     - -4395.4
     - 0
     - not routed
     - 5,986
     - top_lane_views.rst
   * - ptf_top, lane views with clock tree
     - 3_4_place
     - -244.3
     - -3117.1
     - +27.3
     - 0
     - not routed
     - 5,709
     - top_lane_views.rst
   * - ptf_top, scan ports at the west end of the south edge
     - 3_4_place
     - -26.0
     - -37.3
     - +26.3
     - 0
     - not routed
     - 5,711
     - top_scan_ports.rst
   * - ptf_top, next top netlist
     - 3_4_place
     - -14.7
     - -25.4
     - +26.3
     - 0
     - not routed
     - 5,710
     - none
   * - ptf_top, lane trunk, placed lane views (flow constraints)
     - 4_1_cts
     - +8.5
     - 0
     - -4.7
     - not measured
     - not routed
     - 6,376
     - 001-top-route.rst
   * - ptf_top, same
     - 5_1_grt
     - +14.2
     - 0
     - -30.5
     - 0
     - not routed
     - 6,457
     - 001-top-route.rst
   * - ptf_top, same
     - 5_2_route, stopped in its second pass
     - not read
     - not read
     - not read
     - 0
     - 17,366 markers after pass 1
     - 6,457
     - 001-top-route.rst
   * - ptf_lane, own clock trees, repair at SS and FF (flow constraints)
     - 5_1_grt
     - +5.3
     - not read
     - +1.7 (FF)
     - 0
     - not routed
     - not read
     - commit 72c1fd7
   * - ptf_lane, same
     - 5_2_route
     - not read
     - not read
     - not read
     - 0
     - 0 router violations (2,848 s)
     - not read
     - 002-lane-clock-tree.rst

   * - ptf_lane, second route (leaf split, shift clock balance, margined repair)
     - 6_final
     - +8.0
     - 0
     - -2.2 (FF)
     - 0
     - 0 (2,444 s)
     - 6,188
     - 003-lane-route.rst
   * - ptf_lane, same, whole sign-off run
     - sign-off
     - +22.2
     - 0
     - -41.2 (shift SS)
     - 0
     - deck clean on 36 of 100 windows
     - 6,188
     - 004-lane-signoff.rst
   * - ptf_lane, ECO round 1, whole sign-off run
     - 5_3_eco, sign-off
     - +21.3
     - 0
     - -4.2 (FF)
     - 0
     - 0 (4,061 s)
     - 6,205
     - 005-lane-eco.rst
   * - ptf_top, level-balanced tree, routed lane views
     - 4_1_cts
     - -43.1
     - -150.1
     - -58.8
     - not measured
     - not routed
     - not read
     - 006-top-route.rst
   * - ptf_top, same
     - 5_1_grt
     - +10.4
     - 0
     - -0.9 (FF)
     - 0
     - not routed
     - not read
     - 006-top-route.rst
   * - ptf_top, same
     - 6_final
     - +26.2
     - 0
     - -4.3 (FF)
     - 0
     - 0 (3,136 s)
     - not read
     - 006-top-route.rst
   * - ptf_top, same, whole sign-off run
     - sign-off
     - +8.6
     - 0
     - -180.0 (shift SS)
     - 0
     - deck clean
     - 5,866
     - 006-top-route.rst
   * - ptf_lane, listed round and route clean-up, sign-off stopped after its timing items
     - 5_3_clean, sign-off
     - met (figure not kept)
     - 0
     - -31.3 (FF)
     - 0
     - 7 (router), 6 shorts in lvs
     - not read
     - 008-lane-listed-eco.rst (dropped)
   * - ptf_top, rebuilt (new grid, abstract, clock leaves)
     - 4_1_cts
     - -21.6
     - -50.4
     - -20.3 (FF)
     - not measured
     - not routed
     - not read
     - 009-top-rebuild.rst
   * - ptf_top, same
     - 5_1_grt
     - +10.9
     - 0
     - -21.0 (FF)
     - 0
     - not routed
     - not read
     - 009-top-rebuild.rst
   * - ptf_top, same, after the ECO
     - 6_final
     - +1.8
     - 0
     - -10.4 (FF)
     - 0
     - 0 (4,374 s route, 4,510 s ECO)
     - not read
     - 009-top-rebuild.rst
   * - ptf_lane, clean checkout (commit 314ab80), routed, func extracted
     - 5_2_route
     - +21.6
     - 0
     - -4.2 (FF); shift -45.8 (SS)
     - not read
     - 0 (20 iterations, 3,853 s)
     - not read
     - 010-clean-build.rst
   * - ptf_lane, same, ECO with a 12 ps listed hold margin (1,555 delay cells)
     - 5_3_eco, stopped in its route
     - not routed
     - not routed
     - +6.0 (FF, estimated after repair)
     - not read
     - 2 after iterations 33 to 42
     - not read
     - 010-clean-build.rst (stopped)
   * - ptf_top, clean checkout (commit 35f89d9), on the lane's routed views
     - 5_1_grt
     - +22.0
     - 0
     - -20.4 (FF)
     - 0
     - not routed
     - not read
     - 010-clean-build.rst
   * - ptf_top, same build (commit 7a7c35f), detailed route on the lane's routed views
     - 5_2_route
     - not read
     - not read
     - not read
     - 0
     - 0 (7 iterations, 9,834 s beside other routes)
     - not read
     - 011-pass-without-eco.rst
   * - ptf_lane, same build, ECO routing only the nets near its 640 changes (commit not kept)
     - 5_3_eco, stopped by its unrouted-net check
     - not written
     - not written
     - +6.0 (FF, estimated after repair)
     - not read
     - 0 on the 20,923 nets routed; 17,902 nets left unwired
     - not read
     - 011-pass-without-eco.rst
   * - ptf_lane, same build with its ECO left out (LANE_ECO=0, commit 414807f), sign-off
     - 6_final
     - +21.6
     - 0
     - -4.2 (FF, 18 endpoints); shift -40.5 (SS, lane_rst_n)
     - not read
     - 0; DRC deck clean
     - 6,188
     - 011-pass-without-eco.rst
   * - ptf_top, same build with its ECO left out (TOP_ECO=0, commit 414807f), sign-off
     - 6_final
     - +1.6
     - 0
     - -17.5 (FF, 21 endpoints); shift -54.1 (FF, 280 endpoints)
     - not read
     - 0; DRC deck clean
     - 5,843
     - 011-pass-without-eco.rst
   * - ptf_lane and ptf_top, the same databases signed off again by one make signoff from start to
       end at commit 0c0e9eb (no stage rebuilt)
     - 6_final
     - lane +21.6, top +1.6
     - 0
     - as record 011
     - not read
     - 0; DRC deck clean
     - as record 011
     - 012-signoff-one-commit.rst
   * - ptf_lane probe on the new back end (route at 50d002b, swaps at a993423), sign-off
     - 6_final
     - +14.0
     - 0
     - +2.5 (FF); no hold miss in either mode
     - not read
     - 0; DRC deck clean
     - not read
     - 013-backend-shift-hold.rst
   * - ptf_lane, repair rounds at half the margin (6af32a2), routed and extracted, no swaps
     - 5_2_route
     - -2.3
     - -2.3
     - -9.2 (FF)
     - not read
     - 0
     - not read
     - 013-backend-shift-hold.rst
   * - ptf_lane, build from an empty folder on the current back end (e0879da, LANE_ECO=swap),
       sign-off: SIGNOFF PASS
     - 6_final
     - +23.6
     - 0
     - +3.0 (FF); no hold miss in either mode
     - not read
     - 0; DRC deck clean
     - 6,205
     - 014-clean-build-new-backend.rst
   * - ptf_top probe, gated branches balanced, SRAM feeds on the wire (4 threads, record 011's
       placement and lane views)
     - 5_1_grt
     - -17.0
     - -17.0
     - -9.3 (FF)
     - 0
     - not routed
     - not read
     - 014-clean-build-new-backend.rst
   * - ptf_top, same build (clock tree at 763c8c7: gated branches balanced, SRAM feed buffers;
       repair rounds at e0879da, 12 threads)
     - 5_1_grt
     - +10.3
     - 0
     - +10.0 (FF)
     - 0
     - not routed
     - 6,440
     - 014-clean-build-new-backend.rst
   * - ptf_top, same build after its threshold swaps (TOP_ECO=swap), final report (func,
       extracted; its sign-off run was cut short)
     - 6_final
     - +28.0
     - 0
     - +3.1 (FF); shift FF -2.4 after the swaps (u_ahb_reset_sync/stage[0])
     - not read
     - 0
     - not read
     - 014-clean-build-new-backend.rst
   * - ptf_lane, same build, sign-off in ``make signoff`` at 12fe6c5 and again at 7cb238b:
       SIGNOFF PASS both times
     - 6_final
     - +23.6
     - 0
     - +3.0 (FF); no hold miss in either mode
     - not read
     - 0; DRC deck clean
     - 6,205
     - 015-clean-build-signoff.rst
   * - ptf_top, same build (TOP_ECO=swap), sign-off in ``make signoff`` at 7cb238b:
       SIGNOFF OPEN, every miss pending
     - 6_final
     - +29.1
     - 0
     - -5.4 (shift, FF, 1 endpoint); no func miss
     - not read
     - 0; DRC deck clean
     - 6,009
     - 015-clean-build-signoff.rst
   * - ptf_top probe, core clock balance by clock-buffer threshold swaps, no band (variant A),
       final report (func, extracted)
     - 6_final
     - +14.7
     - 0
     - -10.6 (FF, SRAM write data)
     - not read
     - 0
     - not read
     - 015-clean-build-signoff.rst
   * - ptf_top probe, the same with the committed bands (variant C, TOP_CLOCK_BALANCE=1), final
       report (func, extracted)
     - 6_final
     - +16.1
     - 0
     - -12.2 (SS, scan inputs); -4.1 (FF)
     - not read
     - 0
     - not read
     - 015-clean-build-signoff.rst

   * - ptf_top probe, port buffers held beside their pins through global placement (record
       014's netlist, flow constraints)
     - 3_4_place
     - -126.0
     - -242.0
     - not read
     - not read
     - not routed
     - not read
     - 016-closure-probes.rst
   * - ptf_top probe, ECO route keeping every other net's wiring, 64 delay cells on record 015's
       balanced top
     - 5_3_eco, stopped in iteration 0
     - not read
     - not read
     - not read
     - not read
     - 7,806 violations a fifth of the way (1,044-cell attempt)
     - not read
     - 016-closure-probes.rst
   * - ptf_top probe, clocks on M6 and M7, SRAM feeds within 60 um, after the tree's repair
     - 4_1_cts
     - -23.9
     - -62.1
     - +1.1 (FF)
     - not read
     - not routed
     - not read
     - 016-closure-probes.rst
   * - ptf_top probe, clocks on M6 and M7, test_clk trunk, ports held, func scan port cut, after
       the tree's repair (skew 84.5 ps at SS, 73.3 ps at FF)
     - 4_1_cts
     - +11.4
     - 0
     - +7.8 (FF)
     - not read
     - not routed
     - not read
     - 016-closure-probes.rst
   * - ptf_lane probe, chains kept by clock gate (record 014's placement stitched again), after
       the tree's repair
     - 4_1_cts
     - +13.2
     - 0
     - +5.9 (FF)
     - not read
     - not routed
     - 5,644.5, taps aside (5,918.5 in record 014)
     - 016-closure-probes.rst
   * - ptf_lane probe, chains kept by clock gate in 12 um windows, after the tree's repair
     - 4_1_cts
     - +13.0
     - 0
     - +6.0 (FF)
     - not read
     - not routed
     - 5,712.2, taps aside
     - 016-closure-probes.rst
   * - ptf_lane probe, the same (24 um windows), global route before its repair rounds
     - 5_1_grt
     - not read
     - not read
     - not read
     - 6,150
     - not routed
     - not read
     - 016-closure-probes.rst
   * - ptf_top probe, clock balance on the global routes over the top's own sinks (record 014's
       tree), 742 swaps, top sinks 105.7 ps at SS; stopped before its repair rounds
     - 5_1_grt, stopped
     - +35.5 before the balance
     - 0
     - -88.5 (FF) before the balance
     - not read
     - not routed
     - not read
     - 016-closure-probes.rst
   * - ptf_lane, five chains (commit 7216b04 with the constraints then), 4 threads
     - 3_4_place
     - +48.1
     - 0
     - not read
     - not read
     - not routed
     - not read
     - 016-closure-probes.rst
   * - ptf_lane, five chains kept by clock gate in 3 um, build from an empty folder (commit
       b6031cc), first pass, final report; sign-off FAIL on hold at FF (-1.45 ps, 5 endpoints)
     - 6_final, sign-off
     - +23.0
     - 0
     - -1.5 (FF)
     - 0 (38.88% used)
     - 0
     - 6,164 (sign-off)
     - 017-five-chain-build.rst
   * - ptf_lane, the same, delay cells with the route keeping the other nets' wiring (12 cells,
       2,431 nets routed again)
     - 5_3_eco, stopped in iteration 1
     - not read
     - not read
     - not read
     - not read
     - 18,520 after iteration 0
     - not read
     - 017-five-chain-build.rst
   * - ptf_top probe, global-route stage to its end on record 014's tree (commit d3e544e), 4
       threads
     - 5_1_grt
     - +10.2
     - 0
     - +6.2 (FF)
     - 0 (14.37% used)
     - not routed
     - not read
     - 017-five-chain-build.rst
   * - ptf_top, five chains, on the first lane's views (commit d3e544e), after the tree's repair
       (skew 102.0 ps at SS, 94.5 ps at FF, on estimates)
     - 4_1_cts
     - +21.2
     - 0
     - -12.2 (FF)
     - not read
     - not routed
     - not read
     - 017-five-chain-build.rst
   * - ptf_top, the same, global route after the balance (525 swaps) and two repair rounds, 20
       slew violations left
     - 5_1_grt
     - +15.7
     - 0
     - -0.7 (FF)
     - 0 (13.88% used)
     - not routed
     - not read
     - 017-five-chain-build.rst
   * - ptf_lane probe, clock nets given double width and spacing on M2 to M5 after the tree
     - 5_1_grt, stopped
     - not read
     - not read
     - not read
     - overflow after 116 extra iterations, the rule dropped on 65 nets
     - not routed
     - not read
     - 017-five-chain-build.rst
   * - ptf_lane probe, clock tree clusters within 15 um (skew 83.8 ps at SS on a global route of
       the stage's database, 84.7 ps with the flow's clusters)
     - 4_1_cts
     - +10.5
     - 0
     - -22.5 (FF)
     - not read
     - not routed
     - not read
     - 017-five-chain-build.rst
   * - ptf_lane probe, clock tree clusters of 10 sinks (skew 85.2 ps, the same way)
     - 4_1_cts
     - +12.4
     - 0
     - -23.0 (FF)
     - not read
     - not routed
     - not read
     - 017-five-chain-build.rst
   * - ptf_top, five chains, on the first lane's views, routed, threshold swaps (commit ce5188e
       with the swap fixes 40ae48f and 5c550f0), final report; sign-off in the timing and layout
       groups only: hold and the tie cells' slew fail
     - 6_final, partial sign-off
     - +25.1
     - 0
     - -9.3 (FF)
     - 0 (13.88% used)
     - 0
     - not read
     - 017-five-chain-build.rst
   * - ptf_lane probes, the tree and one global route alone on record 017's placement: base,
       branch-point buffers, clones, clones with no cap on a branch's share (core_clk arrival
       spread 106.8, 119.1 to 122.6, 71.9 and 58.4 ps)
     - tree, global route
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - 018-lane-clock-gate-clones.rst
   * - ptf_lane, clock gates cloned every 40 um and no cap on a branch's share, from record 017's
       placement (commits eeef047 to 11f6650), final report; SIGNOFF PASS ptf_lane
     - 6_final, sign-off
     - +5.6 (sign-off)
     - 0
     - +4.4 (FF)
     - 0 (38.26% used)
     - 0
     - 6,173 (sign-off)
     - 018-lane-clock-gate-clones.rst
   * - ptf_top probes, the tree and one global route alone on record 017's placement: base,
       clones, clones with no cap (skew at SS 141.9, 137.6 and 152.0 ps)
     - tree, global route
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - 018-lane-clock-gate-clones.rst
   * - ptf_top on record 018's lane (stages at commit c1b0d4d), final report; sign-off in the
       timing and layout groups passes every item, failing only on five stale pending rows
     - 6_final, sign-off (timing, layout)
     - +24.1 (sign-off)
     - 0
     - +0.08 (FF, sign-off)
     - 0 (13.90% used)
     - 0
     - 5,915 (sign-off)
     - 019-top-on-cloned-gate-lane.rst
   * - ptf_lane probe, the clock tree stage with the test clock entry on record 018's placement
       (test_clk at the registers 238.3 ps at SS against 332.2 ps before)
     - tree stage
     - not read
     - not read
     - -22.5 (FF, after the stage's repair)
     - not routed
     - not routed
     - not read
     - 019-top-on-cloned-gate-lane.rst
   * - ptf_lane with the test clock entry, from record 018's placement (stages at commit eb161a4),
       final report; sign-off fails on slew at ten pins of one net, every other check passes
     - 6_final, sign-off
     - +13.2 (sign-off)
     - 0
     - +3.1 (FF)
     - 0 (38.22% used)
     - 0
     - 6,136 (sign-off)
     - 020-test-clock-entry-build.rst
   * - ptf_top on that lane (tree and routes on the lane's routed views before commit eb161a4,
       later stages at it), final report; sign-off fails on hold at FF and port skew at one register
     - 6_final, sign-off
     - +30.2
     - 0
     - -5.1 (FF, shift, sign-off)
     - 0 (13.92% used)
     - 0
     - not read
     - 020-test-clock-entry-build.rst
   * - ptf_lane on the RTL of commit 91ef7d8, flow at commit a3d45c7, final report after the
       threshold swaps; hold at FF missed in func (host inputs) and in shift (u_core_reset_sync)
     - 6_final
     - +26.6
     - 0
     - -4.1 (FF)
     - 0 (38.82% used)
     - 0
     - not read
     - 021-synchronizer-placement-build.rst
   * - ptf_lane with each synchronizer's stages together and a further repair round (commit
       ca05ec4), 243.108 um wide; sign-off fails on the die area goal and on VSS drop
     - 6_final, sign-off
     - +44.7 (sign-off)
     - 0
     - +3.7 (FF, sign-off)
     - 0 (38.84% used)
     - 0
     - 6,167 (sign-off)
     - 021-synchronizer-placement-build.rst
   * - ptf_top on that lane (commit ca05ec4), global route after four repair rounds, estimated
       parasitics; not taken further
     - 5_1_grt
     - +27.4
     - 0
     - +1.7 (FF)
     - 0 (13.92% used)
     - not routed
     - not read
     - 021-synchronizer-placement-build.rst
   * - ptf_lane with its die held to the area goal (commit 639a7ad), final report after the
       threshold swaps; 10 pins over the slew limit and 77.2 ps of clock pin slew at TT; not
       signed off
     - 6_final
     - +10.3
     - 0
     - +2.9 (FF)
     - 0 (38.84% used)
     - 0
     - not read
     - 021-synchronizer-placement-build.rst
   * - ptf_lane with far clock sinks moved, a 40% route slew margin and its straps shared between
       both ends (commit c03a164), threshold swaps; sign-off fails on 19 pins over the slew limit
     - 6_final, sign-off
     - +8.6 (sign-off)
     - 0
     - +1.6 (FF, sign-off)
     - 0 (38.88% used)
     - 0
     - 6,305 (sign-off)
     - 022-far-sinks-straps-slew-eco.rst
   * - ptf_lane of commit c03a164 after the ECO round (LANE_ECO=1), final report; 4 pins over the
       slew limit
     - 6_final
     - +11.1
     - 0
     - +3.8 (FF)
     - 0 (38.88% used)
     - 0
     - not read
     - 022-far-sinks-straps-slew-eco.rst
   * - ptf_lane after the ECO round and the slew ECO (commit 113630a, LANE_ECO=slew); sign-off
       fails on 2 pins over the slew limit at SS
     - 6_final, sign-off
     - +10.5 (sign-off)
     - 0
     - +2.5 (FF, sign-off)
     - 0 (38.88% used)
     - 0
     - 6,364 (sign-off)
     - 022-far-sinks-straps-slew-eco.rst
   * - ptf_top on the routed views shared by record 022's lanes (commit c03a164), global route
       after three repair rounds, estimated parasitics; core_clk skew 173.4 ps at SS; not routed
     - 5_1_grt
     - +17.4
     - 0
     - +6.1 (FF)
     - 0 (13.91% used)
     - not routed
     - not read
     - 022-far-sinks-straps-slew-eco.rst
   * - ptf_lane with the ECO repairs sized on 2.0x wire resistance and 1.2x capacitance (stages of
       commit abe4be1, LANE_ECO=slew), built from an empty folder; SIGNOFF PASS ptf_lane at
       commit 45a507c
     - 6_final, sign-off
     - +6.3 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0 (global route before the ECO)
     - 0
     - 6,361 (sign-off)
     - 023-eco-wire-scale-lane-signoff.rst
   * - ptf_top on that lane's routed views, global route after three repair rounds, estimated
       parasitics; core_clk skew 174.4 ps at SS
     - 5_1_grt
     - +17.4
     - 0
     - +6.1 (FF)
     - 0 (13.91% used)
     - not routed
     - not read
     - 023-eco-wire-scale-lane-signoff.rst
   * - ptf_top with the resistance-aware global route (commit f87dc06) on the routed views of a lane
       of record 023's flow (build A), after the repair rounds; core_clk skew 87.6 ps at SS
     - 5_1_grt
     - +15.0
     - 0
     - +6.0 (FF)
     - 0
     - not routed
     - not read
     - 024-lane-tree-root-buffer.rst
   * - ptf_lane with the tree levels on BUFx8 and the route slew margin at 30% (stages of commit
       0efeb5a), placement of build A; SIGNOFF PASS ptf_lane at commit 0efeb5a; no ECO cell
     - 6_final, sign-off
     - +13.1 (sign-off)
     - 0
     - +4.5 (FF, sign-off)
     - 0
     - 0
     - 5,960 (sign-off); 5,987 with taps
     - 024-lane-tree-root-buffer.rst
   * - ptf_top on that lane's routed views, global route after two repair rounds, estimated
       parasitics; core_clk skew 93.2 ps at SS
     - 5_1_grt
     - +12.8
     - 0
     - +10.0 (FF)
     - 0
     - not routed
     - not read
     - 024-lane-tree-root-buffer.rst

The cell area is that of the standard cells, taps included, without the SRAMs and lanes.

Present placement
-----------------

The placement of record 014's build; the five-chain netlist has been placed for the lane only
(record 016).

.. list-table::
   :header-rows: 1

   * - Figure
     - ptf_lane
     - ptf_top
   * - Die (um)
     - 243.054 x 38.880
     - 485.856 x 347.040
   * - Placed cells
     - 26,601
     - 50,954
   * - Utilization
     - 57.5% of the core
     - 62.2% of the core, macros included
   * - core_clk WNS (ps)
     - +60.2
     - -14.7 (a scan port), +66.6 without scan ports
   * - Global route usage
     - 33.9%
     - 12.7%
   * - Scan chains
     - 4 of 2,479 to 2,480 flops, 2 lockup latches
     - 3 of 1,948 to 1,949 flops, 2 lockup latches (21% shorter than a lane chain)

.. image:: ptf_lane_placed.png
   :width: 600

Other records: floorplan_check_fault.rst shows the floorplan check failing on a mis-rotated
SRAM.

CI
--

make ci took 1,091 s from a clean clone at commit e73a3d6 with an empty HOME, as .ci/run runs it,
beside probes of the top's and the lane's back end (873 s at commit 7c0881d). It took 955 s from a clean clone at commit 2cdd277, run as .ci/run runs it (three jobs of four
threads, an empty HOME), beside a lane route on 8 threads and other probes, and 811 s at commit
cdf2809 beside the placement of both levels. Before that commit
make ci ran serially: 2,184 s at commit 8a48357 beside the top's global route of record 010, and
1,368 s alone on an earlier commit, the mutants taking 539 s at the top and 225 s in the lane.
