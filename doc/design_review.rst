Design review
=============

The plan went through three reviews, each working concrete cases through it. The first (R1 to R8)
covered ordinary operation, limits and mode changes, and the budgets. The second (S1 to S6) worked
through the plan as fixed after the first. The third (T1 to T10) covered the change to five scan
chains a partition and the top's core clock balance on the routes. The fourth (U1 to U9) covered
the top's balance of its test_clk registers on the lanes' measured test_clk insertion and the
lane's clock gate twins. The balance was withdrawn on its findings before any build, and U1 to U4
led to the lane's test clock entry in "Plan of ptf_top", section Clock trees. The fifth (V1 to
V6) covered that entry and the shift constraints' hold of scan_en. Decisions D1 to D6
and the derivations are in "Plan of ptf_top".

Each row names the bench runs (by test name) and checks that cover it. A bench verdict is that of
``signoff run --only lock,design,bench,coverage,mutants`` at commit 007887f, in which all ten runs
pass (runs/bench_mutants.rst). Floorplan check verdicts are those of
the placed runs at commit d0685db. The third review's figures come from the build of the run record
"Build from an empty folder on the new back end" and from its sign-off in "Sign-off of the build
from an empty folder". Its rows name the checks and runs that are to cover each fix, and none of
them has run on the changed plan.

The bench runs are:

- workload: 1/16 overhead in mixed sets, skew at tolerance, +100 ppm, requests under the rule.
- slow_lanes: -100 ppm, training blocks half a frame apart, skew at tolerance, two missing markers
  in every lane.
- training: block at phase 0 with one lane early by the tolerance, block at 240, then the early
  lane at 0 and the others at 240.
- line: requests in every cycle across each handover, fixed-duty underrun (9 in 10) and overrun
  (1 in 2), then back to the rule.
- lane_reset: each lane reset alone with the writer at w = 0, 100 and 255.
- apply: apply points w = 0, 199, 200 and 255, core reset during an apply, half-written pending set,
  merged applies, a new marker period while the lanes are out of lock.
- resets: minimum lengths from a random start, each reset alone, core reset and hresetn swept over
  the handshake, an access right after each reset.
- deskew: a lane starting three marker periods late, a lane beyond the tolerance, missing markers.
- drift: lanes at mixed ppm, which ends in DESKEW_FAIL and a realignment.
- ahb: reset values, unmapped addresses, register access, W1C and interrupts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - DESKEW_DEPTH 12, lane 0 early by 10 words, every subcarrier's overhead in one 256-symbol
       block. No lane consumes payload for 16 advances while 12.5 words arrive (16 with lane 0's
       block at phase 0 and the others' at 240). Lane 0's deskew buffer is full and its elastic
       buffer has 2 to 3 spare entries, so about 10 words are dropped each frame.
     - serious
     - Lane payload storage sized in the plan. First placed behind the shifter, now 52 words before
       it (D1, after S1), with DESKEW_DEPTH 8 and a 6-word tolerance.
     - training passes. slow_lanes passes.
   * - R2
     - Lane at +100 ppm, Gray bus at 700 ps, two-flop synchronizers both ways. The full test sees
       a read pointer one round trip old, which ties up 5 to 6 of the 8 entries, not 3.
     - serious
     - The elastic buffer covers only the crossing. Stalls, the release exchange and bursts go to
       the lane storage. The round trip is derived in the plan.
     - workload passes (skew at tolerance, +100 ppm, writer stalled at each half boundary).
   * - R3
     - Lanes at +100 ppm, core_clk nominal, line DSP at a fixed 5-in-6 request duty. Production
       exceeds reads by 8e-5 words a cycle and the earliest lane drops a word after about 60,000
       cycles. At -100 ppm a request finds no full half after about 48,000 cycles, and the reader
       either misses its latency or reads a half that the writer owns.
     - serious
     - Request rule at the line port (IF-56). A request without a full half gets line_valid low at
       the fixed latency, moves no pointer and sets UNDERRUN (IF-55). Overflow sets OVERRUN (IF-58).
     - workload passes. slow_lanes passes. line passes.
   * - R4
     - lane_rst_n_3 pulses with the writer at w = 100 of half 0. Lane 3 restarts its frame at 0
       while the others stay at 100, so its pilots land 100 words from the others' from then on.
       Restarting the writer at w = 0 without clearing its count resends words 156 to 255 of an
       old frame. Loss of lock and deskew failure end the same way.
     - serious
     - Each release starts a new frame in all lanes and the writer at w = 0 of an empty half. The
       partial half is dropped and the reader answers line_valid low until a full half is ready
       (IF-22, PL-5).
     - lane_reset passes. deskew passes.
   * - R5
     - Software moves each lane's 8-word training block from w = 200 to w = 60 with eight AHB
       writes about 5 ns apart. Lanes updated before w = 200 skip this frame's block and the
       others do not, so half the lanes end 8 words apart for good, with no flag. After core_rst_n
       alone the core runs with reset values while the register file reads back the programmed
       schedule.
     - serious
     - Pending set and one APPLY bit, one handshake for the whole set, reload after a core reset
       before any lane can align, APPLY_BUSY in STATUS (IF-40). The point at which the core takes
       the set was changed later by D2. APPLY_BUSY now also covers the resend after a core reset or
       hresetn, and an APPLY written then is remembered.
     - apply passes. resets passes.
   * - R6
     - The 256th advance is registered at edge a and its words reach the SRAMs at a + 4. A request
       in cycle a + 1 also reaches the SRAMs at a + 4, so all eight single-port banks take a write
       and a read in one cycle. With a start margin of 1 or 2 words this is normal operation.
     - serious
     - A half is full when its 256th write has reached the SRAMs and returns to the writer at the
       reader's 256th request (PL-9). The start margin counts the pipeline difference.
     - line passes (requests in every cycle across each handover, checked word by word).
   * - R7
     - The top's named registers come to about 4,100 flops, 1,200 to 1,330 a chain over 4 chains,
       against about 975 in a partition chain.
     - minor
     - The top's chain count is set from its synthesis so that all chains are within 10% of each
       other (PL-62). The fix stands with a miss: the top's 5,846 flops fit no whole number of
       chains within 10% of the lane chains of 2,479 to 2,480. Three chains of 1,948 to 1,949 are
       21% short, two would be 18% long. The top keeps three, so the lane chains set the shift
       time, and the miss is open in the sign-off pending list.
     - Floorplan check, "chains across levels": fails (open).
   * - R8
     - An outline of 390 x 280 um is 1.393:1, not 1.4:1.
     - minor
     - The outline is derived at 1.4:1 from the lane stack (PL-50) and built at
       485.856 x 347.040 um.
     - Floorplan check, "outline": passes (1.40000:1).
   * - S1
     - With the insert queue behind the shifter, a 256-symbol training block right after release
       consumes no payload for 16 cycles while 12.5 words arrive on a lane that already holds its
       skew. The queue receives only training words in that time, so the payload is lost.
     - serious
     - D1. Payload storage of 52 words before the shifter, insert queue of 4.
     - training passes.
   * - S2
     - A new schedule is taken at the writer's w = 0 while the lanes' schedulers are already inside
       that frame by different amounts. The lanes switch at different frame words and insert
       unequal counts, which leaves a permanent offset between subcarriers.
     - serious
     - D2. A set is taken at once and causes a realignment.
     - apply passes (apply points).
   * - S3
     - A lane that locks early holds its marker while the others are still searching. Its storage
       overflows, and nothing can make it discard the marker.
     - serious
     - D3. dsk_restart discards the held marker and stored payload until all lanes are locked.
     - deskew passes (lane starting three marker periods late).
   * - S4
     - New marker settings wait for the writer's w = 0, which does not come while the lanes are out
       of lock, so they never take effect.
     - serious
     - D2. A set is taken at once and restarts the marker search.
     - apply passes (new marker period while out of lock).
   * - S5
     - Moving the training block in live traffic makes a half complete up to 16 cycles later than
       the reader's start margin allows.
     - serious
     - D2. The realignment sets the start margin again. Within one alignment the frames complete one
       read-out period apart wherever the blocks sit.
     - training passes. apply passes (apply points).
   * - S6
     - A core reset alone reloads the pending registers, so it can load a half-written set that
       software never applied, with unequal insert counts between lanes.
     - serious
     - D4. The reload carries only the applied set, which does not change during a handshake.
     - apply passes (half-written pending set). resets passes (core reset swept over the handshake).
       ahb passes.
   * - T1
     - Five chains a partition widen the partition's scan ports to scan_in[4:0] and scan_out[4:0].
       That changes the frozen RTL of ptf_lane and departs from the block's architecture, which
       gives each partition four chains and the top 32 plus its own. The lane that reads SIGNOFF
       PASS in "Sign-off of the build from an empty folder" then no longer matches the RTL, and its
       abstract, Liberty views and GDS have four scan pins on each side where the new top connects
       five. The plan's Modes and scan section states neither the departure nor that both levels
       must be built again from synthesis, the lane through its own sign-off (over two hours of back
       end alone in that build) before the top is placed.
     - serious
     - Record the change as a decision with its reason (no whole number of top chains comes within
       10% of lane chains of 2,480 flops) and name the RTL change under RTL freeze. State that the
       lane is signed off again before the top is placed, and that the scan_chain_balance row stays
       pending until a build meets the rule. The plan should also say why the other way, four chains
       with the miss kept as a known limit, was not taken.
     - make signoff from an empty folder on the new RTL, with both sign-off runs, the floorplan
       check (chain count, chains across levels) and the scan shift check.
   * - T2
     - In func the scan ports take 471 ps at both levels, so the top's run from its scan ports to a
       lane's east edge has no share of the cycle. Lane 0's chain ends are 330 to 400 um from its
       ports (x = 262 to 309 um on the south edge, lane 0's east edge at x = 249 um and y = 304 to
       343 um). Flat timing of the build reads setup -47.9 ps at SS (TNS -205.4 ps) from scan_in[3]
       into u_lane_0/u_queue/exp_data[120] (SI). The placement probe of "Top scan ports and chain
       ends" read u_lane_0/scan_out[0] at 190.1 ps and the port at 468.0 ps against 441.9 ps
       required, so the top's run took 278 ps. Five chains keep both budgets and add a fifth pair of
       these runs in every lane.
     - serious
     - Split the func budget between the levels as the shift budget is split (3.0 ns at the top, 3.5
       ns at the lane). The lane's scan ports get a func row of their own, for example 700 ps in and
       out, which leaves the lane about 210 ps for chain ends that took 190 ps in the probe. The
       top's run must then come within about 230 ps at SS by its repeaters, or the top's func scan
       port delay drops by the rest, with the reason in the constraints. The lane is signed off
       again for T1, so the budget can change with it.
     - Flat timing in func at SS and FF, and the port budget checks of both sign-off runs.
   * - T3
     - Files that name four chains or 35 scan bits must change with the RTL. The testbenches ptf_tb
       and ptf_xcheck_tb declare scan_out[34:0] and tie scan_in with 35'd0, and ptf_lane_tb uses 4
       bits. The README's targets table (Scan chains, 35 of 35 chains, scan_in[33] in the hold row),
       the sign-off pending list (scan_in[33] in the shift hold row becomes one of scan_in[40] to
       scan_in[42], scan_in[3] in flat_timing, and scan_chain_balance must come off once a build
       meets the rule), the scan shift check's note on chains 0 to 31 and row R7 above name the old
       chains. The floorplan check and the scan shift check hold the lane chain count as a constant,
       which must read 5. The plan also puts the lane_rclk flops in the first chain, but the
       stitcher puts them on the chain whose band lies nearest them along the edge (chain 2 of 4 in
       the build, 1,173 lane_rclk flops beside 1,307 core_clk flops). With five chains that chain
       keeps 810 or 811 core_clk flops.
     - minor
     - Change them in the same commit as the RTL and write "one chain" in the plan. A lane's chains
       then hold 1,984 flops in three chains and 1,983 flops, inverting, in two, matched to the
       ports by position, so the Integration notes take lengths and inversion from the chain record.
     - The bench and the four-state reset check on the new RTL (make ci), the scan shift check (43
       of 43 chains, 1,984 cycles and its margin) and the floorplan check.
   * - T4
     - The south edge goes from 171 to 187 pins between x = 261.6 and 448.3 um. The pitch drops from
       1.10 to 1.00 um and every south pin moves, core_clk from x = 341.772 um to about 350 um,
       while the Integration notes give the chip the build's positions of core_clk, core_rst_n,
       hclk, hresetn and test_clk. The chip's tester drives 43 chains of up to 1,984 flops, and the
       block's Liberty views carry func only, so the chip cannot time any of the 86 scan pins in
       shift.
     - minor
     - Let make handoff write the entry pins and the chain table (port, length, inversion, clock
       domains) from the final databases and the chain records, as it writes the line-side pin
       order, and give the chip the shift budgets (3.0 ns in and out from the mean test_clk arrival)
       or a shift view.
     - make handoff on the new build, read against the scan shift check's chain list.
   * - T5
     - The global routes and the extracted routes disagree by sink class. At SS the top's registers
       read 471.4 to 607.1 ps on the build's global routes after the repair rounds and 431.3 to
       551.2 ps in its final report (-40 to -56 ps). The SRAM pins read 475.1 to 528.1 ps and 440.4
       to 489.1 ps (-35 to -39 ps), and the lanes' registers 455.4 to 547.8 ps and 447.2 to 538.0 ps
       (-8 to -10 ps). The balance on the global routes slows each early branch until its earliest
       sink reaches 607.1 - 90 = 517.1 ps. A lane so slowed ends at about 586 ps with its own 68.6
       ps of skew, about 577 ps when extracted, while a top register brought to 517.1 ps reads 461
       to 477 ps there. The extracted skew is then up to 116 ps while the global routes read 90 ps.
       A lane held only by the guard (603.1 ps, tested before each step of 3 to 6 ps) comes to 593
       ps or more against the 595 ps insertion limit of PL-43. The choice of clock layers does not
       remove the difference. In a probe on the build that held the clocks to M5 to M7, the global
       routes' skew went only from 149.1 to 137.7 ps, against 95.2 ps at the clock tree stage, and
       no global route with the clocks on M6 and M7 alone has run.
     - serious
     - Measure each class's difference, or each leaf net's, between the global-route arrivals and
       the extraction of one database, and take it off the arrivals before the balance on the global
       routes. Otherwise leave the lanes out of that balance and balance them on the extracted
       routes only. Guard the insertion at 595 ps less the class difference, not at the latest sink
       on the global routes.
     - A run record with each class's span on the global routes, after the detailed route and in the
       final report, then the clock report at SS and FF against 100 ps and 595 ps.
   * - T6
     - Each swap delays the capture clock of every path into its sinks, which the repair rounds pay
       on the global routes with a 10 ps margin (accepted at 5 ps). Into the SRAMs the launch (top
       registers, -40 to -56 ps when extracted) moves more than the capture (SRAM pins, -35 to -39
       ps), so write-data hold repaired on the global routes can lose up to 21 ps at SS, and about
       15 ps at FF, on the extracted routes. The balance on the global routes also delays the SRAM
       pins (475.1 to 528.1 ps against the 517.1 ps threshold) by up to 42 ps. The routed balance of
       the build's sign-off record already left SRAM write data at -10.6 and -4.1 ps at FF (its
       variants A and C). The swapped buffers sit below ptf_clock_mux, so they delay the same sinks
       on test_clk in shift, while the balance reads core_clk in func only. The shift hold miss at
       FF (-5.4 ps into u_bank_crossbar/g_capture[7].word[12] SI, already 72.3 ps later than its
       reference register) loses a picosecond for each one that its leaf is delayed beyond its
       reference, and the lanes' paths in shift are seen only by flat timing, which no repair step
       reads.
     - serious
     - Judge the band and the guard in shift at FF as well as in func at SS and FF. Give the SRAM
       inputs at the global-route repair a margin that covers the class difference (about 20 ps).
       Accept a balance only on the final hold in both modes at SS, TT and FF, flat timing in shift
       included.
     - Sign-off hold in func and shift at SS, TT and FF, flat timing in shift, and a run record of
       the hold at FF before and after each balance.
   * - T7
     - The ECO's route keeps the wiring of every net but those near a change, like the route of the
       run record "Route of the nets near an ECO's changes, tried and dropped". There, with only the
       clock wires kept, the lane's route stood at 76 violations after 20 iterations, and at 253
       with every signal net kept. A route of the 631 nets near 13 markers with every other wire in
       place had 10,110 violations after its first iteration. The ECO settings note that on a copy
       of the balanced top, 1,044 delay cells left this route at 7,806 violations a fifth of the way
       through its first pass. Each attempt that ends on a violation starts a whole detailed route
       again, up to 40 times, and a full route of the top took 6,901 s. The freed nets include the
       clock nets within 2 um of a change. A delay cell on a D pin is placed at its flop and
       legalized nearby, so the leaf clock net of a padded endpoint is routed again after its hold
       was listed, and in the lane a leaf's new wire moved its buffer from 72.6 to 84.0 ps. The
       stage then writes its database without timing it again, with a hold margin of 4 ps. A net
       freed after DRT-1231 or a violation gets guides over its pins' box on every layer from M1 to
       M7, so a clock net can come back on M2 to M5 and a signal net on M1.
     - serious
     - Keep the clock nets out of the freed set and let a crowded clock pin come up through
       DRT-1231. Time hold again after the route and pad once more where it moved. Limit the box
       guides to the net's own layers (M2 to M7, clocks M6 and M7 with the via layers down to their
       pins). Try the route on a copy of the routed top with the routed balance's delay cells before
       it goes into the flow, with a time limit and the route of every net as the fallback.
     - A run record of that ECO on the top (attempts, time, violations, clock wire entries and FF
       hold before and after), then the sign-off routing, DRC and hold checks.
   * - T8
     - The tree misses the 60 ps clock pin slew at TT on 8 of 5,847 pins (95.9 ps at
       u_bank_crossbar/g_write[4].address[6]) with every clock buffer SLVT, so undoing swaps cannot
       meet it, and any slower twin above those pins makes it worse. The balance on the global
       routes has no slew test. The TT step judges only the pins that a swapped buffer drives and
       skips buffer inputs, although the highest candidate of a branch often drives buffers alone.
       Neither step reads the 320 ps slew limit at SS, which 9 clock buffer inputs under
       u_read_rotation/g_capture[1] already exceeded on the global routes (323.6 to 371.4 ps). A
       swap undone after the route gives its sinks back a step of 3 to 6 ps after the repair rounds
       paid hold for it, and no skew report at SS or FF follows.
     - minor
     - Load TT in the global-route stage and let the candidate test reject a twin that puts any pin
       below it over 60 ps at TT or over the SS limit less the slew margin. Mend the 8 pins in the
       tree (leaf size or split), and report skew at SS and FF after the TT step.
     - Sign-off clock pin slew at TT and slew at SS, and the clock report.
   * - T9
     - The global-route stage reads its constraints before the balance, so each at_mean_arrival
       budget is tied to a register that stood at the mean arrival then. The swaps move that
       register by as much as its own branch is slowed, which need not match the move of the mean,
       and the repair rounds that follow time the line, AHB and scan ports from that register. The
       budgets must be resolved again whenever the clock arrivals change ahead of repair.
     - minor
     - Read the constraints again, with the tree marked as built, after the balance and before
       repair_design, as each later stage does in its own session.
     - The stage's port slacks with the constraints read again, and the port budget checks of the
       top's sign-off.
   * - T10
     - The plan balances the routed database once more and pays its hold with the ECO, but make
       leaves that balance out unless TOP_CLOCK_BALANCE is 1, and the build and its sign-off ran
       with TOP_ECO=swap, which leaves the ECO out. The TT step, which the plan does not name, runs
       in every build. Each balance also moves the mean arrival at the port registers, which the
       Integration notes give the chip (468.9, 369.4 and 316.8 ps at SS, TT and FF).
     - minor
     - Make the plan's sequence the default of make signoff, or write in the plan the sequence that
       is signed off, and name the TT step. Take the mean arrivals in the notes from the build that
       signs off.
     - make signoff from an empty folder with the default settings, and its run record.
   * - U1
     - The lane's figure counts only its ungated registers. The test clock insertion step reads the
       lane's shift constraints, which hold scan_en at 1, and OpenSTA passes no rising edge through
       a clock gate whose SE pin is held at 1. On record 018's final lane that session clocks 1,984
       of the 9,920 registers (1,834 core_clk and 150 lane_rclk), with a mean of 404.6 ps at SS,
       which is the figure written. With scan_en free, all 9,920 take test_clk at a mean of 391.8 ps.
       The 7,936 gated registers sit at 388.5 ps, early because the twins' groups come early.
       With the port's BUFx2 added, the all-register mean is 477.8 ps, exactly the lane sign-off's
       test_clk reference at SS. The lane's shift budgets therefore count from all registers. The
       balance aims 12.8 ps late at SS and 11.5 ps late at FF (299.1 against 287.6 ps). On the probe
       the top's registers, at 668.8 ps, stand 24.8 ps after the lanes' true mean of 644.0 ps (pins
       at 252.2 ps). That is outside the 15 ps of Clock trees and the 20 ps that the lane's shift
       budgets assume.
     - serious
     - Measure with test_mode held at 1 and scan_en left free, so that the gates pass test_clk as
       they do in sign-off. Write the register count beside the mean, and let the tree stage refuse
       a figure whose count is not the lane's flop count (9,920). Say in Clock trees that the figure
       is the mean over all the lane's registers.
     - make lane-views-final, whose figure on record 018's lane should read 9,920 registers and
       about 392 ps at SS, then make top-cts with the lane balance checked against it.
   * - U2
     - The balance counts the hclk side, which the global-route stage then moves. The lane balance
       takes the mean over all the top's test_clk registers. On the probe the hclk side is still
       142.7 ps early at SS (555.8 ps against 698.5 ps for the 4,877 core-side registers) and 105.1
       ps early at FF (359.7 against 464.8 ps), as before the change (record 018's tree stage: 408.9
       against 551.3 ps at SS). The global-route stage's shift clock step then adds delay ahead of
       the hclk mux until the hclk side reaches the core side. On record 017's global route that
       took seven BUFx4 (387.8 to 531.8 ps against 530.1 ps). The step moves the top's mean about
       24 ps later at SS and 15 ps at FF, after the balance, and the top is not compared with the
       lanes again. On the probe the top's mean then comes to about 699 ps at SS against the lanes'
       644.0 ps, an offset of +55 ps, and to about 463 ps at FF against 465.9 ps, about -3 ps. The
       core side holds every register that meets a lane port (crossbar capture, configuration,
       deskew control), and it stands at +54.5 ps at SS already at the tree stage.
     - serious
     - Make the shift clock balance in the tree stage ahead of the lane balance, so that the hclk
       side is set first and the lanes are then balanced against the whole top. The global-route
       stage measures the offset again after its shift clock step and after the swap balance, and
       it fails when the offset leaves the band.
     - make top-cts and the global-route stage's log, with the offset at SS and FF after the tree,
       after the shift clock step and after the swap balance. Then the test_clk clock report of U7.
   * - U3
     - A figure at SS alone does not set the offset at FF, because the two paths scale differently.
       The lane's test_clk arrival from its pin is 391.8, 323.3 and 287.6 ps at SS, TT and FF (FF
       0.734 of SS). Ahead of its muxes, its test_clk path is longer than the core_clk path by
       134.3 ps at SS and 106.2 ps at FF for core_clk registers (0.79), and by 234.4 and 174.6 ps for
       lane_rclk registers (0.745). A BUFx4 delay buffer takes 19.6 ps at SS and 12.6 ps at FF in
       record 017's flat timing (0.643). The probe's buffers moved the top's mean by 147.3 ps at SS
       (527.6 to 674.9 ps) but by 94.3 ps at FF (353.1 to 447.4 ps). At the tree stage the offset is
       +30.9 ps at SS and -18.5 ps at FF, against lanes at 644.0 and 465.9 ps. With the shift clock
       step included, x ps of BUFx4 at SS beyond record 018's tree stage leaves offsets of x - 92.6 ps at SS and 0.64 x - 97.4 ps at
       FF. The best count (x near 116 ps) still leaves about 23 ps at one corner or the other at
       the means, before the top's own spread (crossbar capture registers 588.0 to 717.7 ps at SS).
       Delay buffers ahead of the muxes cannot meet the lane's 20 ps at SS and FF together.
     - serious
     - Write the lane's figure at SS and FF (and TT), balance on the worst corner's offset and print
       each corner's offset. Either take the delay from cells and wire that scale like the lane's
       test_clk tree, or shorten that tree at the lane's next rebuild. Its root net took 69.4 ps at
       FF in record 017's flat timing, most of the difference. Otherwise, widen the lane's shift
       minimum budgets to the offset left plus the top's port register spread, and sign the lane off
       again.
     - A tree-stage probe with the lane's figures at SS and FF and the offset per corner in its log.
       Flat timing in shift at SS and FF.
   * - U4
     - Paths from the lanes into the top lose about 60 ps of shift hold at SS against func, and
       nothing pads them. Shift paths between the levels are timed by flat timing alone, because the
       top's views carry func arcs only and its shift constraints hold core_clk still at the lane
       pins. Below the muxes both levels use the same trees in both modes, so a shift path differs
       from its func twin by the change in the offset between modes. For the top's core side that
       change is +59.7 ps at SS and +18.8 ps at FF. In shift the offset is +54.5 ps at SS (698.5
       against 644.0 ps) and -1.1 ps at FF. In func it is -5.2 ps at SS (476.8 against 482.0 ps)
       and -19.9 ps at FF. Every lane output into a top register loses that much hold in shift:
       exp_data into the D pins of u_bank_crossbar/g_capture (1,024 endpoints), and exp_ready,
       dsk_marker, dsk_limit and sts_*. In record 017's flat timing, the ten worst func SS hold
       endpoints all belong to this family (-1.6 to -0.1 ps), so flat timing in shift at SS can read
       about -60 ps there. The capture registers stand 51.8 ps (mean) to 73.7 ps (latest) after the
       lanes' mean at SS, where the lane's output budget allows 20 ps. Paths from the top into the
       lanes gain as much. Before the change the shift offset less the func offset was -87.5 ps at
       SS and -75.5 ps at FF, which is why the earlier misses were on paths into the lanes and on the
       top's outputs.
     - serious
     - Aim the shift offset at the func offset at each corner, within a few ps, rather than at zero.
       The func hold repair then covers the shift paths across the boundary. Otherwise, pad those
       paths in the route stage from flat timing's shift endpoints. Judge the change on flat timing
       in shift at SS as well as at FF.
     - flat-timing in shift at SS and FF, listing the endpoints from exp_data to g_capture. The
       lane's shift budget note is checked against the top's port registers.
   * - U5
     - Flat timing's shift reference is neither the mean over both levels nor the top's own. It takes
       the mean over the registers that its shift sessions clock. With scan_en held at 1, those are
       the ungated registers only (shown on record 018's lane alone: 1,984 of 9,920). That makes
       15,872 registers in the lanes and at most 5,847 in the top, and no shift path of the lanes'
       7,936 gated registers each, or of the top's gated registers, is timed flat. After the shift
       clock step, the lanes' ungated registers stand at 656.8 ps at SS and 477.4 ps at FF, and the
       top at about 699 and 463 ps. The flat reference then lies 31 to 42 ps before the top's own
       at SS and 11 to 15 ps after it at FF. The top's inputs captured in the top (line_req, ahb_*,
       hresetn, core_rst_n, scan_in[42:40]) read up to 42 ps less shift hold flat than in the top's
       sign-off at SS. line_req into u_frame_reader/request, 61.9 ps after the top's mean at SS on
       the probe, is the nearest case. The outputs read up to 15 ps less at FF. record 017's line_data
       miss at FF should clear: the launch registers sit at 445.7 to 479.1 ps, and record 017's
       output path gives about +18 ps, an estimate. PL-41 counts port delays from the port
       registers' mean, and neither reference is that.
     - moderate
     - In flat timing, resolve the top's shift budgets to the top's own reference pin, as the
       hand-off writes them from the top's final session. The ports then agree with the top's
       sign-off, and the offset between levels shows only on the paths between levels. Let the shift
       sessions clock through the clock gates as sign-off does (for example, scan_en held at the scan
       flops' SE pins only), and report how many registers each session clocks.
     - flat-timing in shift at SS and FF with its register counts, compared port by port with the
       top's sign-off hold in shift.
   * - U6
     - The delay goes on two unshared chains, which costs hold. Each mux's test_clk input gets its
       own buffers: 15 BUFx4 on each of the core and hclk inputs on the probe (seven before), about
       288 ps at SS each. The 5% derate on the eight new buffers of each chain adds about 15 ps at SS
       and 9 ps at FF of hold pessimism to every shift path between the core and hclk sides. Those
       are the configuration crossing, the status synchronizers and the lockup latches of the top's
       chains. It adds about 7 ps at SS to each flat path between the top and a lane. The tree
       stage's hold buffers went from 3,184 to 3,578. The repair's first endpoint was
       u_config_sync/u_enable_sync/stage[0][0] at -137.3 ps, and the stage's own report reads hold
       after repair of -23.8 ps at FF and +15.0 ps at SS, against -13.5 and +24.2 ps before (RSZ-0064
       at -24.1 ps on u_frame_reader/request D). The -8.0 ps quoted for the change comes from a
       one-corner FF session that read the constraints before estimating wires. Its reference
       register (430.2 ps) is not the mean (447.4 ps).
     - moderate
     - Put one chain on the branch that feeds both muxes' test_clk inputs and not the lane trunk.
       The core-to-hclk paths then share it, and the cell count halves. Quote the stage's own report
       in records.
     - make top-cts probe (hold buffers, SS and FF hold). Sign-off hold in shift at SS, TT and FF.
   * - U7
     - No check measures the figure that the lanes' shift budgets rest on: the two levels' test_clk
       means within 20 ps at every corner. clock-report covers core_clk and lane_rclk in func only.
       The Integration notes say that test_clk through the partitions was never measured at the top.
       Flat timing has no TT session. The tree stage compares at SS on placement estimates only.
       Every later clock step moves the top's side: the shift clock step (U2), the TT step, the
       optional routed balance, and the swap balance on the global routes. Its swaps below the core
       mux delay test_clk sinks as much as core_clk ones. In record 017's global route, 525 swaps
       lifted the earliest top register from 457.9 to 512.3 ps at SS. The global routes also read
       the top's clock wiring 40 to 56 ps late against extraction and the lanes' 8 to 10 ps late
       (T5).
     - moderate
     - Add test_clk in shift to clock-report, with each level's mean over all its registers at SS
       and FF (and TT where flat timing runs it), and make it fail outside the lane's band. Print the
       offset after each clock step of the top's stages.
     - clock-report on the final levels, and the run record of make signoff.
   * - U8
     - The plan's figures need restating. "404.6 against 261.5 ps" compares the ungated registers'
       shift mean with the view's core_clk midpoint. The test_clk path ahead of the lane's muxes is
       134.3 ps longer than the core_clk path for core_clk registers and 234.4 ps for lane_rclk
       registers at SS. "Within 15 ps at SS" holds only at the tree stage and on the ungated figure.
       No requirement binds the growth of the top's test_clk insertion, about 147 ps at SS and 94 ps
       at FF. The insertion and skew limits name core_clk and lane_rclk only, and sign-off's port
       register band for test_clk is 5% of 10 ns. The chains' clock slew is about 11 ps at SS, and
       the high phase is 5 ns. The growth moves the figures given to the chip: the test_clk rows of
       the Integration notes, sections Entry pins and insertion (573.6 to 693.5 ps at the top's
       registers) and What the chip holds at the pins (608.1 / 486.9 / 423.5 ps).
     - minor
     - Give the figures in Clock trees over all registers and for each corner. Take the test_clk
       rows of the Integration notes from the build that signs off.
     - make handoff on that build.
   * - U9
     - No fault was found in the twins. Each takes CLK, ENA and SE from the original's nets, so it
       gates as the original does and passes test_clk in shift through SE. Record 018's lane passed
       sign-off with them, including equiv, gatesim, slack with the gating checks, 40.03 ps clock
       pin slew at TT, 13.022 mW and 4.73% SLVT. The lane's clock gates go from 55 to 196 (1,128
       more SLVT ICGx2 in the eight lanes), and the gates' and muxes' area from 16.5 to 56.5 um² a
       lane. That area lands in a partition already pending at 67.5% routed utilization. Still
       open: the scan shift simulation has not run on the cloned lane, since record 017's 43 of 43
       chains were on the lane without twins. No top on the cloned lane has gone past the tree
       stage, so flat timing, gray-skew and clock-report have not seen it. No record compares the
       lane's power with and without twins. In shift the gated groups now come about 17 ps early
       against the ungated registers (388.5 against 405.1 ps), which is why the ungated figure of U1
       runs late.
     - minor
     - Run scan-shift-lane and scan-shift-top on the cloned lane before the top is routed. Compare
       the lane's sign-off power with record 017's lane on the same workload.
     - scan-shift-lane, scan-shift-top, flat-timing, gray-skew, clock-report, and the power of both
       levels in sign-off.

The fourth review did not check the top at TT (the lanes' TT figure, 323.3 ps from the pin, comes
from the lane alone), any top stage after the clock tree (its top figures are placement estimates,
with neither the difference between global routes and extraction nor the swap balance applied),
the exclusion of gated registers in a flat session (it was shown on the lane alone), the FF and TT
scaling of the pre-mux tree on record 017's lane, the gating check slack of each twin, or whether
the hand-off's resolved shift constraints can be read into a flat session.

The fifth review (V1 to V6) covered the lane's test clock entry, with the top's lane balance
taken over its core_clk registers and the final stage's net renaming, and the shift constraints
of both levels, first with scan_en held at the scan flops' SE pins and then left free. Its
figures come from openroad sessions at SS and FF on the detailed-route database of the lane built
with the entry, extracted again after the nets were renamed unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The flow's sessions on the lane's routed extraction read the test clock trunk without wire.
       The clock tree stage gives the trunk buffer and its net one name, and insert_buffer, given
       one name for both, does the same for each repeater (u_lane_clock_mux/test_clock_repeater2642
       to 2645). Five nets therefore share a cell's name, and only the final stage renames them.
       The extraction of every earlier stage keeps the names. OpenSTA then takes an inner node such
       as test_clock_trunk:20 for a pin of the cell, prints STA-1652 until its limit of 1,000, and
       leaves the five nets without wire (0.0 fF on the last repeater net, 7.6 fF once renamed).
       Measured with the lane's shift constraints on the flow's own extraction: the lane mux's test
       input reads 91.8 ps at SS and 58.5 ps at FF from the pin against 157.2 and 112.5 ps, the
       lane_rclk registers 66.9 and 54.7 ps early, and shift hold -37.8 ps at FF on
       u_elastic/u_overflow_sync/stage[0][0] (D), whose slack is +13.2 ps. The lane's true worst
       shift hold is +24.1 ps at SS and +1.2 ps at FF. The same build's threshold swaps read such
       a session. Their log has 134 shift hold endpoints under 3 ps at FF, 720 swaps and 41
       endpoints left under 0, all on paths from the lane_rclk side into the core side
       (u_overflow_sync -30.5 ps, u_lane_reset_cross -26.3 ps, u_write_pointer_sync -22.1 to
       -23.5 ps, read_data). 719 of the swaps are in u_elastic, four of them on the write_gray
       flops, so the Gray pointers' launch and paths change in func to mend misses that do not
       exist. The ECO lists and rounds read the same kind of extraction. The final report and
       sign-off read the renamed final extraction and are not affected.
     - serious
     - Name each net apart from its cell where it is made (test_clock_trunk_net, and a repeater
       net name that differs from the buffer name). Rename in the lane's extraction and stage
       loading as the top's do, and let the renaming stop the stage when the new name is already
       taken instead of skipping the net. Run the threshold swaps again on a correct extraction
       and drop the swaps made for these paths.
     - The lane's extraction and swap logs with no STA-1652 line. Shift hold at FF of the swap
       session against the final report. gray-skew on the final levels.
   * - V2
     - The top balances its test_clk registers on the lane view's core_clk tree path, the
       midpoint of its early and late values (264.5 ps at SS and 190.5 ps at FF on this lane's
       views), while the lane's registers take test_clk later. Measured with every register
       clocked (9,920), the mean from the pin is 276.2 ps at SS and 192.6 ps at FF, 11.7 and 2.1 ps
       after the figure that the top uses. The core side alone stands at 271.0 and 189.4 ps against
       262.8 and 185.8 ps for core_clk over the same 8,746 registers. At SS, 8.1 ps of that comes
       at the core mux's test input (10.5 ps against 2.4 ps at its core_clk input), because the
       test_clk pin net also carries the trunk's BUFx16f behind the constraints' BUFx2 driver. The
       view gives the pin 3.20 fF against 0.68 fF for core_clk. How much of this remains under
       the top's own driver was not measured. The lane_rclk side adds 5.2 ps (V3). With the tree
       stage's own line (top registers 486.7 ps, lanes taken at 491.1 ps, pins at 226.3 to 226.9
       ps), the top's core side stands about 16 ps before the lanes' true mean at SS on estimates.
       That is inside the 20 ps that the lane's shift budgets allow, but only before the
       global-route stage's shift clock step and swap balance move the top (fourth review U2, U3
       and U7, still open). The balance still runs at SS alone, and no check compares the two
       levels' test_clk means on a final build.
     - moderate
     - Write the lane's test_clk mean over all registers at each corner beside its views, from
       its shift constraints, and balance the top on that figure rather than on the core_clk
       path. Balance on the worse corner's offset and print both. Compare the two levels' means
       after every later clock step of the top and in flat timing, and fail outside 20 ps.
     - make top-cts, with the lane's test_clk figure and the offset at SS and FF in its log.
       flat-timing in shift at SS and FF with each level's mean.
   * - V3
     - The trunk leaves the lane_rclk side late and nothing bounds it. Measured, the lane_rclk
       registers take test_clk 44.1 ps after the core side at SS and 26.9 ps at FF (means over
       1,174 and 8,746 registers). The clock tree stage read 56.4 ps on estimates (core side 244.0
       ps, lane side 300.4 ps) and added nothing, because the shift clock step only delays an
       early lane side. The trunk scales like the core tree (FF over SS 0.716 at the lane mux,
       0.707 for core_clk registers), so the offset stands at both corners. It lifts the lane's
       shift mean by 5.2 ps at SS and 3.2 ps at FF. It also costs hold on the shift paths from the
       core side into the lane_rclk side (read pointer into its synchronizer, core reset into
       u_core_reset_sync, the first lockup latch of chain 2), which pass on this lane. "Plan of
       ptf_top", section Clock trees, says that the shift clock step delays the lane side to the
       core side and that the entry has not run through a build.
     - minor
     - Let the shift clock step report the lane side's offset at SS and FF and stop outside a
       stated band (for example 0 to 50 ps at SS). Correct the plan: the trunk puts the lane side
       after the core side, by how much and why, and the step adds nothing.
     - The clock tree stage's shift clock line on the next build. The lane's shift hold at FF.
   * - V4
     - Clocking every register moves the lane's shift reference and brings new endpoints into
       the shift sign-off. Measured with scan_en held at its port, 1,984 registers take test_clk
       (1,834 core side, 150 lane side) at a mean of 284.5 ps at SS and 200.2 ps at FF, with
       reference u_scheduler/next_pilot[8]. With the change all 9,920 do, at 276.2 and 192.6 ps,
       with reference u_deskew/g_entry[27].data[68], 8.3 and 7.6 ps earlier. Each input's shift
       hold falls by 9.6 ps at SS and 8.2 ps at FF (at FF exp_advance 24.8 to 16.6 ps, cfg_update
       24.4 to 16.2 ps, scan_in 28.0 to 19.8 ps), and each output gains as much (exp_data[12] 32.8
       to 41.0 ps). The worst internal shift hold falls from +7.2 to +1.2 ps at FF and from +29.2
       to +24.1 ps at SS, on gated SI paths in u_deskew that no shift sign-off timed before.
       check_setup finds 7,936 unconstrained endpoints (the gated registers' SI pins) before and
       none after. The flow's constraints already free scan_en, so repair and sign-off now share
       one reference. The top's shift sign-off has not run with the change. Its last shift hold at
       FF, +0.08 ps, covered the ungated registers alone, and its gated registers are timed in
       shift for the first time (reasoned). The Integration notes, sections Entry pins and
       insertion and Port budgets, still give the lane's test_clk as 438.2 to 509.1 ps and
       464.3 / 361.2 / 309.2 ps (record 015), against 245.1 to 335.8 ps and a mean of 276.2 ps at
       SS and 192.6 ps at FF on this lane.
     - minor
     - Run the shift sign-off of both levels and the flat shift sessions on one build with the
       entry and the new constraints, and record each session's register count, mean and
       reference. Take the test_clk figures of the Integration notes from that build.
     - Sign-off hold in shift of both levels at SS, TT and FF. flat-timing shift_ss and shift_ff.
       make handoff.
   * - V5
     - The SE pin case analysis of commit 2136840 matches nothing on a netlist without scan
       flops, and OpenSTA takes the empty list silently. The synthesized top has 5,845 DFFHQNx1
       and no ``SDF*`` cell, and the sign-off's early run failed there on that exception, as commit
       d008ac0 states. Measured in sta, set_case_analysis with an empty pin list
       and the same filter with no match both pass without an error or a warning. On the placed
       and routed levels the filter matches the scan flops exactly: every flop of both levels is
       SDFHx1 (9,918 in the lane and 5,845 in the top, from the chain records), the lockup latches
       are DLLx1 without an SE pin, and the clock gates are the only other cells with one. The
       filter returned 9,918 pins in openroad on the lane and 19,836 in sta on two lanes under one
       parent, so it searches the hierarchy as flat timing needs. Commit d008ac0 leaves scan_en
       free instead. Measured with its lane constraints: the same 9,920 registers, mean and
       reference as in V4, no unconstrained endpoint, and scan_en timed into the 9,918 flop SE
       pins (worst hold +100.1 ps at SS, +26.0 ps at FF) and the 203 gate SE pins (+310.4 and
       +167.6 ps, setup 5,122 ps or more). The flops' D checks include arcs without a condition
       on SE, so D and SI are timed either way.
     - serious
     - Keep commit d008ac0. Where a constraint has to select cells by a pattern, stop the read
       on an empty selection rather than pass an empty list.
     - The early run of both levels, and sign-off in shift of both levels.
   * - V6
     - The removal of the tree builder's test_clk buffers has no check of its result. On this
       build the stage printed 3 buffers removed and 4 repeaters over 245.2 um. Measured on the
       routed lane, the test_clk pin net has exactly two loads (the trunk and the core mux's B1),
       the chain runs from the trunk at x = 241.1 um through the repeaters at 193.2, 145.1, 97.0 and
       48.3 um to the lane mux's B1 at 0.8 um, and the lane has no net with two drivers, no loaded
       net without a driver and no unconnected signal input. The walk follows ``BUF*`` cells only and
       destroys each with its output net, so an inverter, a delay cell or a load other than the
       two muxes on that tree would be left floating without a message (reasoned).
     - minor
     - After the edit, check that the test_clk net has exactly those two loads, that the lane
       mux's B1 traces back to the pin through the repeaters alone, and that no signal input of
       the lane is unconnected. Stop the stage otherwise.
     - The clock tree stage's log on the next build.

V1 and V5 were acted on before the lane's sign-off run. The lane's extraction, threshold swaps
and views now rename each net that shares a cell's name before parasitics are read or written
(commit eb161a4), and the swaps were run again on that extraction. The clock tree stage now
names the trunk's and repeaters' nets apart from their cells, and stops after the entry's edit
unless test_clk feeds the trunk and the core mux alone, the lane mux reaches the pin through
buffers alone and no signal input is open (V6, commit abf71df). The renaming still skips a net
whose new name is taken. The shift constraints leave scan_en free (commit d008ac0). V2, V3 and V4
are open. On record 021's first lane, built at commit a3d45c7, one lane_rclk register alone at the
east end (u_core_reset_sync/stage[0], placed beside core_reset that drives it) drew the root of
the lane_rclk register tree to the middle of the lane: lane_rclk spread 134.2 ps at SS, the
tree stage read the lane side 69.7 ps after the core side in shift, and shift hold at FF missed
on u_core_reset_sync by 23.9 ps. With each synchronizer's first stage placed on its last stage
(commit 2427b40) the stage read the lane side 56.6 ps after the core side and the lane met hold
in shift at every corner. V3's band check is still not in the flow.

The fifth review ran no session of the top, so the top's shift sign-off with
either constraint change, the top's balance at FF, its hclk side and flat timing in shift rest on
the tree stage's log and on reasoning. TT was not measured. The lane's final database was not read,
since it was being written again, and the figures come from its detailed-route database with a
fresh extraction rather than the flow's final one. Func was compared with shift on this build alone
(core_clk 262.8 and 185.8 ps, lane_rclk 160.2 and 105.3 ps at SS and FF), not with a routed lane
built without the entry. The effect of the 719 swaps on the Gray pointers, the trunk's slew at TT,
the slew pins that the swaps left over the limit, the equivalence of the renamed netlist, the ECO
rounds and the scan shift simulation were not checked.

The reviews left three questions to the placed and routed runs:

- Whether 595 ps of core_clk insertion with 100 ps skew closes at SS with 5% OCV across the eight
  partitions. No clock tree has been built yet, so this is still open.
- The congestion of the crossbar channel, where all eight lanes converge. The global route made for
  the placement report of the top shows no overflow at 12.8% usage, and the detailed route is still
  to come.
- The SLVT share. Synthesis maps to LVT and RVT only, and the share after repair has not been
  measured.
