Build from a clean checkout, stopped in the lane's ECO route
==========================================================

A new clone of the repository with an empty build folder was built towards ``make signoff``, in
two invocations of make: ``make -j2 lane-route top-place NUM_CORES=8`` at commit ed3e0b2, then
``make -j2 signoff NUM_CORES=8 LANE_ECO_CORES=14 TOP_BACKEND_CORES=14 SIGNOFF_RECORD=--record``
at commit 314ab80. The commits between the two changed only the ECO scripts, their settings and
the make fragments, which no stage of the first invocation reads, so the second reran none of its
stages. The build was stopped in the lane's ECO stage (5_3_eco), whose detailed route had been at
2 violations from its 33rd iteration to its 43rd, the last over 13 minutes long; the top's clock
tree and global route then ran on the lane's routed views. No sign-off
figure of this record replaces one in the README; those stay with runs/009-top-rebuild.rst and
the lane's record 005 (commit 3bdfa8f).

Stages reached
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - ptf_lane 4_1_cts
     - tree built and repaired (flow constraints, estimated)
     - 653 s, 8 threads
   * - ptf_lane 5_1_grt
     - after two repair rounds SS setup +11.1 ps, FF hold +10.0 ps (estimated)
     - 1,281 s
   * - ptf_lane 5_2_route
     - 0 violations after 20 iterations
     - 3,853 s
   * - ptf_lane extraction and lists
     - func SS setup +21.6 ps; hold at FF -4.2 ps in func and -30.8 ps in shift, at SS -45.8 ps
       in shift. Within the 12 ps margin: func FF 1,527 endpoints, func TT 45, func SS 0, shift FF
       152, shift TT 9, shift SS 3; 1,547 endpoints in all
     - about 4 minutes, six sessions of 2 threads
   * - ptf_lane 5_3_eco, repair
     - 79 slew buffers on 75 nets (scan-enable nets included, with the case analysis lifted);
       1,555 delay cells, no endpoint left for lack of setup slack; 1,634 cells legalized, at
       most 15.8 um moved
     - a few minutes
   * - ptf_lane 5_3_eco, route
     - every net routed again: 23,257 violations after iteration 0, 139 after the 10th, 30 after
       the 15th, 18 after the 21st, 5 after the 22nd, 2 from the 33rd; stopped in the 43rd
     - about 140 minutes on 14 threads when stopped
   * - ptf_top 3_4_place
     - 51,275 cells, 62.2% of the free area, WNS -29.0 ps at SS (estimated, ideal clocks; +93.0 ps
       without the scan ports), hold +28.3 ps, overflow 0
     - in the first invocation, beside the lane's back end

After the lane's ECO was stopped, the top's back end was started on timing views of the lane's
routed database (commit 35f89d9, ``make -j3 top-route NUM_CORES=8 TOP_BACKEND_CORES=14``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - ptf_lane views of 5_2_route
     - SS, TT and FF timing views, one session each
     - about 75 s each
   * - ptf_top 4_1_cts
     - after repair SS setup -14.1 ps, FF hold -20.3 ps (flow constraints, estimated); core_clk
       at SS: top registers 453.3 to 560.5 ps, lane registers 449.0 to 528.3 ps, SRAM pins 475.2
       to 516.5 ps, skew 111.5 ps; at FF skew 90.9 ps
     - 484 s, 14 threads
   * - ptf_top 5_1_grt
     - shift clock balanced with 8 buffers (hclk side 683.6 ps against core_clk side 679.1 ps at
       SS); no overflow (14.3% usage); after two repair rounds SS setup +22.0 ps, FF hold -20.4 ps
       (estimated); core_clk at SS 465.4 to 581.8 ps (skew 128.3 ps, lanes included), at FF skew
       114.9 ps
     - 1,970 s, beside a CI run of 4 threads
   * - ptf_top 5_2_route
     - started, and stopped with the build
     -

What the lane's ECO route shows
-------------------------------

The 12 ps hold margin of the lists, set to cover the drift of a route of every net (below),
listed 1,547 endpoints against 245 at a margin of 6 ps on the previous build, nearly all of them
scan paths at FF. The route of every net after the repair then took over 40 iterations and still
held 2 violations, as the listed round of runs/008-lane-listed-eco.rst had with 182 new cells
(2 violations near x = 130.5 um from its 36th iteration). The first route of the same placement
reached 0 in 20 iterations. The ECO's route now ends after 36 iterations (eco_settings.tcl), so
that the stage ends and what is left stands in the router's report; that limit has not yet run.
Where the 2 violations of this run lie was not read: the router writes its report only when it
ends.

Time budget of a clean build
----------------------------

From this run and record 009: lane to its routed database about 1 h 45 min with placement, the
lane ECO about 2 h, the top's back end about 3 h at 8 threads (route 4,374 s and ECO route 4,510
s in record 009), and the two sign-off runs. Serially that is over 7 hours. The top's back end
starts only when the lane's final views exist, and both ECOs route every net again
(``global_route -end_incremental`` removes every wire, see below), which doubles each level's
routing time.

Two changes follow for the next build, neither of which has yet run in a whole build. The top's
clock tree, global and detailed routing and extraction now read timing views written from the
lane's routed database before its ECO (one corner a session, as the final views; the FF view of
this build's 5_2_route was written so, in 76 s), so that they run beside the lane's ECO; the
top's ECO lists, its ECO and every later stage read the final views, and sign-off reads those
too. The lane ECO's route ends after 36 iterations. Even so, the lane's ECO route, about 2 hours
here, sets the length of a clean build.

Findings that shaped this build
-------------------------------

- ``global_route -end_incremental`` removes the wires of every net, not only of those changed
  since ``-start_incremental``. On the lane's routed database of the previous build, with no
  change between the two calls, 1,362 clock nets and 36,823 signal nets were wired before and none
  after, and the detailed router then routes every net that has guides from scratch. This is why
  each ECO of this flow routed the whole block again, clock nets included.
- A net's wire detached (``dbWire detach``) before that call and attached again after it came
  through unchanged (no length differed), and the detailed router keeps a wired net without
  guides as it is. A lane ECO on the previous build that kept every clock net so (333 new cells)
  was at 29,319 violations after the first iteration and 76 after the 20th, slower than a route of
  every net, and was stopped there. Keeping every signal net as well stopped at 253 violations.
  The flow therefore routes every net again after the ECO; the kept-clock route stays in
  eco_common.tcl behind a setting that both levels set to 0.
- Drift from the routed database to the final one at FF, read in sessions of one corner on the
  previous build: top func SRAM pins -34.6 ps at the 1st percentile (-42.6 ps at worst), top
  registers -3.1 ps, top shift -7.5 ps at the 0.1th percentile; lane func -9.1 ps at the 1st
  percentile, -18.3 ps at the 0.1th, -40.4 ps at worst. The lane's 12 paths that missed by up to
  4.2 ps had 5.4 to 10.3 ps at its routed database; one capture leaf buffer's delay moved from
  72.6 to 84.0 ps with its new wire. Hence hold margins of 12 ps in the lane and 25 ps at the
  top's SRAM pins (6 ps elsewhere at the top).
- The constraints' port budgets tie each port to a register clock pin chosen from the arrivals
  that the session holds when the SDC is read. The flow's sessions read the SDC before the
  parasitics and so picked another register than sign-off (u_read_rotation/line_data[0] at
  433.8 ps against 396.6 ps); core_rst_n's shift hold at FF read +13.4 ps in the flow against
  -23.8 ps at sign-off, and -20.5 ps with the parasitics read first. Every ECO and list session
  now reads the parasitics first.
- The func constraints hold scan_en by case analysis, and a net under case analysis gets no slew
  repair: the lane's scan-enable net u_deskew/net2427 (a BUFx5 with about 50 clock-gate SE
  loads) was already at 341 ps on the previous build's routed database. The lane ECO lifts the
  case analysis around repair_design (75 nets repaired in this run).
- The scan stitching let a chain run from a synchronizer's first stage into a lockup latch
  (u_config_sync/u_status_sync/stage[0][8], the top's crossings failure in record 009). A first
  stage no longer ends its domain's run ahead of a lockup latch: it swaps places with the nearest
  earlier flop of the same run. In this build's stitched top (3_3_chains), chain 32's hclk run ends on
  u_config_sync/applied_pilot_period[32] ahead of its lockup latch, and its core_clk run on a
  crossbar capture register ahead of the other; no chain ends on a first stage. No sign-off run
  has yet read a layout stitched so.

Not run
-------

The lane's fill, final report, GDS, final views and sign-off run, the top's back end from its
detailed route on and its sign-off run, and the own checks of ``make signoff`` did not run in
this build.
