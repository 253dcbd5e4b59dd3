Bench, coverage and mutants
===========================

The ten runs of the top-level testbench pass at both levels. At the top they take 32 s of wall
time on 10 jobs (about 22 s of simulation in all). The figures of the workload run are
line_duty_pct 83.252 and lost_words 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught
     - Control mutants caught
     - Lines
     - Branches
   * - ptf_top
     - 29 of 30
     - 20 of 20
     - 99.36%
     - 99.18%
   * - ptf_lane
     - 28 of 30
     - 17 of 20
     - 100%
     - 100%

Both levels are above the bars (26 of 30 and 14 of 20). The ptf_top run is
``signoff run signoff/ptf_top.toml --only lock,design,bench,coverage,mutants``; the ptf_lane run
is ``--only design,bench,mutants``, and its coverage figures come from the run before the test
clock change (the bench was otherwise the same).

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
