Top placement against the lane timing views
===========================================

The first top placement read lane timing views written from the placed lane as it stood,
without a clock tree. The model counted the lane's unbuffered core_clk net as a clock
insertion of 4.5 ns, and every path into a lane failed by that much::

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: u_lane_0 (rising edge-triggered flip-flop clocked by core_clk)
                           -4509.12 -3596.19   macro clock tree delay
                           -4627.45   slack (VIOLATED)

Timing-driven placement and repair reacted to those paths and added 4,797 buffers, and hold
read -4.4 ns for the same reason.

Cause and fix
-------------

- The lane views are now written in a session that builds a clock tree on the placed lane
  first (clock_tree_synthesis with BUFx4, BUFx8 and BUFx12f), with propagated clocks and
  estimated parasitics. The tree is not kept. The views therefore carry an estimate of the
  lane's own insertion until the routed lane replaces them.
- With those views, every remaining miss at the top was a scan port path in functional mode,
  from a lane's scan_out pin to the top's scan_out port on the south edge, or from scan_in to
  a lane. The worst, lane 0 at the north end, has 442 ps after the 471 ps output delay and
  the uncertainty, and spent 312 ps inside the lane model and 374 ps to the port.
- The next run puts the scan ports at the west end of the south edge, nearest the lanes,
  and stitches every chain so that it starts and ends at its scan port edge.

Results
-------

Both runs are ptf_top at 3_4_place, SS, estimated parasitics, func constraints with the
lockup latch arcs disabled. Hold is with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Lane views
     - WNS (ps)
     - TNS (ps)
     - WNS without scan ports (ps)
     - Hold (ps)
     - Placed cells
     - Overflow
   * - no clock tree
     - -4627.5
     - -2,305,149
     - not measured
     - -4395.4
     - 53,165
     - 0
   * - session clock tree
     - -244.3
     - -3117.1
     - +61.7 (line_data[24])
     - +27.3
     - 51,003
     - 0

Open
----

- The scan ports of the far lanes may not meet half a core cycle in functional mode whatever
  the placement, because the route from lane 0 to the south edge is about 330 um. The
  constraints can instead except the scan ports in functional mode, where scan_en is 0.
