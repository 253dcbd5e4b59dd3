The lane with its test clock entry, and the top on it
=====================================================

Record 019 traced the flat shift hold misses on the top's outputs to the lane's test_clk tree,
rooted midway along the lane. This record builds the lane with the test clock entry (commit
5f9a899) from record 018's placement, signs it off, and builds the top on it.

The lane
--------

``make lane-final NUM_CORES=3 LANE_ECO=swap`` in a clean clone whose build folder held record
018's lane through detailed placement. The clock tree, global and detailed routing ran at commit
5f9a899, the extraction, threshold swaps, fill, final stage and views at commit eb161a4 (the
fixes below), and every input of the lane's stages is the same at commit eb161a4. Stage times at
3 threads: clock tree 1,566 s, global route 628 s, detailed route 3,827 s, threshold swaps 322 s,
fill 4 s, final 26 s. From the clock tree stage::

    clock gate clones: 141
    test clock entry: 3 tree buffers removed, trunk of 4 repeaters over 245.2 um
    shift clock: core side 244.0 ps, lane side 300.4 ps
    after repair, SS: setup 15.7 ps, TNS 0.0 ps, hold 0.5 ps
    after repair, FF: setup 211.4 ps, TNS 0.0 ps, hold -22.5 ps

The global route used 38.22% with no overflow and ended its one repair round at +8.3 ps of hold at
FF; the detailed route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - ptf_lane, final report
     - record 018
     - this build
   * - setup at SS, hold at FF
     - +5.2 ps, +4.4 ps
     - +13.2 ps, +3.1 ps
   * - core_clk insertion and arrival spread at SS
     - 313.3 ps, 77.9 ps
     - 308.3 ps, 71.4 ps
   * - lane_rclk arrival spread at SS
     - 25.2 ps
     - 25.8 ps
   * - clock pin slew at TT, cells
     - 40.0 ps, 34,677
     - 48.2 ps, 34,081
   * - threshold swaps
     - 0
     - 33

Two faults of the entry were found on the way and fixed before the sign-off run:

- The trunk buffer and its net are both named test_clock_trunk, and each repeater shares its name
  with its net. The sign-off's equivalence check stopped on the netlist (``ERROR: Cannot add cell
  `\test_clock_trunk' because a signal with the same name was already created``). The final stage
  now renames such nets before the netlist and parasitics are written (commit 23d06d3, ``renamed 5
  nets that shared a cell's name``).
- The SPEF reader drops the wire of a net that shares a cell's name (STA-1652), so every session
  on the routed extraction read the trunk without wire: the lane mux's test input 58.5 ps from the
  pin at FF against 112.5 ps (fifth review, V1). The threshold swaps then read false shift hold
  misses at FF and made 720 swaps for them (``shift_FF: 720 swaps, 41 endpoints left under 0``,
  worst u_elastic/u_overflow_sync/stage[0][0] at -30.5 ps). The extraction, swaps and views now
  rename first (commit eb161a4). On the renamed extraction the swaps read ``shift_FF: 0 hold
  endpoints under 3 ps`` and made 33 swaps in all. The views of the routed database changed by
  about 0.07 ps in some arcs.

The shift constraints of both levels now leave scan_en free (commit d008ac0, record 019), so the
lane's shift sign-off times every register: 50,481 timed endpoints against 40,360 in record 018's
run.

Sign-off, ``make lane-signoff NUM_CORES=3 LANE_ECO=swap SIGNOFF_RECORD=--record`` at commit
eb161a4::

    FAIL  electrical   7 of 13 items passed, 1000 s
            fail slew/func/SS: 10 pins over; worst u_deskew/place2345/A 0.3538 ns (at most 0.32), u_deskew/place2346/A 0.3535 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; ...
            fail slew/func/FF: 10 pins over; worst u_deskew/place2345/A 0.356 ns (at most 0.32), ...
            (the same in shift)
    PASS  slack        30 of 30 items passed, 1002 s
    ...
    figures: ... cell_area_um2=6135.8 ... setup_slack_ns=0.013223 hold_slack_ns=0.003091 timed_endpoints=50481 ...
    SIGNOFF FAIL ptf_lane (not signed off): 26 passed; failed: electrical; ...

Every check but electrical passes, slack in both modes at SS, TT and FF with every register
timed in shift. The ten slew pins are the loads of one placement buffer's net,
u_deskew/place2349 (BUFx6f_ASAP7_75t_SL, 24 loads over 36 by 28 um), which the detailed route
laid mostly on M2 and M3 with 31.3 fF of wire, while the global route's repair, with its 30% slew
margin, read no violation on it. No faster twin of the driver exists, so the swaps left them. The
miss stands in signoff/pending. Record 018's lane, from the same placement, had none. The lane's
runs/signoff.csv rows stay those of record 018's passing run.

The top on this lane
--------------------

``make top-final NUM_CORES=4 TOP_BACKEND_CORES=14 LANE_ECO=swap TOP_ECO=swap`` after the clock
tree at 10 threads, from record 019's placement. The clock tree, global and detailed routing read
this lane's routed views before commit eb161a4, so their inputs differ from those of commit
eb161a4 by the arcs above; the later stages read the final views. Their make run found the lane's
stamps written in the newer form and rebuilt the lane from its threshold swaps at 4 threads; the
lane's final netlist, DEF, GDS and views came out byte for byte as before. Stage times: clock tree
1,849 s (10 threads), global route 2,459 s, detailed route 7,583 s (0 violations after 27
iterations), threshold swaps 640 s, fill 25 s, final 55 s, GDS 41 s (14 threads).

The clock tree stage balanced the top's test_clk registers on the lanes (``lane balance,
test_clk, round 2: top registers 486.7 ps, lane registers 491.1 ps, lane pins 226.3 to 226.9
ps``), 27 ps earlier for the lanes than on record 018's lane (513.7 ps). The global route stage::

    shift clock: core_clk side 488.2 ps, hclk side 345.9 ps
    ... (8 BUFx4 ahead of the hclk side)
    shift clock: core_clk side 488.2 ps, hclk side 489.9 ps
    clock balance on the global routes: 33 swaps
    repair rounds end: worst hold -9.4 ps and 0 slew violations, as after the round before
    after repair, SS, core_clk: top registers 473.9 to 563.5 ps, lane pins 223.6 to 241.5 ps, lane registers 448.7 to 545.3 ps, SRAM pins 479.6 to 522.7 ps, insertion 563.5 ps, skew 114.8 ps
    after repair, FF, core_clk: top registers 310.9 to 394.4 ps, lane pins 158.6 to 174.9 ps, lane registers 318.6 to 395.9 ps, SRAM pins 323.3 to 355.7 ps, insertion 395.9 ps, skew 84.9 ps

The threshold swaps changed 12 cells (``func_FF: 9 swaps``, ``shift_FF: 1 swaps``, ``recheck: 2
swaps undone, setup at SS 30.7 ps``). The final report (the flow's func figures) reads setup
+30.2 ps at SS, hold +14.8 ps at SS, +8.6 ps at TT and -0.9 ps at FF, 43,110 cells, SLVT 1.93%.

Own checks on the final levels
------------------------------

``make flat-timing clock-report gray-skew floorplan-final vt-share scan-shift-top
check-floorplan NUM_CORES=3`` at commit eb161a4 on this build:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - setup WNS (ps)
     - hold WNS (ps)
   * - func SS
     - +9.0
     - +14.8
   * - func FF
     - +149.8
     - +3.1
   * - shift SS
     - +4,250.5
     - +6.2
   * - shift FF
     - +4,420.7
     - +0.9

flat-timing passes in both modes, every register of both levels timed in shift: the -59.4 ps
of record 019 on the top's outputs and the -2.2 ps inside u_lane_5 are gone. gray-skew,
vt-share (SLVT 4.81% of the lane's 34,081 cells, 1.93% of the top's 43,110, 4.42% of 315,758)
scan-shift-top (``ptf_top: 43 of 43 chains pass, 85189 flops, 2112 shift cycles at 10 ns``) and
check-floorplan pass. floorplan-final fails only on the lane's utilization, 67.4% of the core
routed against 65%.

clock-report fails on core_clk skew, 133.5 ps at SS and 113.4 ps at FF, worse than record 019's
111.4 and 104.2 ps:

.. list-table::
   :header-rows: 1

   * - core_clk, flat (ps)
     - top registers
     - SRAM pins
     - u_lane_0 registers
     - skew
   * - SS
     - 432.3 to 520.4
     - 408.4 to 466.6
     - 455.2 to 541.6
     - 133.5
   * - FF
     - 285.2 to 365.6
     - 276.7 to 317.6
     - 324.6 to 390.1
     - 113.4

The lanes' own spread fell (86.4 ps at SS against 93.0), but the SRAM pins now come first, 23.9
ps before the top's earliest register at SS, while on the global routes they stood at 479.6 to
522.7 ps, inside the top's registers. The global routes read the SRAM feeds about 70 ps later
than extraction, so the balance on them placed the SRAM pins late. This was read from the two
reports, not traced further.

clock-report with the test_clk offset (commit 542137e; ``make flat-timing clock-report
gray-skew`` again at commit 4754261 in a clone on the same build folder, which ran every flat
session again with the new script) reads every register of both levels clocked in shift and each
lane within the 20 ps band, at FF by a narrow margin:

.. list-table::
   :header-rows: 1

   * - test_clk, flat (ps)
     - top's own registers, mean
     - lanes' means from the top's
   * - SS
     - 467.0 (5,847 of 5,847 clocked)
     - -1.3 to +4.8 (9,920 of 9,920 clocked in each)
   * - FF
     - 316.1
     - +14.4 to +19.4

The same check on record 019's levels read +53.7 to +55.6 ps and +79.5 to +81.2 ps. clock-report
still fails, on core_clk skew alone. flat-timing and gray-skew read as in the first run.

Sign-off of the top
-------------------

``signoff run signoff/ptf_top.toml -D lane_views=build/ptf_lane/pnr/views --out
build/signoff/ptf_top -j 10 --record`` at commit eb161a4, called directly rather than through
make top-signoff, whose stamps would have sent the top back to its clock tree for the lane views'
0.07 ps. Lines as they came::

    PASS  bench        23 of 23 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  crossings    9 of 9 items passed, 250 s
    PASS  gatesim      20 of 20 items passed, 304 s
    PASS  mutants      2 of 2 items passed, 565 s
    PASS  macros       11 of 11 items passed, 2408 s
    PASS  electrical   13 of 13 items passed, 2597 s
    FAIL  slack        34 of 36 items passed, 2601 s
            fail hold/func/FF: -0.001641 ns (at least 0), line_req to u_frame_reader/request$_DFF_P_/D; 1 of 15520 endpoints miss, by 0.001641 ns in all
            fail hold/shift/FF: -0.005145 ns (at least 0), line_req to u_frame_reader/request$_DFF_P_/D; 1 of 18769 endpoints miss, by 0.005145 ns in all
    PASS  lvs          7 of 7 items passed, 2881 s
    PASS  ir           2 of 2 items passed, 3499 s
    PASS  drc          3 of 3 items passed, 4500 s
    FAIL  clocks       10 of 13 items passed, 5407 s
            fail port_skew/func/SS/core_clk: 0.061422 ns (at most 0.047059), u_frame_reader/request$_DFF_P_/CLK at 0.5204, mean 0.459; 1 of 1031 port registers over
            fail port_skew/func/TT/core_clk: 0.054882 ns (at most 0.047059), ...
            fail port_skew/func/FF/core_clk: 0.051537 ns (at most 0.047059), ...
    PASS  exceptions   3 of 3 items passed, 5407 s
    PASS  constrained  19 of 19 items passed, 5409 s
    PASS  sdc          32 of 32 items passed, 5411 s
    PASS  routing      6 of 6 items passed, 6406 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ptf_lane: build/signoff/ptf_lane/report.json says FAIL
    figures: ... cell_area_um2=5898.8 ... power_mw=240.35 period_ns=0.94118 setup_slack_ns=0.03069 hold_slack_ns=-0.005145 timed_endpoints=36497 ...
    SIGNOFF FAIL ptf_top (not signed off): 26 passed; failed: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels check fails because the lane's own sign-off above fails on its slew. Setup is +30.7 ps
at SS. The run was started with --record, but its figures stay out of runs/signoff.csv, whose top
rows are record 015's.

Shift mode times 18,769 endpoints of the top against 12,900 with scan_en held at its port. The one
hold miss is a top input: line_req reaches u_frame_reader/request through three hold buffers, its
port buffer and a placement buffer, and the register takes test_clk at 329.5 ps at FF, 35 ps after
the port budgets' reference register (u_config_sync/cfg_pilot_period[50], 294.7 ps). The same
endpoint carried the top's worst setup path at SS in record 019 (+24.1 ps), so more delay there
is tight, and the register's clock has to come nearer the reference. The clocks check finds the same register:
its core_clk arrival, 520.4 ps at SS and the latest of the top's own registers, lies 61.4 ps after
the port registers' mean against 47.1 ps. All three rows stand in signoff/pending.
