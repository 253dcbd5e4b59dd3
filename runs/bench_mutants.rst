Bench, coverage and mutants
===========================

The eleven runs of the top-level testbench pass at both levels. At commit f14ac84 they simulate
120 us in all, and their wall times add up to 35 to 46 s depending on the machine's load (32 s
for the ten runs before the overflow run). The figures of the workload run are line_duty_pct
83.252 and lost_words 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught
     - Control mutants caught
     - Lines
     - Branches
   * - ptf_top
     - 29 of 30
     - 19 of 20
     - 99.36%
     - 99.18%
   * - ptf_lane
     - 28 of 30
     - 17 of 20
     - 100%
     - 100%

Both levels are above the bars (26 of 30 and 14 of 20). The figures are from commit f14ac84:
``signoff run signoff/ptf_top.toml --only design,bench,coverage,mutants -j 3`` and
``signoff run signoff/ptf_lane.toml --only lock,design,bench,coverage,mutants -j 3``. The lane's
figures are those of the top bench alone, which bind at a release; with the lane bench the lane
catches 18 of 20 control mutants. Lines and branches left uncovered at the top are in
ptf_deskew_control: HUNT falling back to IDLE when a condition drops, and the default state.

Survivors and what was done
---------------------------

- The test clock now runs at 10 ns in every run with test_mode low. Before, a lane clock mux
  stuck in test mode survived, since test_clk never toggled. It is caught now.
- A deskew entry whose data bit 14 was stuck survived while bit 14 of every payload index was 0.
  The payload words now carry their index times an odd constant, and it is caught.
- A marker lock that advanced while the deskew buffer stalled survived. The training run now
  sweeps two lanes ahead one word a frame until they overflow, and requires no loss or repeat
  before OVERFLOW is set. It is caught.

Survivors that stand, with the reason we know of no port-level test for them:

- ptf_top 26, the event stretch of LOCK_LOSS_6 cut short: the bit reaches STICKY up to about
  10 ns later, within the 8 hclk cycles that the interface allows.
- ptf_top 94 (control, drawn since the marker lock took the dropped-word input), out_marker
  reset to 1 in u_lane_4's marker lock: out_valid is reset to 0 beside it, the deskew buffer reads
  the flag only with the valid bit, and the first cycle after reset loads both. No input changes a
  port, and the prover left it undecided.
- ptf_lane 11, one synchronizer stage on the overflow toggle instead of two: OVERFLOW_N arrives
  one core cycle earlier, and the interface gives no lower bound.
- ptf_lane 23, 94 and 98, the marker flag at the word that completes a lock: the deskew control
  lowers dsk_restart only once every lane is locked, so a lane never holds the marker that
  completes its lock, and the flag has no effect at the top's ports.
- ptf_lane 109, an extra write enable on deskew entry 5: it shows only when the buffer is full
  with its write position at entry 5. The storage sweep fills the buffer only briefly, and no
  step size we tried lands there.

The lane survivors 23, 94 and 98 could be caught by a bench of the partition alone, which the
project does not have.

Bench of the lane partition
---------------------------

The lane has a testbench of its own, ptf_lane_tb, which is listed as an extra bench in the lane's
sign-off configuration. It instantiates ptf_lane as dut and plays the top's deskew control and frame
writer. Each host word carries its place in the stream, so every expanded word after a release is
compared in full with the frame format of "Interface of ptf_top", built from the applied set and the
host words that follow the held marker. A word that the lane serves before its payload was sent is
an error.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - traffic
     - Pilots every 21 slots, TRAIN_LENGTH 25 at phase 250, 8% idle host cycles, writer at 90%
     - 600 expanded words over two frame boundaries, a payload word equal to the marker
   * - lock
     - Another lane's markers, a missing marker during the search, dsk_restart low before the lock,
       two and then three missing markers, cfg_update with MARKER_PERIOD 7
     - Lock at the third marker in a row, the held marker, one sts_lock_lost, a period below 16
       acting as 16
   * - deskew
     - Host stopped 6 and then 7 words behind the held marker, dsk_restart, release at 6 words
     - dsk_limit, the discard on dsk_restart, the words after the release
   * - full
     - Storage filled, then 64 steps of one advance and one host word, then one advance a cycle
     - Full storage at each of its 50 entry positions without a loss, 150 advances in 160 cycles
   * - overflow
     - Writer stopped after a release until the lane drops words, then a held marker left
       unreleased until it drops words
     - sts_locked low in the cycle of the first sts_overflow pulse, no sts_lock_lost, dsk_marker low
       until the lane locks again, then a true marker held and 200 words in order
   * - resets
     - Lane reset and core reset during traffic, lane clock at -100 ppm
     - Lock lost, no overflow for the discarded words, a new alignment

The six runs take under 0.1 s each. Since a drop ends the lane's stream, the overflow run no longer
counts one sts_overflow cycle for each word lost, and no bench counts them: a weakness of the
benches. Where the interface gives no cycle count, the bench reads it as
follows:

- With dsk_restart already low, "its next marker" is the first marker after the one that
  completes the lock.
- sts_lock_lost comes in the first cycle with sts_locked low.
- A lane that is not released keeps exp_ready low.
- No latency is given from the host port to the lock, nor from dsk_restart or dsk_release to
  dsk_marker. Where the held marker is checked, the bench lowers dsk_restart half a marker period
  from any marker. It reads the lock 16 or more words after its marker, and allows 4 cycles for the
  outputs to follow dsk_restart and dsk_release.

The mutant figures of ``signoff run signoff/ptf_lane.toml --only lock,design,bench,coverage,mutants -j 3`` at commit f14ac84
(mutant check 554 s):

.. list-table::
   :header-rows: 1

   * - Benches
     - Mutants caught
     - Control mutants caught
   * - ptf_tb alone, the figure that counts at a release
     - 28 of 30
     - 17 of 20
   * - ptf_tb and ptf_lane_tb
     - 28 of 30
     - 18 of 20

The full run catches ptf_lane 109. With entry 5 written in every cycle in which it is the write
position, the oldest word of a full storage is overwritten by the word waiting in front of it.

Four lane survivors stand:

- ptf_lane 11 moves each sts_overflow pulse one core cycle earlier. The overflow run shows that the
  count is still exact, and no document gives the latency of the overflow crossing.
- ptf_lane 23 and 98 take out ``match_valid & counting`` from the marker flag. The deskew buffer
  reads the flag only together with the valid bit, which is the same registered match_valid, and
  ``locked | (marker_run == 2'd2)`` already implies counting. No input changes a port.
- ptf_lane 94 clears the flag at the word that completes a lock. That word reaches the deskew
  buffer in the first cycle with sts_locked high, which the buffer spends discarding, because it
  left on the low sts_locked of the cycle before. The lane therefore holds the next marker with or
  without the flag, also when dsk_restart is low before the lock (lock run).

The sign-off prover leaves 23, 94 and 98 undecided within its time limit, so they count as
survivors although no bench can catch them.
