Top clock tree and route on the placed lane views
=================================================

The top was taken from its placement (3_4_place) through the clock tree, global and detailed
routing, fill and the GDS. The routed lane did not exist yet, so every run below reads the lane
timing views of the placed lane (a clock tree built in the view session and then dropped). Their
core_clk insertion is 422 to 487 ps at SS and 225 to 268 ps at FF, which the routed lane will
replace. All clock figures are at SS on estimated parasitics unless a row says otherwise, and
they are estimates for the same reason.

Lanes on the stock tree
-----------------------

The first tree let clock_tree_synthesis balance the lanes by the clock tree path of their view.
The SRAM clock pins were taken off the net before the tree. The tree builder put the 24 clock
gates on a macro tree and drove the eight lane pins and the core_clk mux from one two-level
H-tree on the root net::

    [INFO CTS-0011]  Clock net "core_clock" for macros has 24 sinks.
    [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 1740 sinks.
    [INFO CTS-0098] Clock net "core_clk"
    [INFO CTS-0101]  Average sink wire length 361.48 um
    [INFO CTS-0036]  inserted 47 delay buffers

The lane pins spread over 99 ps, because the branches to the north and south lanes differ in
length. The SRAMs were hung on the nearest leaf of the clock-gate tree (110 to 165 um away) and
arrived up to 145 ps after the registers.

Cause and fix
-------------

- The lane pins and the SRAM pins are taken off the net before the tree. The tree builder then
  sees only the core_clk mux on the root net and builds the registers' tree alone.
- A port buffer at the south pin drives the core_clk mux and a binary trunk to the lanes. The
  trunk starts at the middle of the lane stack and splits into halves by height down to pairs
  of lanes, so every lane pin sits behind branches of equal length. Three repeaters carry the
  250 um from the port to the trunk.
- Delay buffers (BUFx4) go ahead of the trunk or of the core_clk mux until the mean arrival at
  the lanes' registers (pin plus the view's mean insertion) is within 15 ps of the mean at the
  top's registers. With these views the top side took 13 of them.
- Each SRAM gets a BUFx8 of its own beside its clock pin, fed from the net that feeds the
  nearest leaf of the ungated register tree, so that its 25 fF pin does not slow a shared leaf
  and the registers on it.

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers (ps)
     - Lane pins (ps)
     - Lane registers (ps)
     - SRAM pins (ps)
     - Insertion (ps)
     - Skew (ps)
   * - stock, lanes and SRAMs on the tree builder's macro tree
     - 698.3 to 850.2
     - 294.2 to 392.7
     - 716.6 to 879.8
     - 687.9 to 995.1
     - 995.1
     - 307.2
   * - lane trunk, SRAM leaf buffers
     - 650.1 to 793.0
     - 244.1 to 244.5
     - 666.4 to 731.6
     - 692.9 to 817.3
     - 817.3
     - 167.2

Feeding each SRAM buffer from an earlier net of the register tree, 80 ps ahead of the
registers' mean, brought the SRAM pins to 681.7 to 789.0 ps but left the hold repair at 6,968
buffers against 6,971, so it was not kept.

Host lane inputs
----------------

With the placed lane views, hold repair after the tree stopped on the host lane inputs::

    [INFO RSZ-0046] Found 4981 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -254.368 | -289892.281 | u_lane_7/lane_data[10]
    [INFO RSZ-0032] Inserted 15508 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The placed lane has no input hold delay yet. The lane adds it in its own tree stage, after which
its view asks for no hold time at lane_data and lane_valid. The top must not pad these inputs, so
the runs on the placed views read a scratch copy of the flow constraints with set_false_path
-hold to those lane pins. The committed constraints have no such exception, and the final report
and sign-off show these paths as failing until the routed lane views are read.

Repair and global route
-----------------------

Hold repair after the tree added 6,971 buffers. On a trial tree with the SRAMs straight on the
register leaves, the misses before repair were mostly the SRAM write data (wd_in, with 50 ps of
hold in the SRAM view) and, at FF, the lane outputs into the bank crossbar's capture registers.
The lanes are balanced at SS, but the view's insertion shrinks more from SS to FF than the top's
tree does, so at FF the lanes' registers (399 to 443 ps) run ahead of the top's (430 to 548 ps).

Global routing then converged with no overflow. The crossbar channel east of the lanes was not
a hot spot, so the layer adjustments stayed at the placement's 0.25::

    Total         13432464       1801531           13.41%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Stage
     - Constraints
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Run time
   * - 4_1_cts, after repair
     - flow
     - +8.5
     - 0
     - -4.7
     - -35.0
     - 322 s
   * - 5_1_grt, before repair
     - flow
     - -70.2
     - -95.0
     - -25.9
     - -53.4
     -
   * - 5_1_grt, after repair
     - flow
     - +14.2
     - 0
     - -30.5
     - -31.8
     - 981 s
   * - 5_1_grt, after repair
     - func, host lane inputs left out of hold
     - +14.5
     - 0
     - +30.8
     - -3.2
     -

In func mode the host lane inputs read -254 ps of hold at both corners with these views. The
flow constraints also time capture in test mode on test_clk, which func and shift do not have,
and those paths hold the flow's hold figure at -31 ps.

Detailed route
--------------

The first pass of detailed_route (3 threads) took 41 minutes and left 17,366 markers, most of
them on M2 and M3 (eolKeepOut, Short, Metal Spacing)::

    [INFO DRT-0199]   Number of violations = 17366.
    [INFO DRT-0267] cpu time = 02:03:16, elapsed time = 00:41:50, memory = 18804.39 (MB), peak = 20889.36 (MB)

The second pass was down to 6,468 markers at 70% of the design, 37 minutes in. It was stopped
there, so there is no routed database, fill, GDS or sign-off run of the top yet. The route stage
itself had first stopped at once, because detailed_route no longer takes its layers as options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets them with set_routing_layers, as the other stages do.

Port buffers
------------

The tree builder skipped hclk and the eight lane_rclk nets as nets with one sink::

    [WARNING CTS-0041] Net "lane_rclk_0" has 1 sinks. Skipping...

That left hclk on its mux pin and each lane_rclk port on its lane pin with no buffer. A BUFx8 now
sits beside each of those ports. On a tree run up to the repair, lane_rclk_0 reached its lane at
26.6 ps at SS, and the core_clk arrivals did not move. The route above was started before this
change.

Open
----

- Every figure here rests on the placed lane's views. The top must be rebuilt from the tree on
  once the routed lane's views exist, and the balance then sets itself from their insertion.
- With these views the core_clk insertion is 806 ps at SS against 595 ps, and the skew across
  the top's registers, the lanes' registers and the SRAM pins is 147 ps against 100 ps. The
  lanes' own part (422 to 487 ps) is the placed lane's estimate.
- The top's own register tree spreads over about 130 ps at SS, and the SRAM pins come in later
  than the registers that write them, which costs the hold buffers above.
- Detailed routing of the top takes over 40 minutes a pass on 3 threads, and the places of its
  markers have not been read yet.
