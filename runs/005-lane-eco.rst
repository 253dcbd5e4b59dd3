Lane ECO on the routed database
===============================

The lane's first whole sign-off run (runs/004-lane-signoff.rst) failed on hold at FF, on slew at
60 pins and on the lockup latches' unbounded paths. The constraints took the last; an ECO stage
(5_3_eco) on the routed database takes the others. It runs before fill, in three sessions:

- extraction of 5_2_route (extract.tcl),
- shift mode on the extracted parasitics, which lists every hold endpoint within 5 ps at any
  corner with its worst slack (eco_shift.tcl; 19 endpoints, the worst lane_rst_n into its
  synchronizer at -51.2 ps, the rest the Gray pointers, the overflow toggle, deskew state and a
  few data registers),
- the repair in func mode on the extracted parasitics (eco.tcl).

Round 1
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Read, func, extracted
     - SS setup +8.0 ps, FF hold -2.2 ps
   * - repair_design, 10% margin
     - 28 slew violations, 27 buffers
   * - repair_timing -hold, 5 ps margin
     - 160 hold buffers
   * - Shift-mode endpoints
     - 29 delay cells (HB1xp67, one per 12 ps of miss plus margin)
   * - Setup repair, delay cells kept
     - no setup violation (estimated)
   * - Rerouting
     - 6,199 nets: the changed cells' and their neighbours' within 2 um and one row
   * - Run time
     - 4,061 s on 6 threads, most of it detailed routing (30 iterations to 0 violations)

Two attempts stopped on DRT-1231 (a pin without an access point) on untouched deskew flops, first
in iteration 0 and then, with the neighbours' nets rerouted, in iteration 2. The router had
reused the access points that global routing stored before the new cells existed. With
pin_access run again after legalization it finished.

The sign-off run after round 1 (``make lane-signoff SIGNOFF_RECORD=--record``, commit b3e721b)
passed 24 checks and failed two:

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO
     - After round 1
   * - setup, func, SS
     - +22.2 ps
     - +21.3 ps
   * - hold, func, FF
     - -2.2 ps, 11 endpoints
     - -4.2 ps, 12 endpoints (deskew entries, QN into the next entry's SI)
   * - hold, shift, SS / FF
     - -41.2 / -28.4 ps, up to 230 endpoints
     - met at SS and TT; FF -4.2 ps, the same 12 endpoints
   * - slew, SS
     - 60 pins, worst 384.2 ps
     - 12 pins, worst 351.8 ps (deskew clock-gate SE pins, the scan_en tree)
   * - constrained, crossings
     - lockup latches unbounded
     - met

Rerouting 6,199 nets moved the scan paths' hold by a few ps, and the scan_en tree's slew, which
the first round had not touched, came over the limit after rerouting.

Round 2
-------

The second round read round 1's database with 20% slew margin and 10 ps hold margin. It added
40 slew buffers, 784 hold buffers and delay cells on the shift endpoints within 10 ps, and
rerouted 17,352 nets. Its detailed routing fell from 21,789 violations to 10, then stayed between
10 and 30 for the rest of its 36 iterations (about 80 minutes), and it was stopped. The flow keeps
the first round only, and the lane's final database, GDS and views are round 1's. The next
attempt should pad the 12 scan paths and buffer the scan_en tree alone, so that far fewer nets
are rerouted.
