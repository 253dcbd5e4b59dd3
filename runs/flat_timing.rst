Flat timing, clock trees and Gray pointers
==========================================

The top is timed flat with its eight lane instances in OpenSTA, from the final netlist of each
level and their extracted parasitics. Each mode and corner gets a session of its own (func and
shift at SS and FF), because a second corner in the same session mixes the corners in the mean
clock arrivals that the port budgets use. The func sessions also write the clock arrivals and the
Gray pointer arrivals. Three make targets judge the sessions:

.. list-table::
   :header-rows: 1

   * - Target
     - Judges
     - Summary and report
   * - flat-timing
     - Setup and hold WNS and TNS in every session, and that every net is annotated
     - build/ptf_top/flat/timing.json, timing.rpt, and the worst paths in MODE_CORNER/setup.rpt
       and hold.rpt
   * - clock-report
     - core_clk and lane_rclk insertion and skew at SS and FF
     - build/ptf_top/flat/clock.json, clock.rpt
   * - gray-skew
     - Arrival of each Gray pointer bit at its synchronizer in all eight lanes at SS and FF
     - build/ptf_top/flat/gray.json, gray.rpt (the hand-off report, a table per instance and
       pointer)

A target passes only on the final inputs with every figure inside its limit. A development run
ends PARTIAL at best, and a session that stops, a missing input or an unreadable record fails.

How a session is built
----------------------

- The top's mode constraints are read as they stand. In func mode, each lane instance also takes
  the CROSSINGS and LOCKUP LATCHES sections of the lane's own func constraints, evaluated under
  current_instance, because the top's constraints see a lane only as its timing view. Without
  them the Gray pointers, the entry reads and the lockup latches inside the lanes would be timed
  as single-cycle paths between lane_rclk_N and core_clk.
- The shift constraints need nothing from the lane, since both levels run on test_clk there.
- Parasitics come from one joined SPEF (scripts/flat_spef.py). We tried read_spef -path for each
  lane first. OpenSTA then leaves the lane side of every net that crosses a lane pin without
  wire, and a top SPEF does not annotate nets driven from inside a lane, because their driver is
  not in the top's network (u_lane_0/exp_ready read 0 fF of wire both ways). The joined SPEF
  makes each lane pin an inner node of the top net and continues the lane's port net from it. On
  a test top SPEF with ten boundary nets, every one of them was annotated from driver to the
  loads on both sides.
- ::clock_tree_built is set before the constraints are read, so the port budgets follow the
  built trees, and every clock is propagated.

The development switch (FLAT_DEVELOPMENT = 1) lets a session run without the top's SPEF. The
lanes are then read with read_spef -path, the top's nets have no wire, and the result is PARTIAL.

Measurements
------------

The limits are make variables, so that a check can be tightened from the command line:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Variable
   * - Setup and hold WNS, every mode and corner
     - 0 ps
     - FLAT_SLACK_PS
   * - core_clk insertion, latest arrival at any register or SRAM clock pin
     - 595 ps
     - CORE_CLK_INSERTION_PS
   * - core_clk skew, latest less earliest over the same pins
     - 100 ps
     - CORE_CLK_SKEW_PS
   * - lane_rclk insertion from the partition's lane_rclk pin
     - 350 ps
     - LANE_RCLK_INSERTION_PS
   * - lane_rclk skew within a partition
     - 80 ps
     - LANE_RCLK_SKEW_PS
   * - Gray pointer bit skew
     - 150 ps
     - GRAY_SKEW_PS
   * - Gray pointer data path, source clock pin to first stage D
     - 700 ps
     - GRAY_DATA_PATH_PS

- A clock arrival is the mean of the early and late arrival at the pin, as sign-off takes it.
  core_clk counts from the core_clk port, over the top's registers, all eight lanes' registers
  and the 16 SRAM clock pins.
- A hierarchical pin has no arrival in OpenSTA, so a lane's lane_rclk insertion counts from the
  driver of the net at its pin. That includes the top's wire from the port buffer to the pin.
- For a Gray pointer, each bit's window runs from its earliest (early) to its latest (late)
  arrival at its first synchronizer stage, counted from the source clock edge. The skew is the
  latest late arrival less the earliest early arrival over the four bits, so the OCV derates
  widen it. The data path is the late arrival at D less the late arrival at the source flop's
  clock pin.

Inputs of the first run
-----------------------

The routed top does not exist yet, so every figure below is a development figure.

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - Top netlist
     - write_verilog from build/ptf_top/pnr/5_1_grt.odb of 12:55 (global route, with the top's
       clock tree built against the placement lane views)
   * - Top parasitics
     - none, top nets without wire
   * - Lane netlist and SPEF
     - the second lane route (build/ptf_lane/pnr/6_final.v and .spef of 18:36), read under
       each instance path

We took the top from global route rather than from placement because the placed top has no
clock tree, and its clock figures would mean nothing.

Results of the first run
------------------------

Flat timing (run times with two sessions in parallel):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Worst hold endpoint
     - Run time (s)
   * - func SS
     - +20.6
     - -161.2
     - -60,398
     - u_bank_crossbar/g_write[7].data[62] SI from scan_in[34]
     - 302
   * - func FF
     - +163.6
     - -95.3
     - -55,669
     - the same
     - 302
   * - shift SS
     - +4316.2
     - -105.0
     - -29,529
     - ahb_hrdata[0]
     - 164
   * - shift FF
     - +4499.4
     - -132.9
     - -85,954
     - ahb_hrdata[0]
     - 163

The hold misses are the top's own paths (scan ports, line_req, the crossbar's lane capture and the
AHB outputs), which the global-route database has not been repaired for and whose wires are
missing. Setup at SS is set by line_data[1020] at the top.

The worst endpoints inside the lanes are the same in all eight instances in func mode, and they
match the second lane route timed alone with its own constraints:

.. list-table::
   :header-rows: 1

   * - Session
     - Inside each lane, flat (ps)
     - Lane alone (ps)
     - Hold endpoint
   * - func SS setup
     - +22.2
     - +17.3
     - not applicable
   * - func SS hold
     - +13.8
     - +13.8
     - u_deskew/g_entry[24].data[108] SI
   * - func FF hold
     - -2.2
     - -2.2
     - u_deskew/g_entry[49].data[36] SI
   * - shift SS hold
     - -15.8 to -50.5
     - -51.2
     - u_lane_reset_sync/stage[0] D

Setup inside the lane is 4.9 ps better flat, because the lane run alone times its worst path
(u_deskew/read_select[3]) from a port with the 450 ps input budget. Hold inside the lanes is not
worse flat on these inputs. The top's wires are missing, though, so these runs cannot show
whether flat timing takes the 4 to 6 ps of hold inside a block that it can take on ASAP7. The FF
hold miss inside the lane is the lane's own and shows in the lane run alone as well.

Clock trees at SS (FF in brackets):

.. list-table::
   :header-rows: 1

   * - Group
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - ptf_top registers (4,877)
     - 485.7 (311.8)
     - 570.3 (359.0)
     - 84.6 (47.2)
   * - SRAM clock pins (16)
     - 529.3 (340.0)
     - 546.2 (351.2)
     - 16.9 (11.2)
   * - Each lane's core_clk registers (8,746)
     - 345.0 (229.8)
     - 413.1 (291.8)
     - 68.0 (62.0)
   * - core_clk overall
     - 345.0 (229.8)
     - 570.3 (359.0)
     - 225.3 (129.2)
   * - lane_rclk, each lane from its pin (1,174)
     - 143.2 (93.3)
     - 176.1 (118.9)
     - 32.9 (25.5)

core_clk fails its 100 ps skew at both corners. The routed lane's registers are clocked about
150 ps before the top's, because the top's tree was balanced against the placement views, which
give the lane 422 to 487 ps of core_clk insertion at SS. The routed lane's views give 227 to
311 ps. The top's tree has since been built again against the routed lane's views (second run).

Gray pointers, the same in all eight lanes while the top has no wires:

.. list-table::
   :header-rows: 1

   * - Pointer
     - Longest data path SS (ps)
     - Skew SS (ps)
     - Longest data path FF (ps)
     - Skew FF (ps)
   * - write (lane_rclk_N to core_clk)
     - 123.7
     - 59.9
     - 63.9
     - 33.1
   * - read (core_clk to lane_rclk_N)
     - 135.7
     - 91.6
     - 70.1
     - 54.1

Bit 3 of each pointer is the slowest, 15 to 17 ps behind the other bits at SS. The read
pointer's skew in the flat run is 16 ps over the lane run alone (75.6 ps). Its source flops sit
behind the top's core_clk tree as well as the lane's, and the 5% derates on that longer clock
path widen the window between early and late arrival.

The lane sessions alone take 22 to 28 s each.

Second run with estimated top parasitics
----------------------------------------

The top's tree was built again at 19:10 against the routed lane's views. We wrote its netlist
and a SPEF of placement-estimated parasitics (estimate_parasitics -placement -spef_file) from
the global-route database of 19:30, converted the SPEF to the extractor's units and name map in
a scratch script, and ran all three targets without the development switch. This run exercises
the joined SPEF on a whole top (2,800 lane nets joined at the lane pins, none left over, 60 s to
write).

Every check fails on the parasitics, as it must. 39 clock nets of the top are annotated only in
part. Their drivers are the top's own trunk and port buffers (core_clock_port*, lane_clock*,
lane_clock_repeater*, sram_clock*, clock_delay*, hclk_port*), each named like the net that it
drives. OpenSTA reads an inner node such as lane_clock_1_118194:2 as a pin of that buffer and
drops it (STA-1652), which is the clash that the first lane route had on its input hold cells.

The 13 unused AHB input bits (ahb_haddr[1:0], ahb_hburst, ahb_hprot, ahb_hsize and ahb_htrans[0])
have no net, and OpenSTA lists them as drivers without parasitics. The session leaves out a
driver that reaches no pin, so they no longer count.

Because the core_clk trunk to the lane pins lost its wire, the lanes' registers read 346.0 to
414.0 ps at SS, against 448.1 to 532.3 ps in the tree stage's own report. The clock and slack
figures of this run are therefore not worth recording. The Gray pointers read as in the first
run within 3 ps. Each session took 308 to 312 s in func mode and 165 to 169 s in shift mode.

Failures on purpose
-------------------

Each check was run once on a bad input or a tightened limit, to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Failing line
   * - gray-skew
     - make gray-skew FLAT_LEVEL=ptf_lane with a scratch lane netlist in which two HB4xp67 delay
       cells follow the inverter that drives u_elastic/write_gray[3] (route 1 lane)
     - FAIL SS ptf_lane write: bit skew 279.2 ps over 150 ps
   * - gray-skew
     - make gray-skew (development inputs) GRAY_DATA_PATH_PS=130
     - FAIL SS u_lane_0 read bit 3: 135.7 ps from its source clock pin, over 130 ps
   * - clock-report
     - make clock-report (development inputs) CORE_CLK_INSERTION_PS=550 LANE_RCLK_INSERTION_PS=150
     - FAIL core_clk SS: insertion 570.3 ps over 550 ps, and FAIL lane_rclk SS u_lane_0:
       insertion 176.1 ps over 150 ps
   * - clock-report
     - make clock-report FLAT_LEVEL=ptf_lane (route 1 lane) LANE_RCLK_SKEW_PS=30
     - FAIL lane_rclk SS ptf_lane: skew 32.8 ps over 30 ps
   * - flat-timing
     - make flat-timing on the development inputs
     - FAIL func SS hold: WNS -161.2 ps, TNS -60398.4 ps, below 0 ps
   * - flat-timing
     - func SS session on the joined SPEF of a test top SPEF with ten nets
     - FAIL func_ss: 50121 drivers without parasitics and 0 partly annotated (annotation.rpt)
   * - all three
     - make flat-timing clock-report gray-skew on the estimated top parasitics (second run)
     - FAIL func_ss: 0 drivers without parasitics and 39 partly annotated (annotation.rpt)
   * - all three
     - make flat-timing without the development switch while the top is not routed
     - make: \*\*\* No rule to make target 'build/ptf_top/pnr/6_final.spef'

Open items
----------

- No run has read the routed top yet. The joined SPEF has been read with a test SPEF and with
  placement estimates only, so its first run on the extracted top must show 0 unannotated
  drivers before its figures count.
- The top's trunk and port buffers must be named apart from their nets, or their nets stay
  partly annotated in OpenSTA, as the input hold nets of the first lane route were in sign-off's
  parasitics check.
- The first lane route named its input hold nets after their cells, and 11,458 coupling
  capacitors of its SPEF could not be placed (STA-1652). The second route has no such clash.
- The shift sessions take test_clk from the top's shift constraints, which hold core_clk and the
  lane clocks at 0 at the ports. The lanes' clock muxes pass test_clk there as well.
- Setup at FF is judged like the other figures, although the requirement names setup at SS only.
