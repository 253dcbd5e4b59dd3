Closure probes on record 014's build: port buffers, clock tree, ECO route, scan chains, views
=============================================================================================

Each probe below started from a stage database of the build of record 014 (signed off in record
015) and ran the changed scripts on a copy, at a fixed thread count, beside the others. None of
them went on to a routed database and a sign-off run, so no figure here replaces one of record 015
in the README's targets table. What each probe decided is in the commit that followed it.

Port buffers on their ports
---------------------------

Global placement drew the input buffers of ahb_hwdata[23] to [28] about 140 um from their pins,
and the routed port wires broke the slew limit (up to 385.2 ps at SS). The top's placement now puts
every port buffer in the free sites nearest its pin and holds it there through global placement
(flow/pnr/global_place.tcl)::

    port buffers: 2202 fixed beside their ports, the farthest 1.6 um from its pin

The first probe (on record 014's scan database, 4 threads) failed the clock tree stage's placement
check, since the buffers abutted and the back end pads every cell by a site on each side::

    [WARNING DPL-0011] Padding check failed (2068).
    [ERROR DPL-0033] detailed placement checks failed.

The buffers now keep two sites from each other. On the five-chain netlist the placement stage then
stopped on one buffer that repair had sized up from BUFx2 to BUFx12 and that could not move off a
tap (``input1078 (BUFx12_ASAP7_75t_R) overlaps TAP_TAPCELL_ROW_0_11559``), so the buffers are
released once global placement is done.

.. list-table::
   :header-rows: 1

   * - ptf_top at SS, flow constraints, estimated parasitics
     - Record 014's build
     - Port buffers held
   * - 3_2_global: WNS / TNS (ps)
     - -28.4 / -37.7
     - -44.7 / -113.2
   * - 3_4_place: WNS / TNS (ps)
     - -77.3 / -117.3
     - -126.0 / -242.0
   * - Farthest port buffer from its pin
     - about 140 um (ahb_hwdata[28])
     - 1.6 um

The worst path at 3_4_place is no port path: the changed placement moved the chain order, and a
lockup latch now feeds u_ahb_reset_sync/stage[0] (SI) over 290 ps of wire, against its 700 ps
bound. The next worst are the chain tails into scan_out[0] to [8] (-45.2 ps), which the clock tree
stage's repair has always mended. The routed slew at the port pins is judged on the next build.

ECO route that keeps the other nets' wiring
-------------------------------------------

A route of every net after an ECO takes about two hours on the top. An incremental route was
tried on a copy of the balanced routed top of record 015 (its 5_3_swap): the wires of every net
but those at a change were taken off across ``global_route -end_incremental`` and put back after
it, and the kept nets lost their guides, so that the detailed router would wire only the others.

.. list-table::
   :header-rows: 1

   * - Attempt (8 threads)
     - Changes
     - Nets routed again
     - Detailed route
   * - margins of the full-route ECO (6 ps, 25 ps on SRAM pins)
     - 1,044 delay cells, 56 slew buffers, 39 resized cells
     - 7,207 of 50,247
     - 7,806 violations a fifth of the way through iteration 0 (9 minutes), 23.8 GB; stopped
   * - margin 4 ps, nets whose guides on M1 to M3 cross a change also routed again
     - 64 delay cells and the same slew repair
     - 9,713 (6,925 of them by guides)
     - 21 GB after 12 minutes, still short of a fifth of iteration 0; stopped

With the route of the nets near 13 markers in record 011 (10,110 violations after iteration 0) and
record 010's route with the clock wires kept (76 violations after 20 iterations), this is the third
attempt to route a few nets among wires that the router did not lay in the same session, and none
converged. The ECO route is dropped: a miss on the routed top must be met before the detailed
route, so the clock balance moves onto the global routes (below).

Clock tree on M6 and M7, dropped
--------------------------------

On record 014's global routes the top's registers read 40 to 56 ps later than on its extracted
routes, the SRAM pins 35 to 39 ps and the lanes 8 to 10 ps, so a balance on the global routes would
be biased by class. The clock nets were routed on M4 to M7 and estimated at M5's resistance
(19 ohm/um). They are now routed on M6 and M7 alone, the two layers of least resistance (12 ohm/um),
and estimated on those layers (``set_wire_rc -clock -layers {M6 M7}``). A first variant also held
each SRAM's clock feed within 60 um of its pin, to avoid the feed wires of up to 233 um that record
014's tree had (235 ps of slew on the placement estimate):

.. list-table::
   :header-rows: 1

   * - ptf_top clock tree stage, after the tree, SS (8 to 10 threads)
     - Top registers (ps)
     - SRAM pins (ps)
     - Lane registers (ps)
     - Skew SS / FF (ps)
   * - record 014 (M4 to M7, M5 estimate)
     - 468.5 to 544.7
     - 478.9 to 506.3
     - 449.5 to 534.1
     - 95.2 / 75.3
   * - M6 and M7, SRAM feeds within 60 um
     - 449.4 to 536.6
     - 397.3 to 478.2
     - 425.0 to 509.6
     - 139.3 / 108.3
   * - the same with the leaf nets allowed as feeds
     - not reached
     - 307.6 to 475.4 after the first rounds
     - not reached
     - stopped
   * - M6 and M7, feeds as before
     - 443.7 to 505.9
     - 446.3 to 479.2
     - 425.1 to 509.7
     - 84.5 / 73.3

Within reach, the upper nets of the register tree left SRAM pins up to 74 ps early, and the leaf
nets one 112 ps late, so the feed limit was taken out. With the clocks on M6 and M7 and the feeds
as before, the skew after the tree is within the lanes' own spread (84.6 ps at SS, their view's
earliest and latest clock tree paths), and the tree stage's repair ended at setup +11.4 ps at SS
and hold +7.8 ps at FF (record 014: -36.6 ps and -14.5 ps), with the scan ports cut in func.

Its global route did not converge: it was still removing overflow in extra iteration 41 of 50
after an hour at 8 threads, where record 014's top needed 10, and it was stopped. The placement's
own global route of the same ports held read 13.4% used and no overflow (12.7% in record 014), so
the clock layers are the likely cause, since each of some 7,000 clock pins then needs a via
stack from M1 to M6; the congestion map was not read. The top's clocks are routed on M4 to M7 again and estimated at M5. The balance on the global
routes stays, over the top's registers and SRAM pins only: the global routes overstate the top's
own clock wiring by 40 to 56 ps against 8 to 10 ps on the lanes' trunk, so a lane slowed there
would end late once extracted. Run alone on record 014's clock tree database (8 threads), it made
742 swaps in its 20 passes and took the top's own sinks on the global routes from 473.4 to 606.8 ps
to 500.6 to 606.3 ps at SS (133.5 to 105.7 ps) and from 125.3 to 109.5 ps at FF::

    clock, pass 19, SS: sinks 500.6 to 606.3 ps, skew 105.7 ps
    clock, pass 19, FF: sinks 328.1 to 437.6 ps, skew 109.5 ps
    clock balance on the global routes: 742 swaps

A first run of it read every sink about 40 ps earlier after its first pass: a swapped buffer's
nets lose their estimated parasitics, which are now estimated again after each pass. The stage
then stopped where it read the constraints again (design review T9), since OpenSTA can't replace
an input delay with a reference pin, so its repair rounds, the hold that they pay for the swaps and
the skew once extracted were not reached. The re-read is taken out. With the class differences
above, the top's own sinks would read about 453 to 550 ps once extracted against the lanes' 447
to 538 ps, about 103 ps, an estimate that no run has checked.

Leaf buffers split in x and y
-----------------------------

The 8 register clock pins over 60 ps at TT on record 015's top hang on one leaf net of
u_bank_crossbar/write_clock[4], whose BUFx16f sits beside three registers and drives two more 100 um
north of it (95.9 ps of slew at TT there, 10.6 to 12.8 ps at the near ones). The tree stage split
each leaf's registers only where neighbours lay more than 15 um apart in x, and these lie 13 um
apart in x. It now splits in y as well. On the placement of the port buffer probe, with record
014's routed lane views and the clocks on M6 and M7 (4 threads), the leaves got 41 copies for a far
side against 20, and the stage ended as before: skew 84.5 ps at SS and 73.3 ps at FF, setup
+24.6 ps at SS and hold +0.5 ps at FF after its repair. The clock pin slew at TT was not read.

Lane views against flat timing
------------------------------

Flat timing of record 015's build read -47.9 ps at SS from scan_in[3] into
u_lane_0/u_queue/exp_data[120] (SI), where the top's sign-off through the lane's view read
+38.4 ps. A session of the top with the lane's view reproduced the sign-off's figure; 8.0 ps of
the difference is the launch (flat timing's core_clk reference is u_lane_0/u_queue/g_entry[0].data[0]
at 510.9 ps, the sign-off's u_read_rotation/line_data[182] at 502.9 ps) and 78.3 ps is the arc:

.. list-table::
   :header-rows: 1

   * - Part of the view's optimism on the arc
     - ps
     - Found by
   * - write_timing_model drops the derates
     - 18.4
     - a view written with the derates removed is identical to the one written with them
   * - zero slew at the pin (the arc is scalar, the view has no driving cell)
     - 61.8
     - the lane alone with set_input_transition 292 ps: scan_chain_3_in_buffer from 29.8 to 88.4 ps
   * - slew at the lane's core_clk pin
     - -1.8
     - flat capture path 226.7 ps against 224.9 ps alone
   * - input budget, at_mean_arrival reference, driving cell
     - 0, 0, 3.4
     - the view regenerated with the budget at 0 is identical

Compared on all 350 lane ports of all eight instances at SS and FF, 519 pin and arc pairs are
optimistic by more than 5 ps: every input setup arc (up to 117 ps at SS on cfg_pilot_period of
u_lane_0, whose pins saw 628 ps of slew), the hold arcs of lane_data, lane_valid, scan_in and most
cfg buses (up to 28 ps), every output hold arc (9 to 39 ps, one late delay table an output), and
the lane_rst_n bound (153 ps at SS). Output setup is within 2.5 ps. The views now hold every input
pin to the kit's 320 ps slew limit, so that the top's repair and sign-off see the wires into them.
In func the top's scan ports take two core cycles for setup, since no SI pin captures with scan_en
at 0. A false path there left the lanes' scan ports cut in every mode at the top, whose shift mode
times the lanes through func views, and the early check failed on it, so the lane keeps its func
budgets. Flat timing stays the measure of every path across the lane boundary.

Shift mode across the levels
----------------------------

Every reset pin ends on the D pin of its synchronizer's first scan flop; no flop has an
asynchronous reset. Timing the reset pins in shift as in func (the bound from a launch on test_clk,
hold cut), on modified copies of the constraints in the flat sessions of record 015's build:

.. list-table::
   :header-rows: 1

   * - Flat shift hold
     - Record 015
     - Reset pins as in func
   * - SS
     - -139.1 ps (TNS -441.3)
     - +12.8 ps
   * - FF
     - -148.4 ps (TNS -10,529.8)
     - -66.4 ps (TNS -9,979.5), lane_data_0 into u_lane_0/u_input

That change was not kept. Sign-off holds every shift input to the shift budget (at least 3 ns at
the top) and allows no bound over 700 ps, and a port whose hold is cut must carry a bound, so no
asynchronous treatment fits shift mode: ``set_max_delay: 3.7 (at most 0.7)`` and ``port_hold``
failed the early checks of the variants. The reset pins stay ordinary shift inputs at both levels
(the specification's PL-32a), and their hold is repaired at each level. The rest at FF comes from test_clk: the tree builder put the eight lanes' test_clk pins on one net
with the clock muxes, and u_lane_0's pin was reached 155 ps after u_lane_5's at SS, with 667 ps of
slew. Timed alone with a minimum input budget of -164.2 ps, the lane read -67.0 ps at FF on
u_input/word_data[63] (D), flat timing's endpoint, 0.6 ps from it; budgets that large would put
delay cells on every lane's inputs. The lanes' test_clk pins now get a trunk of their own from a
buffer beside the test_clk port, balanced to the top's mean test_clk arrival as the core_clk trunk
is, and the lane's shift budgets count from 20 ps ahead of its own mean arrival.

The lane's cell growth
----------------------

The routed lane of record 014 has 38,083 cells against 25,682 placed (taps left out of both:
+48%), and 971 um² more cell area (+18.5%). 10,921 of the added cells are hold cells (6,541 from
the clock tree stage, 4,381 from the repair on the global routes), 1,295 the clock tree, 183 slew
and wire repair and 2 setup repair (scripts/cell_growth.tcl and scripts/hold_classes.tcl on the
stage databases; func and shift timed at SS and FF, one corner a session):

.. list-table::
   :header-rows: 1

   * - Hold cells by the path they pad
     - Cells
     - Needed in func
     - Needed in shift
   * - scan shift (SI pins)
     - 10,095
     - 6,508
     - 6,508
   * - host inputs
     - 560
     - 560
     - 556
   * - core-side ports
     - 144
     - 97
     - 133
   * - register to register, core_clk
     - 105
     - 80
     - 80
   * - between the two clock domains
     - 12
     - 0
     - 12
   * - reset
     - 5
     - 2
     - 5

A cell is needed in a mode where its path's slack without its hold cells would be under 0 at SS or
FF; 3,623 cells are needed in neither. Func needs the scan cells as much as shift does, since the
scan flop's SI hold check does not depend on scan_en. Of the chains' 9,916 consecutive pairs, the
1,269 behind one leaf buffer needed no cell, and the 8,002 across two clock gates took 9,934 cells,
although their clock arrivals differ by only 0.9 ps at FF (median): the two clock paths share
nothing below the gates, and the derates on the rest cost more than the hold time. The early
lane_rclk branch for the 129 host-input flops would save nothing, because each feeds eight elastic
entries whose hold slack at FF is only +34 to +40 ps.

The stitcher now keeps each clock gate's flops together within windows along its serpentine
(flow/pnr/scan_stitch.py). On record 014's lane placement, with the global route that the
placement report makes (2 threads, after the placement stage's repair):

.. list-table::
   :header-rows: 1

   * - Chain order
     - Pairs across clock gates
     - Scan wiring (mm)
     - Longest hop (um)
     - Placement's global route
   * - serpentine (record 014)
     - 8,001
     - 13.2
     - 34.8
     - 34.3% used, no overflow
   * - gates together over the whole band
     - 440
     - 112.5
     - 232.5
     - not run
   * - gates together in 3, 6, 12 um windows
     - 5,765, 4,737, 3,470
     - 22.8, 27.1, 40.0
     - 38.4, 36.1, 40.2
     - 35.7%, 36.4%, 39.6% used, no overflow
   * - gates together in 24 um windows
     - 2,254
     - 60.7
     - 54.0
     - overflow (on the five-chain lane in CI)

The lane's clock tree stage on the 24 um order (record 014's lane placement stitched again, the
constraints of commit a029af1, 8 threads) against record 014's:

.. list-table::
   :header-rows: 1

   * - ptf_lane, 4_1_cts
     - Record 014
     - Gates kept together
   * - Hold endpoints found by the repair
     - 5,608
     - 1,261
   * - Hold buffers inserted (``RSZ-0032``)
     - 6,109
     - 1,410
   * - Delay cells in all (HB), cells without taps
     - 6,541, 33,518
     - 1,842, 28,819
   * - Cell area (um²)
     - 5,918.5
     - 5,644.5
   * - After repair: setup SS, hold SS / FF (ps)
     - +13.2, +17.5 / +5.9
     - +13.2, +17.8 / +5.9

Its global route then overflowed (6,150 after 50 extra iterations, 51.4% used against 37.8% in
record 014's lane), so the window was taken down to 12 um. The same lane stitched in 12 um windows
(6 threads):

.. list-table::
   :header-rows: 1

   * - ptf_lane
     - Record 014
     - 24 um windows
     - 12 um windows
   * - 4_1_cts: hold buffers inserted, delay cells in all
     - 6,109, 6,541
     - 1,410, 1,842
     - 2,571, 3,003
   * - 4_1_cts: cells without taps, cell area (um²)
     - 33,518, 5,918.5
     - 28,819, 5,644.5
     - 29,980, 5,712.2
   * - 4_1_cts after repair: setup SS, hold FF (ps)
     - +13.2, +5.9
     - +13.2, +5.9
     - +13.0, +6.0
   * - 5_1_grt: usage, overflow
     - 37.8%, 0
     - 51.4%, 6,150
     - 43.2%, 0 (31 extra iterations)
   * - 5_1_grt before repair: setup SS, hold SS / FF (ps)
     - -40.7, -23.0 / -37.4
     - not read
     - -62.0, -61.1 / -81.8
   * - 5_1_grt repair rounds
     - 4,381 hold cells; setup +11.3 ps at SS and hold +8.9 ps at FF after round 1
     - not run
     - 3,230 hold endpoints; the first pass had not ended after 40 minutes at 6 threads, stopped

With the 12 um order the global route needed 31 extra iterations, and hold read worse before the
repair although the scan wires are longer, which points at clock wires detoured around the crowded
regions; that was not checked. The flow keeps each gate's flops together within one 3 um column
(5,765 pairs across gates, 22.8 mm of scan wiring, 35.7% used at the placement's global route),
the setting with the least added wiring, judged at placement only.

Five scan chains
----------------

The RTL and benches of commit 7216b04 give each partition five chains. The bench (lock, design and
bench groups of both levels' sign-off, commit a029af1 with the working tree of that commit)
passed. Both levels were then placed at 4 threads with the scripts of commit 3db99bd and the
serpentine chain order: the lane's chains hold 1,983 to 1,984 flops (setup +48.1 ps at SS), the
top's three 1,948 to 1,949, and every floorplan check passed on both placements (13 and 24
items), "chains across levels" among them::

    PASS chains across levels: top chains [1949, 1948, 1948], lane chains about 1984

The placed top reads setup +62.6 ps at 3_2_global and -134.4 ps at 3_4_place on one endpoint, the
same lockup latch path into u_ahb_reset_sync/stage[0] (SI) as above. slow_lanes now reports FIGURE lost_words at -100 ppm: 0, as workload does at +100 ppm,
and a dropped or a repeated payload word made it fail with a count of 1.

make handoff on record 015's build
----------------------------------

The hand-off target ran, as the commands that ``make -n handoff`` prints, on copies of the final
databases in 1,058 s at 4 threads. Every read-back passed (LEF and netlist agree on 350 lane
ports and 2,245 top ports, every SPEF driver is annotated, the GDS extents equal the LEF sizes),
the line pin order matched the published order on all 1,026 line ports, and the Gray-bus report
was the same as runs/gray_skew_report.txt. The top's Liberty timed at its ports against the top's
own timing failed, as it should on views without derates:

.. list-table::
   :header-rows: 1

   * - View optimistic by (worst)
     - SS
     - FF
   * - input setup
     - 33.0 ps
     - 20.4 ps
   * - input hold
     - 33.8 ps
     - 21.0 ps
   * - output, for setup
     - 33.9 ps
     - 24.7 ps
   * - output, for hold
     - 87.1 ps
     - 50.9 ps

With the derates taken off the top's own side the input arcs agree to 0.0 ps. An arc edited 100 ps
optimistic in a copy of the view came out as the worst input arc (+127.4 ps).

Not run
-------

No probe reached a detailed route of the changed flow, and no sign-off run or own check ran on any
probe database. The port buffers were judged at 3_4_place only, the clock tree changes at the
clock tree stage, the balance on the global routes up to its last pass, and the chain order at the
lane's clock tree stage and global route. The combined flow of the landing commit has not run past
placement at either level: the top's clock tree probes ran on record 014's four-chain lane views.
The TT corner was not timed
in the view and growth analyses, and the routed clock pin slew at TT was not read.
