Lane scan chains and the scan port budget
=========================================

The first placed lanes were stitched with each clock domain walked as one block, the core_clk
flops first and the lane_rclk flops last. Chain 3 therefore ended on a lane_rclk flop of the
input register at the west edge, 250 um from its scan_out pin on the east edge. The lane
constraints time scan_in and scan_out against core_clk with half a core cycle each, on the
assumption that every chain starts and ends on a core_clk flop.

The placement report of that run (flow constraints, SS, estimated parasitics) showed the
scan output as the worst path::

    Startpoint: u_input/word_data[126]$_DFF_P_ (lane_rclk)
    Endpoint: scan_out[3] (output port clocked by core_clk)
    -818.11   slack (VIOLATED)

Cause and fix
-------------

- The end of chain 3 was in the wrong domain. The stitcher now takes the largest domain
  (core_clk) for both ends of every chain and puts the other domains as a block in the
  middle of the first chain, with a lockup latch (DLLx1) at each change of domain.
- The next run moved the worst paths onto the two lockup latches, whose D and SI ends sit in
  different functional clocks. Those paths exist only in scan shift. The placement report now
  judges functional timing with the func constraints and disables the latches' arcs. The
  flow constraints still time them, so repair after the clock tree would chase them until
  the constraints give them an exception.

Results
-------

Runs A and B used the first lane netlist (27,719 placed cells), run C the netlist with
DESKEW_DEPTH 8 (26,614 placed cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Constraints in the report
     - core_clk WNS (ps)
     - lane_rclk WNS (ps)
     - TNS (ps)
   * - A
     - domains in sequence, chain 3 ends on lane_rclk
     - flow
     - -818.1
     - -722.4
     - -1540.5
   * - B
     - core_clk at both ends, 2 lockup latches
     - flow
     - -688.4
     - -613.0
     - -1301.4
   * - C
     - core_clk at both ends, 2 lockup latches
     - func, lockup arcs disabled
     - +53.5
     - +503.6
     - 0.0

Open
----

- The lockup latch crossings need a functional-mode exception in the lane constraints. The
  latches are named scan_chain_K_lockup_N.
- Hold was not judged here, because the clocks are still ideal.
