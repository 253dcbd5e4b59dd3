Flat timing of the routed levels
================================

``make -j2 flat-timing clock-report gray-skew`` ran on the final netlist and parasitics of the
top after its ECO (commit 7af0d87) with the lane's after its ECO (commit b3e721b), one sta session
a mode and corner. The sessions took 311 s (func SS), 314 s (func FF), 173 s each in shift mode,
and 62 s to join the SPEFs. Every net was annotated.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Insertion (ps)
     - Skew (ps)
     - Limit (ps)
   * - core_clk, SS
     - 522.8
     - 115.9
     - 595 and 100
   * - core_clk, FF
     - 379.1
     - 94.9
     - 595 and 100
   * - lane_rclk, SS, each instance from its pin
     - 176.9
     - 35.3
     - 350 and 80

At SS the top's registers span 424.8 to 522.8 ps, the SRAM clock pins 406.9 to 482.5 ps and the
lanes' registers 446.1 to 522.6 ps. The skew misses by 15.9 ps, set by the earliest SRAM pin
against the latest top register.

Gray pointers
-------------

Every bit of both pointers of all eight lanes is within 106.6 ps of the other bits of its pointer
(read pointer at SS) and within 171.3 ps of its source flop (write pointer at SS), against 150 ps
and 700 ps. The report handed to integration is runs/gray_skew_report.txt.

Timing
------

.. list-table::
   :header-rows: 1

   * - Session
     - Worst (ps)
     - Where
   * - func SS setup
     - -76.8
     - scan_in ports into the lanes' first chain elements. The top's func constraints give a
       scan input half a cycle, and the lane adds its input hold cells behind it.
   * - func FF hold
     - -9.2
     - an SRAM address pin from its write register, then -4.2 ps on the lanes' 12 deskew scan
       paths (as in the lane alone)
   * - shift SS hold
     - -143.2
     - lane_rst_n_N into each lane's reset synchronizer, hresetn, and the status and event
       synchronizers of the configuration crossing
   * - shift FF hold
     - -152.1
     - the same, and exp_advance from the top's frame writer into the lanes' insert queues

Shift mode across the hierarchy is not seen by either level alone: the top's view of a lane
gives no hold requirement for the test clock's path through the lane's own mux, and the lane is
timed from its pins. The lane side of test_clk arrives later than the top's frame writer, which
is what the flat run finds. The top's next ECO must be judged flat in shift mode.
