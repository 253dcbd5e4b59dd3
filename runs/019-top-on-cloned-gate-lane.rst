The top routed on the cloned-gate lane
======================================

Record 018 signed off the lane with cloned clock gates and ran the top's clock tree stage on its
views. This record carries that top through global and detailed routing, threshold swaps, fill
and GDS, runs the sign-off command on it in the timing and layout groups and the own checks on
both final levels, and then follows the largest flat miss, shift hold at FF, to its cause in the
lane's test_clk tree.

The build
---------

``make top-final NUM_CORES=8 TOP_BACKEND_CORES=12 LANE_ECO=swap TOP_ECO=swap`` in the build
folder of record 018 (its lane, and the top's placement kept from record 017, whose inputs are
the same), after record 018's ``make top-cts`` at 8 threads; every input of the top's stages is
the same at commit c1b0d4d. The clock tree, global and detailed routing read the lane's views of
its routed database, the threshold swaps and later stages its final views. Stage times: clock
tree 1,612 s (8 threads), global route 4,052 s, detailed route 7,226 s, threshold swaps 459 s,
fill 32 s, final 61 s, GDS 41 s (12 threads).

The clock tree stage's lines are in record 018. The global route stage's own lines::

    shift clock: core_clk side 551.3 ps, hclk side 408.9 ps
    ... (8 BUFx4 ahead of the hclk side, 20.6 ps each)
    shift clock: core_clk side 551.3 ps, hclk side 552.9 ps
    [INFO GRT-0096] Final congestion report:
    Total         12895370       1792553           13.90%             0 /  0 /  0
    clock balance on the global routes: 332 swaps
    after the clock balance, SS: setup -27.6 ps, TNS -54.0 ps, hold -63.7 ps
    after the clock balance, FF: setup 147.7 ps, TNS 0.0 ps, hold -48.7 ps
    repair round 1, SS: setup 12.2 ps, TNS 0.0 ps, hold 10.2 ps
    repair round 1, FF: setup 162.6 ps, TNS 0.0 ps, hold -10.9 ps
    repair round 2, SS: setup 12.2 ps, TNS 0.0 ps, hold 10.2 ps
    repair round 2, FF: setup 162.6 ps, TNS 0.0 ps, hold -10.9 ps
    repair rounds end: worst hold -10.9 ps and 0 slew violations, as after the round before

The core_clk arrivals after each stage (register clock pins, func constraints; estimates after
the tree, the global routes' parasitics after global route, the flat extraction of both final
levels for the last row):

.. list-table::
   :header-rows: 1

   * - core_clk (ps)
     - top registers
     - SRAM pins
     - lanes' registers
     - skew
   * - after the tree, SS
     - 447.9 to 538.6
     - 457.8 to 495.6
     - 448.1 to 523.9
     - 90.7
   * - after the tree, FF
     - 296.2 to 371.9
     - 301.0 to 334.7
     - 317.8 to 374.6
     - 78.3
   * - global route, after repair, SS
     - 502.7 to 581.0
     - 531.3 to 568.5
     - 454.8 to 541.1
     - 126.2
   * - global route, after repair, FF
     - 322.0 to 417.7
     - 341.9 to 359.3
     - 324.1 to 389.9
     - 95.7
   * - final levels, flat, SS
     - 461.2 to 543.5
     - 461.6 to 516.9
     - 441.0 to 552.5
     - 111.4
   * - final levels, flat, FF
     - 294.6 to 393.0
     - 294.2 to 321.2
     - 312.8 to 398.4
     - 104.2

The global route's figures come from its own parasitics, which run later than extraction on
this top; the flat rows are clock-report's. At SS every lane's own registers span 91.7 to 93.0
ps flat (77.9 ps in the lane's own final report, timed from an ideal edge at its pin), and lanes
4 to 7 come about 14 ps before lanes 0 to 3; at FF the top's own registers span 98.4 ps, the
SRAM pins coming earliest.

Detailed route: ``[INFO DRT-0199]   Number of violations = 0.`` (01:58:58 elapsed). Threshold
swaps::

    clock_TT, TT, core_clk: top registers 353.5 to 445.2 ps, ..., skew 95.9 ps
    slew: 0 swaps, 0 pins left over the limit
    setup: 0 swaps, worst 24.1 ps
    func_FF: 15 swaps, 0 endpoints left under 0, 0 under 0 after the swaps
    shift_FF: 0 swaps, 1 endpoints left under 0, 1 under 0 after the swaps
    threshold swaps: 15 cells

The one shift endpoint the swaps left is u_frame_reader/request at -4.0 ps in the flow's own
session; the sign-off below times it with margin. Final report (flow's figures): setup +23.8 ps
at SS, hold +8.6 ps at SS, +10.5 ps at TT and +0.1 ps at FF, 43,396 cells, SLVT 1.54%, 0 DRC
markers.

Sign-off, timing and layout groups
----------------------------------

``signoff run signoff/ptf_top.toml -D lane_views=build/ptf_lane/pnr/views --only timing,layout
--out build/signoff/ptf_top_tl -j 8`` (drc, lvs and the function and logic groups were not
run)::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 224 s
    PASS  grid         7 of 7 items passed, 787 s
    PASS  macros       11 of 11 items passed, 2505 s
    PASS  power        13 of 13 items passed, 2509 s
    PASS  parasitics   3 of 3 items passed, 2711 s
    FAIL  electrical   13 of 14 items passed, 2711 s
            fail pending/slew/*/*: nothing fails under the pending row ptf_top:electrical:slew/*/*: remove the row
    FAIL  slack        36 of 40 items passed, 2712 s
            fail pending/hold/func/FF: nothing fails under the pending row ptf_top:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row ptf_top:slack:hold/shift/FF: remove the row
            fail pending/hold/func/TT: nothing fails under the pending row ptf_top:slack:hold/func/TT: remove the row
            fail pending/hold/shift/TT: nothing fails under the pending row ptf_top:slack:hold/shift/TT: remove the row
    PASS  corners      11 of 11 items passed, 2712 s
    PASS  ir           2 of 2 items passed, 4166 s
    PASS  exceptions   3 of 3 items passed, 5074 s
    PASS  clocks       13 of 13 items passed, 5074 s
    PASS  constrained  19 of 19 items passed, 5076 s
    PASS  sdc          32 of 32 items passed, 5080 s
    PASS  routing      6 of 6 items passed, 6074 s
    figures: die_area_um2=1.6861e+05 core_area_um2=1.6677e+05 cell_area_um2=5915 wire_length_um=1.0253e+06 power_mw=240.36 period_ns=0.94118 setup_slack_ns=0.024079 hold_slack_ns=8.4e-05 ...
    SIGNOFF FAIL ptf_top (not signed off): 12 passed; failed: slack, electrical; ...

Every timing and electrical item passes; the two checks fail only on the five pending rows of
record 017, which have nothing under them now. From the items: setup +24.1 ps at SS (line_req
into u_frame_reader/request); hold in both modes +8.6 ps at SS, +10.5 ps at TT and +0.08 ps at
FF (u_bank_crossbar/g_write[4].address[5] into g_write[5].address[6], SI); slew at most 317.7 ps
against 320 ps; clock-pin slew 46.4 ps at TT; static drop 1.02% VDD and 1.00% VSS; total power
240.4 mW (workload, TT). The crossbar hold misses of record 017 (-9.3 ps) are gone on this build (not traced
further), and so is the slew on the lanes' cfg_lane_id pins, whose tie cells the clock tree
stage now splits (12 TIEHI and 13 TIELO).

Own checks on the final levels
------------------------------

``make flat-timing clock-report gray-skew floorplan-final vt-share scan-shift-top
check-floorplan`` on the same build:

- flat-timing: FAIL. Func setup +9.0 ps at SS (into u_lane_0/u_marker_lock/period[4]), func
  hold +1.1 ps at SS and +0.1 ps at FF, shift hold +19.1 ps at SS; shift hold at FF -59.4 ps,
  TNS -47,569.6 ps, on the top's output ports (ahb_hrdata[0] -59.4 ps, line_data[684] -58.0 ps)
  and -2.2 ps inside u_lane_5 (u_scheduler/prbs_state[6], D). Record 015's misses on scan_in and
  into the lanes' reset synchronizers stay gone.
- clock-report: FAIL, core_clk skew 111.4 ps at SS and 104.2 ps at FF (table above); lane_rclk
  27.7 ps at SS and 16.9 ps at FF in every instance.
- gray-skew, vt-share (SLVT 1.54% top, 4.73% lane, 4.30% of 320,812 cells), scan-shift-top (43
  of 43 chains) and check-floorplan: pass.
- floorplan-final: FAIL only on the lane's utilization, 67.8% of the core routed against 65%.

Shift hold at FF on the output ports
------------------------------------

The top's own sign-off passes these ports; flat timing does not. Both time an output port's
budget from the mean test_clk arrival of the registers in the session (at_mean_arrival), and in
flat timing that mean is taken over the lanes' registers too. The flat reference on
line_data[684] is a lane register (u_lane_0/u_elastic/overflow_seen, 407.5 ps at FF) while the
top's launching registers take test_clk at about 320 ps. The lanes' test_clk registers come late
because the lane's tree builder rooted the test_clk tree midway along the lane: the pin is at x =
242.8 um, the tree's root buffer (clkbuf_0_test_clk) at x = 121 um, its branch at 180 um and the
lane's core clock mux at 241.8 um, back beside the pin. On record 018's lane the core_clk
registers took test_clk 134.3 ps after core_clk at SS and 106.2 ps at FF.

A first fix balanced the top's test_clk side to the lanes' measured insertion. A review of the
plan's changed part found nine points (doc/design_review.rst, fourth review, U1 to U9), among
them that the lane figure was a mean over the 1,984 ungated registers only: OpenSTA passes no
rising test_clk through a clock gate whose test enable is held at 1 by a case analysis on
scan_en, so the gated registers take no arrival (the mean over all 9,920 registers is 391.8 ps
at SS); and that the delay buffers of the balance scale 0.64 from SS to FF while the lane's tree
scales 0.73 to 0.79, so that no count of buffers meets both corners. That fix was withdrawn.

The fix at the cause (commit 5f9a899): the lane's clock tree stage takes the tree builder's
buffers off test_clk ahead of the two clock muxes, connects the core mux's test input to the
test_clk pin's net and drives the lane mux's test input from a BUFx16f beside the pin, with a
repeater every clock_buffer_distance. A probe of the lane's clock tree stage on record 018's
placement (3 threads, 24 minutes; ``test clock entry: 3 tree buffers removed, trunk of 4
repeaters over 245.2 um``), measured on its estimates with scan_en left free:

.. list-table::
   :header-rows: 1

   * - Lane, clock tree stage, estimates (ps)
     - core_clk at SS, FF
     - test_clk at SS, FF (all 9,920 registers)
     - hold buffers at the stage
     - input hold cells
   * - record 018's tree
     - 233.3, 160.9
     - 332.2, 234.0
     - 3,618
     - 497
   * - test clock entry
     - 233.3, 160.9
     - 238.3, 164.1
     - 3,565
     - 468

The lane's registers now follow its pins by about the same insertion in both modes. After the
stage's repair the probe read hold -22.5 ps at FF on one family of port paths (exp_advance into
u_queue/exp_data, D), left to the global route's repair. The build of both levels with this
change is the next record.

Shift sessions clocked only the ungated registers
-------------------------------------------------

The same finding (U1) holds for every shift session that reads the shift constraints, the
sign-off's among them. A probe in openroad on the lane's final database with the test clock entry
(6_final with its extraction, SS, one thread; the flow's own backend loading, not a check)
counted the registers whose clock pin takes a rising arrival, and reported the min path into one
gated register's SI pin (u_deskew/g_entry[0].data[0]):

.. list-table::
   :header-rows: 1

   * - Constraints
     - registers with a rising clock arrival
     - min path into the gated SI pin
   * - func
     - 9,918 of 9,918
     - +38.1 ps
   * - shift, scan_en held at 1 at its port (as signed off until now)
     - 1,982
     - no path
   * - shift, scan_en held at 1 on the 203 clock gates' SE pins only
     - 1,982
     - no path
   * - shift, scan_en held at 1 on the 9,918 scan flops' SE pins only
     - 9,918
     - +38.1 ps
   * - shift, scan_en free
     - 9,918
     - +38.1 ps

A case analysis of 1 that reaches a clock gate's SE pin (ICGx*, whose gated clock the Liberty
writes as CLK & IQ, IQ a statetable node) stops the rising edge through the gate. So the shift
sign-off of every earlier record timed the shift paths of the ungated registers only, about a
fifth of each level's registers, while the flow's repair, whose constraints free scan_en, saw
them all. The shift constraints of both levels now leave scan_en free and time it as a shift input
(commit d008ac0). A first form held it at 1 on the scan flops' SE pins only (commit 2136840),
but the synthesized top has no scan flops, and the sign-off's early run failed there with
``1 of 17 exceptions match no path in any mode: set_case_analysis at constraints/ptf_top.shift.sdc:13``.

test_clk between the levels
---------------------------

No check had measured the offset that the lane's shift port budgets rest on: each lane's
registers within 20 ps of the top's own registers' mean test_clk arrival (fourth review, U7).
clock-report now reads the shift sessions too, counts the registers of each group that take no
test_clk arrival and fails on any, and fails a lane whose mean lies more than 20 ps
(TEST_CLK_OFFSET_PS) from the top's. Run on this record's final levels with the shift
constraints of commit d008ac0 (sta sessions shift_ss and shift_ff by hand with the environment of
flow/checks_flat.mk, then ``scripts/flat_check.py <flat> clock``), it fails as it should on the
lane's old test_clk tree::

    test_clk at SS, from the test_clk port (ps)
    group     registers clocked  earliest  latest  mean   from top mean
    ptf_top   5847 of 5847       499.5     617.1   565.6  -
    u_lane_0  9920 of 9920       595.0     703.4   620.6  +55.0
    ...
    u_lane_7  9920 of 9920       593.6     702.1   619.3  +53.7
    test_clk at FF, from the test_clk port (ps)
    ptf_top   5847 of 5847       322.1     440.8   370.3  -
    u_lane_0  9920 of 9920       429.6     520.0   450.9  +80.6
    ...
    u_lane_7  9920 of 9920       428.5     518.7   449.8  +79.5
    FAIL test_clk SS u_lane_0: mean +55.0 ps from the top's own registers' mean, over 20 ps

With this record's own shift constraints (scan_en held at its port) a shift_ss session clocks 2,711
of the top's 5,847 registers and 1,984 of each lane's 9,920, and the check fails on all nine groups.
Edited copies of the records gave a pass within 20 ps and a fail on a missing, empty or short
file, a missing lane and a non-numeric value. The func part of the run matches make clock-report
line for line; its func records were those of make flat-timing, not made again.

The lane's growth, by class
---------------------------

scripts/cell_growth.tcl on record 018's lane (its databases of placement, clock tree, global
route, detailed route and final): placed 26,622 cells, 5,263.2 um²; final 35,596 cells, 6,199.5
um², taps included and fill left out.

.. list-table::
   :header-rows: 1

   * - Class
     - placed
     - final
     - added
     - area added (um²)
   * - hold delay cells (3,618 at the clock tree stage, 3,080 at global route)
     - 0
     - 6,698
     - +6,698
     - 390.8
   * - input hold cells (host lane inputs)
     - 0
     - 497
     - +497
     - 50.7
   * - clock tree buffers
     - 0
     - 1,369
     - +1,369
     - 413.8
   * - clock gates and muxes (141 twins)
     - 64
     - 205
     - +141
     - 40.0
   * - slew, capacitance and wire repair
     - 1,134
     - 1,403
     - +269
     - 40.8

The specification's 65% on the routed core asks for at most 5,945 um², 254 um² under this lane.
Hold delay cells are the largest class by count, the clock tree by area. Record 016 found
10,095 of an earlier lane's 10,921 added cells on scan paths between two clock gates; this lane's
hold cells were not classified by path. The scan order against the clock tree's leaves on
record 018's tree stage (record 018's clock tree database, a metric script run by hand, not
committed): the current order wires 22.8 mm of scan and has 2,963 pairs whose two flops share a
leaf buffer, 955 that share its parent and about 6,000 further apart; an order grouped by leaf
within each chain run would make 7,507 pairs share a leaf but wire 56.8 mm, and windows of 20,
40, 80 and 160 flops give 25.5, 29.5, 37.1 and 43.9 mm with 3,604, 4,247, 5,027 and 5,641 pairs
on one leaf. Record 016's 24 um windows at 60.7 mm overflowed the global route, so none of these
orders is in the flow; the utilization row stays pending.

What was not run
----------------

On this top: drc, lvs and the function and logic groups of the sign-off command, and the own
checks ir-split, xcheck, scan-shift-lane and `make handoff`. The lane of this record is record
018's, signed off there.
