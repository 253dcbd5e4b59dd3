make signoff to its end at one commit
=====================================

``make -j2 signoff NUM_CORES=8 LANE_ECO=0 TOP_ECO=0 SIGNOFF_RECORD=--record`` ran once from start
to end at commit 0c0e9eb, in the build folder of the clean clone of records 010 and 011. Every
stage's content stamp matched that commit's inputs, so no stage was built again: the make went
straight to the two sign-off runs and then to the own checks, on the databases of record 011.
That build folder was begun empty from a clean clone (record 010) and carried on across commits
whose changes its stamps saw; it was not begun again at this commit. The run started at 20:16
and ended at 22:43 (about 2 h 27 min), beside other runs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Open items (each has its pending row)
   * - ptf_lane
     - ``SIGNOFF OPEN``, 24 checks pass
     - about 20 minutes
     - slack: hold func FF -4.2 ps (18 endpoints), shift hold on lane_rst_n -40.5 / -29.9 /
       -28.0 ps at SS / TT / FF; electrical: slew on 53 pins at SS, worst 422.2 ps
   * - ptf_top
     - ``SIGNOFF OPEN``, 25 checks pass
     - 6,893 s with 8 jobs (the routing check ends last)
     - slack: hold func FF -17.5 ps (21 endpoints), shift hold -27.2 / -32.7 / -54.1 ps at SS /
       TT / FF; electrical: slew on 32 pins at SS, worst 412.7 ps; clocks: clock-pin slew
       93.4 ps at TT on 5 of 5,847 pins; levels: the lane's run is OPEN

The top's run of record 011 read FAIL only on two pending rows under which nothing failed; with
those rows removed the same databases read OPEN. runs/signoff.csv was written again by
``--record`` and came out byte for byte the same as record 011's.

Own checks
----------

The make ended ``signoff: failed: check-floorplan floorplan-final flat-timing clock-report``.
These fail on rows already in signoff/pending:

- check-floorplan and floorplan-final: the top's chains against the lane's (21% short) and the
  routed lane's utilization (68.0% against 58%).
- flat-timing: func SS setup -68.3 ps (scan_in ports into the lanes), func FF hold -17.5 ps,
  shift hold -220.7 ps at SS and -192.4 ps at FF into the lanes' reset synchronizers.
- clock-report: core_clk skew 107.3 ps at SS and 101.4 ps at FF against 100 ps.

These passed: the scan shift simulation (lane 4 of 4 chains, top 35 of 35), the four-state reset
check, the Gray-bus report (106.9 ps between bits, 135.8 ps from the source flop), the SLVT share
(3.43%) and the IR split. Every figure is that of record 011, since the databases are the same.
