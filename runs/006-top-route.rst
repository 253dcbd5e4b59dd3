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
