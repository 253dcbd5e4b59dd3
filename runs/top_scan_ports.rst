Top scan ports and chain ends
=============================

With lane views that carry a clock tree, the only misses left at the top were scan port
paths in functional mode. The scan ports sat at the east end of the south edge, after the
AHB and clock ports, and the lane chains ended wherever their serpentine stopped, in the
middle or at the west end of the lane.

Cause and fix
-------------

- The scan ports now take the west end of the south edge, under the west columns of the SRAM
  field, which is the part of the edge nearest the lanes. The test controls, the core clock
  and reset, and the AHB port follow to the east.
- Each chain now covers a band of flops across its scan port edge. It runs away from the
  edge in one half of the band and back in the other, so both of its ends lie at the edge,
  beside its scan_in and scan_out pins. Lane chains end within 3 um of the east edge.

The worst path after the change::

    u_lane_0/scan_out[0] (ptf_lane)      190.05
    scan_out[0] (out)                    467.97   data arrival time
                                         441.94   data required time
                                         -26.04   slack (VIOLATED)

Results
-------

ptf_top at 3_4_place, SS, estimated parasitics, func constraints with the lockup latch arcs
disabled, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - WNS without scan ports (ps)
     - Hold (ps)
     - Placed cells
   * - scan ports east, chains end anywhere
     - -244.3
     - -3117.1
     - +61.7
     - +27.3
     - 51,003
   * - scan ports west, chains end at the port edge
     - -26.0
     - -37.3
     - +96.3
     - +26.3
     - 50,997

The lane on its own went from +53.5 to +60.2 ps of core_clk slack with the new chains.

Chain lengths across the levels
-------------------------------

The top has 5,846 flops of its own on 3 chains of 1,948 and 1,949, and a lane chain has
2,479 or 2,480. The top chains are 21% shorter, against the 10% allowed. Two chains would be
2,923 long (18% over), so no whole number of chains meets the rule with the present flop
counts. The floorplan check reports this as its one failing item on the placed top.
