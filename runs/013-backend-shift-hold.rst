Shift-mode hold in the back end, repair rounds on the global routes, threshold swaps
===================================================================================

The sign-off runs of records 011 and 012 left hold and slew misses on both levels. This record
follows three changes to the back end and the probes that judged them. None of them has been
through a whole build yet.

Why the misses were there
-------------------------

Read on the routed lane of record 011 (5_2_route and its extraction):

- Shift-mode hold (lane_rst_n into u_lane_reset_sync/stage[0], -40.5 ps at SS; the first
  stages of the elastic buffer's synchronizers, -18.6 ps at FF). The flow constraints source the
  func constraints, whose hold cuts on lane_rst_n and on each crossing stand for every clock. In
  shift mode the same flops run on test_clk and those paths are timed, D pins included: the scan
  flops' hold checks on D stand with scan_en at 1. The repair never saw them. A session with the
  cuts narrowed to the functional clocks and lane_rst_n given its shift-mode minimum input delay
  read -34.5 ps at SS and -17.1 ps at FF on those endpoints, where the flow constraints read
  +14.3 and -4.2 ps.
- Slew (53 pins at SS, worst u_deskew/place2145/A 422.2 ps). The repair on the global routes ran
  its slew repair once, ahead of its two hold rounds, and its own closing report already listed 14
  pins over the limit (u_deskew/g_entry[42].u_gate/u_icg/ENA at 434.2 ps, the deskew entries'
  clock-gate SE pins at 369 to 382 ps). The net of place2145/A read 304.4 ps there and 422.2 ps
  extracted, 39% more.
- Hold at FF in func (18 deskew-entry scan paths, -4.2 ps). They stood at +10.0 ps, the margin,
  at the end of the global-route stage.

The changes
-----------

1. constraints/ptf_lane.backend.sdc and ptf_top.backend.sdc, read by every stage from the clock
   tree on: the flow constraints, with the func hold cuts on the reset pins, the crossings (the
   configuration crossing at the top) and the lockup latches narrowed to the functional launch
   clocks, and the reset pins given their shift-mode minimum input delay.
2. The repair on the global routes (both levels) mends slew after each round's delay cells, and
   the rounds go on, at most four, until every repair corner keeps half the hold margin and no pin
   is over its slew or capacitance limit (flow/backend/repair.tcl). The lane's slew margin there
   is 30%.
3. Stage 5_3_swap at both levels (flow/backend/vt_swap.tcl): threshold swaps on the routed
   database, one session a step, each reading the swaps so far and the extraction. The step at
   SS swaps each driver over the slew limit to its faster twin and writes each cell's setup slack;
   one step for each sign-off mode and corner then swaps a cell of each hold path under 3 ps to
   its slower twin while the cell has 25 ps of setup slack at SS; a last step at SS undoes the
   hold swaps on the worst path of any setup endpoint under 0. A cell and its twins differ only in
   implant layers in the kit's abstracts (all 212 cells of the three libraries compared, with the
   implant layer names set aside), so the
   wiring stands. The ECO stage reads the swapped database and passes it on unchanged when no
   listed hold endpoint is under 0 and no pin is over a slew or capacitance limit.

Probes
------

Hold margin of 20 ps at global route (lane, commit d23e2ff, 8 threads, stopped): the first round
found 8,248 endpoints under the margin (3,746 at 10 ps), added about 4,100 cells (43,015 cells
after it) and its legalization grew the wire length by 41% (4% at 10 ps). It was stopped, and the
margin is 10 ps again (commit 50d002b). On the top (4 threads, the lane views of record 011) the
first round at 20 ps took 4,879 delay cells, and u_frame_reader/request stayed at -18.8 ps at FF
through four rounds: line_req reaches it on test_clk, its clock leaf sits 89 ps after the test_clk
reference register that at_mean_arrival picks, and its func setup at SS is too short for more
delay.

Repair rounds (lane, commit 50d002b, 8 threads): the first round ended with no pin over the slew
limit and FF hold +8.9 ps; rounds 2 to 4 each ended their incremental route with more pins over
the limit (4, 12, then 47, worst 449.2 ps), since every incremental route moves the repaired nets.
The rounds now stop at half the hold margin (commit 6af32a2). That build's detailed route went on,
and its figures follow below.

Threshold swaps on the databases of record 011 (2 threads a session):

.. list-table::
   :header-rows: 1

   * - Level
     - Swaps
     - Hold after the swaps
     - Slew after the swaps
     - Setup at SS after the swaps
   * - ptf_lane (5_2_route)
     - 120 (11 for slew)
     - func FF +3.0 ps (was -4.2); shift FF -28.9 ps, lane_rst_n and the synchronizers, which
       need delay cells
     - 35 pins over (was 53)
     - +24.9 ps (was +21.6)
   * - ptf_top (6_final)
     - 549 (29 for slew)
     - func FF -5.4 ps on 2 endpoints (was -17.5 on 21); shift FF -41.4 ps on the configuration
       crossing, which needs delay cells
     - 4 pins over (was 32), input buffers of four ports
     - -1.0 ps on one endpoint with no hold swap on its path (not traced; the recheck step cannot
       mend it)

These figures come from sessions of the same scripts on databases built without the changes, so
they show what the swaps do, not what a build with them will read.

Lane probe on the new back end
------------------------------

A scratch clone of the project, its build folder seeded with the placed stages of record 011
(whose stamps matched, so that placement was not run again), ran ``make build/ptf_lane/pnr/5_2_route.odb
NUM_CORES=8`` at commit 50d002b: clock tree 1,146 s, global route 1,453 s (four repair rounds, the
criterion of that commit), detailed route 3,547 s to 0 violations. Its downstream stages then ran
with the scripts of commit a993423 on a local branch that kept 50d002b's repair.tcl and stage
input lists, so that the routed stages' stamps stood (checked: the stamps of 4_1_cts, 5_1_grt and
5_2_route came out the same), as ``make lane-signoff NUM_CORES=8 LANE_ECO=swap``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (5_2_route)
     - After the swaps (final database, func, extracted)
   * - Setup at SS
     - -20.4 ps, 5 endpoints under 5 ps (deskew-entry clock-gate enables behind
       u_deskew/_13265_, a NOR2x1 in RVT driving 220 ps into a long wire)
     - +14.0 ps (20 cells to a faster twin, 1 hold swap undone)
   * - Hold
     - 79 endpoints under 3 ps at FF in func, 7 in shift (none at TT or SS)
     - FF +2.5 ps, TT +8.8 ps, SS +17.9 ps in func (89 hold swaps); shift mode below
   * - Slew at SS
     - 23 pins over 320 ps
     - 9 pins over, worst u_deskew/_15639_/A1 at 376.1 ps (11 drivers to a faster twin)
   * - Cells
     -
     - 38,156 (37,973 in record 011)
   * - Router violations
     - 0
     -

The swap stage took 450 s (nine sessions of 8 threads).

``signoff run signoff/ptf_lane.toml`` on that probe (8 jobs, 953 s) read ``SIGNOFF FAIL``, and
every item under the verdict is one of these:

- slack: every setup and hold check passes in both modes at SS, TT and FF. The run fails only
  because the pending rows for hold (func FF and shift mode) have nothing under them any more,
  and the command asks for such rows to be removed.
- electrical (open, pending row): slew over 320 ps on 9 pins at SS and 8 at TT and FF, worst
  u_deskew/_15639_/A1 at 375.1 ps at SS, all inputs of the deskew store's read mux.
- record: hold slack +2.5 ps against -40.5 ps and wire length 255,990 um against 248,790 um in
  runs/signoff.csv, which the probe did not write.

The other 24 checks passed (DRC deck, LVS, routing, equivalence, gate-level simulation, bench,
coverage, mutants, power, IR, crossings, constraints). The rows in signoff/pending still describe
the pass of records 011 and 012, which is the last whole build; they stay until a whole build on
the new back end reads the same.

Second lane probe: the repair rounds at half the margin
-------------------------------------------------------

The clock tree of the probe above, run on by hand with the global and detailed route scripts of
commit 6af32a2 (6 threads): the first repair round ended with no pin over the slew limit and FF
hold at +8.9 ps, so the rounds stopped there (39,002 cells). The detailed route reached 0
violations. Extracted and read one mode and corner a session, before any swap:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Pins over the slew limit (scan_en and test_mode free)
   * - func FF
     - +178.8 ps
     - -9.2 ps
     - 0
   * - shift FF
     - +4,598.9 ps
     - -9.2 ps
     - 0
   * - func SS
     - -2.3 ps
     - +10.9 ps
     - 4
   * - shift SS
     - +4,517.2 ps
     - +13.9 ps
     - 4

Four pins over the slew limit at SS against 23 on the route after four rounds. The swap stage was
not run on this database, nor was a sign-off run.

Left open
---------

- The top has not been built on the new back end. Its global-route probe at a 10 ps margin (4
  threads, the lane views of record 011) took 243 delay cells in its first round and ran all
  four rounds, since u_frame_reader/request stays at -18.8 ps at FF (above): the stop rule
  does not see a round that changes nothing.
- The deskew store's read-mux inputs stay over the slew limit after the swaps. A threshold swap
  can make a driver only so much faster; these nets need buffering before the route.
- The top's -1.0 ps at SS after its swaps (record 011's databases) was not traced.
