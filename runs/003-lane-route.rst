Lane route and first sign-off
=============================

The lane was routed twice from the same placed database (36,767 nets on M2 to M5). Both runs
used the clock tree of "Lane clock tree". This record covers what the first sign-off run found
and what the second route changed.

First route
-----------

Detailed routing went from 19,744 violations after the first pass to none, in 2,848 s on 4
threads. The final report (func constraints, extracted parasitics) read::

    setup SS +3.1 ps, hold SS -2.2 ps, TT -6.9 ps, FF -9.9 ps
    core_clk at SS: latest register 304.4 ps, spread 72.4 ps
    lane_rclk at SS: latest register 176.6 ps, spread 32.8 ps

The sign-off run failed on these items:

- Seven checks that read the final netlist stopped in Yosys (``Cannot add cell
  \input_hold2708 because a signal with the same name was already created``). The input
  hold cells had been given the same name as their nets. The parasitics check failed for the
  same reason (448 nets without parasitics).
- clocks: 69.4 ps at TT on five clock pins of one deskew entry, against 60 ps. Their leaf
  buffer drove 10 flops over 16 fF of wire.
- electrical: 265 data pins over the 320 ps slew limit at SS (worst 433 ps), all on nets that
  global routing had estimated under it.
- slack, shift mode: 230 crossing endpoints missed hold at FF by up to 67 ps. In shift mode
  both domains run on test_clk, and the lane flops were clocked about 75 ps before the core
  flops, so paths from the lane side into the core side synchronizers had no hold margin.
- slack, func mode: the two lockup latches' paths between core_clk and lane_rclk (setup
  -308 ps, hold -58 ps), and 97 FF hold endpoints a few ps short.

DRC (on 36 of 100 windows), LVS, routing, grid, placement, the bench and coverage passed.

Second route
------------

- Input hold nets are named apart from their cells.
- The leaves whose flops see more than 30 ps at SS on placement parasitics are split in two
  (85 leaves), which brought the worst clock pin at TT from 44 to 32 ps before routing.
- test_clk gets five BUFx4 ahead of the lane mux, so that in shift mode the lane side is
  clocked on average no earlier than the core side (424.2 against 414.6 ps at SS).
- Global routing repairs slew and capacitance with 20% margin and hold with 10 ps, in two
  rounds, with every clock driver held in place. Without the hold, legalizing 4,335 new hold
  cells moved clock buffers by up to 9 um and took FF hold from +10 to -50 ps.

An attempt with the tree's buffers every 25 um and smaller leaves (16 flops, 25 um) gave
1,820 clock nets and failed global routing with 372 overflow on M4. Letting the clock use M2
and M3 left 6 overflow and read -116 ps setup, so both were dropped.

Second route, result
--------------------

The second global route read -40.9 ps of setup and -42.0 ps of hold at FF before repair, and
+11.1 ps and +10.0 ps after the two rounds (4,353 hold buffers). Detailed routing went from the
first pass to no violation in 35 iterations, 2,444 s on 8 threads. The final report (func
constraints, extracted parasitics) read::

    setup SS +8.0 ps, TT +110.0 ps, FF +165.0 ps, TNS 0
    hold SS +13.8 ps, TT +4.1 ps, FF -2.2 ps
    core_clk at SS: mean 263.7 ps, latest 306.5 ps, spread 68.0 ps
    lane_rclk at SS: mean 160.3 ps, latest 176.7 ps, spread 32.8 ps
    worst clock pin slew at TT 41.3 ps
    37,973 cells, SLVT 3.62%, LVT 43.90%

The lane's cell count rose from 26,601 placed to 37,973 routed, most of it hold buffers on the
crossings and scan paths and the input hold cells.
