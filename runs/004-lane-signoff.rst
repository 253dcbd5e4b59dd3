Lane sign-off, first whole run
==============================

``make lane-signoff SIGNOFF_RECORD=--record`` ran every check of ``signoff/ptf_lane.toml`` on
the second route (commit a84629d, 6 jobs). It wrote the figures to runs/signoff.csv and ended
in SIGNOFF FAIL with 23 checks passed and three failing.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - hold, func, FF
     - -2.2 ps, 11 endpoints (deskew entries, QN to the next entry's SI)
   * - slack
     - hold, shift, SS / TT / FF
     - -41.2 / -30.8 / -28.4 ps, lane_rst_n into its synchronizer, and at FF 18 more endpoints
       down to -16.1 ps (the Gray pointers and the overflow toggle into their synchronizers)
   * - electrical
     - slew, both modes
     - 60 pins over 320 ps at SS (worst 384.2 ps, a deskew entry's clock gate enable), 22 at TT,
       26 at FF
   * - constrained
     - crossings, func
     - the two lockup latches' paths (core_clk to lane_rclk and back) had no bound

DRC (36 of 100 windows), LVS, routing, parasitics, clocks, grid, IR, power, equivalence,
gatesim on both netlists, crossings, bench, coverage and mutants passed. The setup slack at SS
was +22.2 ps.

Fixes
-----

- The func constraints bound the lockup latches' paths at 700 ps like the other crossings, and
  cut their hold, in place of a false path (the latches feed only SI pins).
- A scripted ECO stage (5_3_eco) runs on the routed database before fill. It reads the
  extracted parasitics, repairs slew with a 10 ps margin and func hold with a 5 ps margin, and
  puts one delay cell in front of each endpoint that shift mode misses or holds by less than
  5 ps, listed by a shift-mode session of its own. Unchanged cells stay locked, and only the new
  and resized cells' nets are routed again.
