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
eb161a4 by the arcs above; the later stages read the final views.
