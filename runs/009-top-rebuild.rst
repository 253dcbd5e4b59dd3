Top rebuilt from the floorplan
==============================

The top was built again from its floorplan, for four reasons found in its sign-off runs
(runs/006-top-route.rst):

- Its floorplan had read the placed lane's abstract, whose obstructions differed from the routed
  lane's (macros, lef/ptf_lane). Both abstracts now cover the lane's whole outline on M1 to M5
  and the six implant layers (flow/pnr/abstract.tcl). The abstracts written from the placed and
  from the routed lane were compared and are identical.
- Static drop of 2.97% (VDD) and 3.32% (VSS) against 1.5%. The grid now has M5 straps every
  2.7 um, and M8 and M9 straps 2.0 um wide at a 7.2 um pitch with the deck's 1.0 um spacing
  beside wide wires (M8.S.8 and M9.S.8, which the old 0.4 um spacing broke). The VDD bump points
  of the sign-off configuration moved 1.0 um east onto the new straps. The grid was chosen on
  copies of the routed top whose supply wires were removed and rebuilt, solved with the same
  powers and bump points: 1.05% and 1.09% against 2.97% and 3.32% for the old grid rebuilt the
  same way. Grids that changed only M8 and M9 stayed at 1.65% or more, because about half of
  the rest of the drop sits in the rails and the M2 to M5 via stacks.
- Clock-pin slew of 190 ps on the read rotation's capture registers. The tree builder put
  leaf buffers at branch points on the SRAM columns, and legalization moved them to the far
  side of the SRAM from their registers. After the tree, each leaf buffer over 8 um from its
  registers is moved beside them, a leaf whose registers lie on both sides of a column gets a
  second buffer, and registers hung on a branch net get a leaf buffer (top_cts.tcl, section
  LEAF BUFFERS BESIDE THEIR REGISTERS). On a copy of the previous placement, the worst clock-pin
  slew at TT after global route fell from 219.1 ps (262 pins over 60 ps) to 64.0 ps (1 pin).
- Hold in shift mode on hresetn and the configuration synchronizers, and one SRAM address hold
  at FF. The test_clk balance of shift mode moved from the ECO to the start of global routing,
  so that its buffers are routed with the rest, and the ECO pads the hold endpoints that sessions
  of one sign-off mode and one corner list, in place of a multi-corner repair_timing (which read
  FF hold about 10 ps better than sign-off, and repaired test-mode capture that neither sign-off
  mode has). Output ports are padded at their driver.

The top's timing stages read the lane views of the lane's first ECO round; the listed round
changes only paths inside the lane and one buffer of its scan_en tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - 3_4_place
     - 50,954 cells, 62.2% of the free area, WNS -14.7 ps at SS (estimated, ideal clocks;
       +66.6 ps without the scan ports), overflow 0
     -
   * - 4_1_cts
     - 531 leaves, 157 leaf buffers moved, 38 second buffers, 1 on a branch net; after repair
       SS setup -21.6 ps, FF hold -20.3 ps (estimated)
     - 295 s
   * - 5_1_grt
     - shift clock balanced with 8 BUFx4 (hclk side 683.2 ps against core_clk side 678.8 ps at
       SS, estimated); no overflow; after two repair rounds SS setup +10.9 ps, FF hold -21.0 ps;
       core_clk 462.4 to 583.7 ps at SS (skew 130.2 ps, lanes included)
     - 1,414 s
   * - 5_2_route
     - 0 violations after 8 iterations
     - 4,374 s
   * - ECO lists
     - func FF 28 endpoints (worst -3.5 ps), func TT 1, shift FF 555 (worst -52.6 ps), shift TT
       152, shift SS 2; 582 endpoints in all, 230 of them line_data output ports
     - about 1 minute
   * - 5_3_eco
     - 194 slew violations (104 cells resized, 52 buffers), 1,086 delay cells, none left for lack
       of setup slack; 7,001 nets rerouted; 0 violations after 5 iterations
     - 4,510 s
   * - 5_3_clean
     - the ECO's report is clean, so the database passes through
     - 2 s
   * - 6_final (final report, func, extracted)
     - setup SS +1.8 ps, hold SS +20.9 ps, TT +15.1 ps, FF -10.4 ps; 43,571 cells; router count 0
     - 42 s

The ECO's detailed route routed the whole top again, clock nets included (20,551 violations after
its first iteration, as many as a first route), so its hold lists, made on 5_2_route, no longer
hold exactly on the result: the final report reads -10.4 ps at FF in func.

Two runs of the ECO stopped before routing and were started again: the first on 230 line_data
output ports within the hold margin, which the pad step had left as ports, and the second on
reading a port's setup slack and net through STA objects that do not support ports. Ports are
now padded at their driver, with their setup slack read from the worst path.

The GDS was merged with the final lane's (build/ptf_lane/pnr/views/ptf_lane.gds). The timing
stages ran with TOP_LANE_VIEWS pointing at a copy of the lane's round-1 views and the new
abstract; the lane's final views, written again after record 008, are identical to them.

Own checks on the final databases
---------------------------------

make flat-timing clock-report gray-skew vt-share floorplan-final, on the rebuilt top and the
final lane:

.. list-table::
   :header-rows: 1

   * - Check
     - Previous build (runs/007-flat-final.rst)
     - Rebuilt top
   * - core_clk, SS: insertion, skew
     - 522.8 ps, 115.9 ps
     - 529.1 ps, 107.5 ps (top registers 421.6 to 529.1 ps, SRAM pins 423.5 to 502.1 ps, lanes
       455.3 to 528.2 ps)
   * - core_clk, FF: insertion, skew
     - 379.1 ps, 94.9 ps
     - 383.7 ps, 104.3 ps
   * - lane_rclk, SS
     - 176.9 ps, 35.3 ps
     - 176.9 ps, 35.3 ps
   * - Gray pointers, SS
     - 106.6 ps between bits, 171.3 ps data path
     - 106.7 ps, 171.3 ps (PASS)
   * - Flat func SS setup
     - -76.8 ps
     - -83.2 ps (scan_in into the lanes' queues and marker lock; line_req -28.2 ps)
   * - Flat func FF hold
     - -9.2 ps
     - -10.4 ps (u_transpose/u_half1_bank3 addr_in[0]), then the lane's own -4.2 ps
   * - Flat shift hold, SS / FF
     - -152.1 ps at FF
     - -71.4 ps / -120.0 ps, the lanes' reset synchronizers (lane_rst_n)
   * - SLVT share, all levels
     - 3.41%
     - 3.41% of 349,083 cells
   * - Floorplan on the final databases
     - lane utilization 68.1%, chains across levels
     - the same two failures

Sign-off run
------------

``signoff run signoff/ptf_top.toml -D lane_views=build/ptf_lane/pnr/views --record`` on the
rebuilt top (commit 3bdfa8f), after the lane's own run (OPEN, only its pending items fail):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, gatesim, rtl, mutants, lvs, power,
       placement, grid, drc, parasitics, corners
     - pass
   * - macros
     - lef/ptf_lane now passes (its pending row was removed)
   * - ir
     - pass: 1.15% VDD and 1.16% VSS (8.1 mV) against 1.5%, from 2.97% and 3.32%
   * - slack
     - setup SS -6.4 ps (line_req, 1 endpoint); hold FF -10.4 ps (one SRAM address); shift hold
       on core_rst_n -3.5 / -16.1 / -23.8 ps at SS / TT / FF
   * - electrical
     - 2 pins over 320 ps at SS (330.0 and 326.3 ps)
   * - crossings
     - u_status_sync's first stage [8] feeds a lockup latch of the chain
   * - clocks
     - not finished when this record was written
