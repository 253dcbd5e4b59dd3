Top route on the routed lane's views
====================================

The top was built from its placement (3_4_place) through the tree, global and detailed routing,
fill and the GDS, against the timing views of the lane's second route (written before the lane's
ECO). The tree is that of commit eeb606b: a level-balanced register tree with BUFx12 leaves, each
SRAM's clock buffer fed from the register-tree net that brings its pin nearest the registers'
mean, and the lane trunk from the south pin.

Clock tree
----------

At SS after the stage, on placement parasitics (flow constraints)::

    top registers 448.3 to 569.6 ps, lane pins 221.0 to 221.2 ps,
    lane registers 448.1 to 532.3 ps, SRAM pins 467.1 to 518.2 ps,
    insertion 569.6 ps, skew 121.4 ps
    at FF: insertion 396.9 ps, skew 93.6 ps

The insertion is within 595 ps; the skew misses 100 ps at SS. The early end is the bank
crossbar's capture registers behind their clock gates, and the late end one leaf behind a
long-wire buffer. Hold repair after the tree added 4,113 buffers (6,062 with the previous tree on
the same views).

Route
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Run time
   * - 4_1_cts, after repair
     - -43.1
     - -58.8
     - -57.9
     - 276 s
   * - 5_1_grt, before repair
     - +1.4
     - -25.4
     - -42.0
     -
   * - 5_1_grt, after two rounds
     - +10.4
     - +26.0
     - -0.9
     - 1,201 s
   * - 5_2_route
     - 0 violations in 7 iterations
     -
     -
     - 3,136 s on 8 threads
   * - 6_final report (func, extracted)
     - +26.2
     - +19.4
     - -4.3
     -

Global routing ended with no overflow (13.36% of the resources used). Detailed routing went from
16,986 violations after the first iteration to none. The final database holds 57,476 cells:
14,783 taps, 24 macros (8 lanes, 16 SRAMs), 5,847 flops, 734 clock buffers and 13,954 repair and
hold buffers.

The first sign-off run of the top found that the tree's trunk, port and SRAM buffers had been
inserted with nets of their own names, which netlist readers take as a clash. The final stage
now renames each such net (39 nets).

First sign-off run
------------------

``signoff run signoff/ptf_top.toml`` ran whole on this database with the lane views it was built
on (commit f728a75, 8 jobs, 49 minutes). It passed 22 checks (DRC, LVS, routing, grid, power,
crossings, gatesim on both netlists, equivalence, bench, coverage, mutants among them) and
failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, hold, shift
     - -180.0 ps at SS, 409 endpoints: the configuration set crossing from hclk to core_clk
       registers, where in shift mode the hclk flops were clocked 211 ps before the core_clk flops
   * - slack, hold, func, FF
     - -4.3 ps, 7 endpoints (read-rotation scan paths)
   * - slack, output hold, shift
     - -24.0 ps at FF on ahb_hreadyout
   * - electrical, slew, SS
     - 22 pins over 320 ps, worst 407.9 ps in the configuration synchronizer
   * - clocks, slew, TT
     - 190.5 ps against 60 ps on 242 read-rotation capture register clock pins
   * - ir
     - 2.93% on VDD and 3.31% on VSS against 1.5%, at 136.4 mW
   * - macros, lef/ptf_lane
     - the layout was made with the placed lane's abstract, whose obstructions differ from the
       routed lane's
   * - levels
     - no PASS run of the lane on the GDS that the top read
   * - structure
     - the two lockup latches were not allowed in the configuration (now listed)
   * - record
     - no recorded row yet

ECO
---

A scripted stage (5_3_eco) runs on the routed database before fill:

- The nets that share a buffer's name are renamed before extraction, because the SPEF reader
  dropped their inner nodes; with those nets partly annotated the first attempt read the lane
  trunk too short and FF hold at -58 ps, and its hold repair stopped at its buffer limit.
- test_clk gets BUFx4 buffers ahead of the hclk clock mux until, at SS, the hclk flops are
  clocked on average no earlier than the core_clk flops in shift mode. Twelve buffers took the
  hclk side from 426.8 ps to 650.9 ps against 638.2 ps on the core_clk side.
- Slew is repaired with 20% margin (48 buffers, 79 cells resized) and func hold with 10 ps
  (157 buffers). The flow constraints also time capture in test mode on test_clk, which neither
  sign-off mode has; a first attempt repaired those paths too and asked for about 2,900 hold
  cells, so test_clk paths are left out of this repair.
- 5,417 nets of the changed cells and their neighbours were routed again, 7 router iterations to
  0 violations, 3,311 s on 8 threads.

The final report after the ECO, on the same lane views, reads SS setup +20.6 ps, SS hold
+30.1 ps and FF hold -9.2 ps, with 42,886 cells. The GDS was then merged again with the GDS of
the lane's final views (after the lane's ECO), which the lane's sign-off run had judged, and the
second sign-off run reads those views.

Second sign-off run
-------------------

``signoff run signoff/ptf_top.toml --record`` on the database after the ECO, with the final lane
views (commit 7af0d87, 8 jobs). Up to its slack check (2,002 s) electrical passed (every slew
miss taken), the configuration crossing's shift-mode hold passed, and slack kept two misses:
-9.2 ps at FF in func on one SRAM address pin, and -98.3 ps at SS in shift on hresetn into its
reset synchronizer (30 to 48 endpoints by corner), which the 212 ps added ahead of the hclk tree
made worse. IR read 2.97% on VDD and 3.32% on VSS. DRC, LVS, grid, power, gatesim, mutants,
coverage and the bench passed again. The run's clock checks had not ended when this was written.
