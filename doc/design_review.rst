Design review
=============

The plan went through two reviews, each working concrete cases through it. The first (R1 to R8)
covered ordinary operation, limits and mode changes, and the budgets. The second (S1 to S6) worked
through the plan as fixed after the first. Decisions D1 to D6 and the derivations are in "Plan of
ptf_top".

Each row names the bench runs (by test name) and checks that cover it. A bench verdict is that of
``signoff run --only lock,design,bench,coverage,mutants`` at commit 007887f, in which all ten runs
pass (runs/bench_mutants.rst). Floorplan check verdicts are those of
the placed runs at commit d0685db.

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

The reviews left three questions to the placed and routed runs:

- Whether 595 ps of core_clk insertion with 100 ps skew closes at SS with 5% OCV across the eight
  partitions. No clock tree has been built yet, so this is still open.
- The congestion of the crossbar channel, where all eight lanes converge. The global route made for
  the placement report of the top shows no overflow at 12.8% usage, and the detailed route is still
  to come.
- The SLVT share. Synthesis maps to LVT and RVT only, and the share after repair has not been
  measured.
