Interface of ptf_top
====================

The framer takes eight host lanes of 128-bit words, one lane per subcarrier, aligns them on their
alignment markers, inserts each subcarrier's pilot and training symbols, and delivers 1024-bit
time-domain words to the line DSP on request. Software sets it up over AHB-Lite. This note gives
everything that can be seen at the ports, fully enough to verify from. Sizes and margins are derived
in the plan.

Requirement numbers (IF-n) are the ones that the testbench assertions name.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - Core clock, 1.0625 GHz (941.176 ps).
   * - lane_rclk_0 to lane_rclk_7
     - in
     - Recovered clock of host lane N, 830.08 MHz +/-100 ppm, asynchronous to every other clock.
   * - hclk
     - in
     - AHB clock, 400 MHz, asynchronous.
   * - test_clk
     - in
     - Scan shift clock, 100 MHz. Used only when test_mode is 1.
   * - core_rst_n
     - in
     - Core reset, active low, asynchronous at the pin.
   * - lane_rst_n_0 to lane_rst_n_7
     - in
     - Reset of host lane N, active low, asynchronous at the pin.
   * - hresetn
     - in
     - AHB reset, active low, asynchronous at the pin.

The eight lane clocks come from one host transmitter. They share one frequency within +/-100 ppm of
nominal and have independent phases (IF-1, assumed). Lanes at different frequencies drift apart; the
framer reports that as a deskew failure and realigns.

Every register resets synchronously. Each reset pin is taken through a two-flop synchronizer on its
own clock, so a reset takes effect two cycles of its clock after the pin falls and ends two cycles
after the pin rises. "The reset ends" below means that internal release. Every clock must run while
its reset is asserted.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - core_rst_n
     - 64 ns
     - Resets the whole core domain: deskew, schedulers, shifters, transpose control, reader and the
       core side of every elastic buffer and of the configuration handshake. It is carried into every
       lane's recovered-clock domain, so both sides of each elastic buffer reset. The line port
       answers every request with line_valid low, and no underrun is flagged. The register file keeps
       its contents. After the reset ends, the core asks for the applied set again and takes it
       before any lane can align (IF-40). Traffic restarts with a new alignment.
   * - lane_rst_n_N
     - 64 ns
     - Resets lane N's input register and the write side of its elastic buffer, and is carried into
       the core domain, where it resets lane N's read side, marker lock, deskew buffer, scheduler and
       shifter. Lane N loses lock, so all lanes realign (IF-31). Words arriving on lane N before the
       reset ends are discarded. The other lanes and the register file are not reset.
   * - hresetn
     - 20 ns
     - Resets the AHB slave and the register file (pending and applied sets, sticky bits, interrupt
       enables) to their defaults. The core domain is not reset. While hresetn is asserted the core
       runs the set that it last took, which is the set being applied if the reset began during its
       handshake. After the reset ends, the default set is sent to the core, which takes it and
       realigns (IF-41).

The minimum lengths cover the synchronizers, the pipelined core reset to the partitions and the
crossing of each reset into the partner domain of every elastic buffer, at the slowest lane clock.
Resets may be asserted together and in any order.

While the logic behind a port is in reset, the port accepts nothing (IF-2):

- The AHB slave, while in reset, drives ahb_hreadyout high, ahb_hresp OKAY and ahb_hrdata zero, and
  ignores transfers. A transfer whose address phase lies in the first two hclk cycles after hresetn
  rises is ignored the same way. The first transfer that is taken has its address phase in the cycle
  that ends at the third rising hclk edge after hresetn rises, or at the fourth if hresetn rises
  within a flop's setup time of an edge.
- The line port answers line_req with line_valid low while the core is in reset.
- Lane words arriving while either side of the lane's elastic buffer is in reset are discarded, and
  no overflow is flagged for them.

Host lane port (west)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - lane_valid_N
     - in
     - A word is present on lane_data_N in this lane_rclk_N cycle.
   * - lane_data_N[127:0]
     - in
     - One DP-16QAM word of 16 symbols. Symbol i is lane_data_N[8i+7:8i]; symbol 0 is sent first.

Both are timed to lane_rclk_N with 540 ps of input delay. lane_valid_N may be low in any cycle;
each lane accepts one word in every cycle (IF-3). There is no backpressure.

Alignment markers
~~~~~~~~~~~~~~~~~

Each lane carries an alignment marker every MARKER_PERIOD valid words (the marker and
MARKER_PERIOD - 1 payload words). The marker of lane N is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
   * - [127:8]
     - 120'h9B3CE5A17D24C86F0A53B1E94F72D6
   * - [7:3]
     - 5'b10110
   * - [2:0]
     - N

Marker lock (IF-10 to IF-12):

- A lane that is not locked searches every word for its marker. A marker starts a count. Each marker
  found exactly MARKER_PERIOD valid words after the previous one adds one. The third marker in a row
  at the right spacing makes the lane locked. A word at the expected position that is not the marker
  restarts the search. While a count runs, a marker between expected positions is ignored.
- A locked lane checks only the expected positions. Three expected positions in a row without the
  marker make the lane lose lock (sticky LOCK_LOSS_N), and the search starts again.
- A locked lane drops the word at every expected position, marker or not. Every other word is
  payload, even one that equals the marker.
- A new applied set restarts the search in every lane.
- A word dropped at the lane's elastic buffer (IF-58) ends the lane's lock and its count, and the
  search starts again. The lane holds and releases no word until it has locked again.
- LOCK_LOSS_N is set only by three misses. A reset, a new set or a dropped word ends lock without
  setting it.

MARKER_PERIOD values below 16 act as 16.

Alignment
~~~~~~~~~

Alignment starts when every lane is locked, CONTROL.ENABLE is 1 and the core holds an applied set.
Each lane then holds the word at its next expected marker position, marker or not, and stores the
payload that follows. When all eight lanes hold such a word, they are released in the same cycle and
the held words are dropped (IF-20).
The first payload word after each held marker is the first payload word of the first frame of its
subcarrier.

The skew tolerance is DESKEW_DEPTH - 2 words. DESKEW_DEPTH is 8, so the tolerance is 6 words
(7.23 ns at the nominal lane rate). If a lane stores more than that behind its marker before all
lanes hold theirs, the attempt fails: the sticky DESKEW_FAIL bit is set and every lane discards its
marker and waits for the next one (IF-21). With MARKER_PERIOD of at least 32 words, lanes whose
skew is within the tolerance are aligned at the first or second attempt. Shorter periods may need a
third.

All lanes realign, and the line sees line_valid low until a new full half is ready, after any of
(IF-22): a lane losing lock, a lane reset, a core reset, a new applied set, CONTROL.ENABLE going to
0 and back to 1. Each release starts a new frame in every subcarrier and in the transpose. Frames
that were partly written are dropped; the half being read out at the time is dropped too.

Frame format and insertion schedule
-----------------------------------

Each subcarrier's stream is cut into frames of 256 expanded words (w = 0 to 255) of 16 symbol
slots each, 4096 slots in all. Slot j of word w is slot k = 16 w + j of the frame, and slot 0 is
first in time. Each slot holds either an inserted symbol or the next payload symbol of that
subcarrier, in order (IF-30).

A slot is inserted when:

- its word is a training word: (w - TRAIN_PHASE) mod 256 < TRAIN_LENGTH, or
- the subcarrier has pilots (PILOT_PERIOD is not 0) and k mod PILOT_PERIOD = 0.

Every other slot takes payload. A pilot position that falls inside a training word is a training
slot and nothing is added elsewhere. PILOT_PERIOD values 1 to 15 act as 16, and TRAIN_LENGTH values
above 16 act as 16.

Inserted symbols come from the subcarrier's pattern generator, a PRBS with polynomial
x^23 + x^18 + 1. Its 23-bit state s is loaded with SEED at slot 0 of every frame. Each step computes
b = s[22] xor s[17] and shifts, s = {s[21:0], b}, and b is the step's output. The generator takes
128 steps per expanded word, whether or not the word has inserted slots, starting from the seed at
w = 0. In word w, slot j's pattern symbol has bit 7 from step 128 w + 8 j (counted from 0) down to
bit 0 from step 128 w + 8 j + 7. An inserted slot carries its pattern symbol (IF-32).

Every subcarrier must insert the same number of symbols in a frame, at most 256 (1/16 of the
frame), or the lanes drift apart and the framer overruns (IF-33, assumed of software).

Line port (east)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - line_req
     - in
     - Request for one line word, timed to core_clk with 612 ps of input delay.
   * - line_valid
     - out
     - The word on line_data is a frame word, five cycles after its request.
   * - line_data[1023:0]
     - out
     - Line word. Symbol period t (0 to 15) of subcarrier s (0 to 7) is line_data[64 t + 8 s + 7 : 64 t + 8 s].

Both outputs are registers, timed to core_clk with 612 ps of output delay.

- A request in cycle c is answered in cycle c + 5: line_valid is 1 with the next word, or 0 (IF-50).
  A cycle without a request has line_valid 0 five cycles later. line_data is zero whenever line_valid
  is 0 (IF-51).
- Line word r of a frame holds word w = r of every subcarrier: line_data[64 t + 8 s +: 8] is slot t
  of word r of subcarrier s (IF-52).
- The framer delivers the frames that follow a release in order, every word of each frame once,
  with nothing from an older frame (IF-53).
- After a release the reader waits. It serves its first request once the first frame is complete
  and START_MARGIN (10) words of the second frame have been written into the SRAMs. Until then it
  answers line_valid low and flags nothing (IF-54).
- Once started, a request that finds no complete frame is answered with line_valid low, takes no
  word and sets the sticky UNDERRUN bit (IF-55).

Request rule (assumed of the line DSP, IF-56). The line DSP's line clock is locked to the host rate
outside this block, so it asks on average for exactly what the framer produces:

    rho = (lane words per core cycle) x (MARKER_PERIOD - 1) / MARKER_PERIOD x 4096 / (4096 - I)

where I is the number of inserted symbols per frame. Counted from the first request that is served,
the number of requests by any cycle differs from rho times the elapsed cycles by at most two words.
The cycle of the first served request is elapsed cycle 0. Until a request after a realignment is
served, the line DSP requests at least once in every two cycles.
Requests may come in any cycles within that rule, including consecutive ones. Under the rule, with
lane skew within the tolerance and every lane at one frequency, no request after the start is
answered with line_valid low and no word is lost (IF-57). A lane whose storage overflows drops
words, sets the sticky OVERRUN and OVERFLOW_N bits and loses lock, so all lanes realign (IF-58).

Line pin order
~~~~~~~~~~~~~~

The line port lies on the east edge. From north to south: line_data[0] to line_data[511], then
line_req and line_valid, then line_data[512] to line_data[1023]. The pins are spread evenly over the
edge beside the transpose.

AHB port (south)
----------------

AHB-Lite slave on hclk, with 1.25 ns of input and output delay: ahb_hsel, ahb_haddr[11:0],
ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hready,
ahb_hwdata[31:0] in; ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp out; and ahb_irq out.

- A transfer is taken when ahb_hsel, ahb_hready and ahb_htrans[1] are 1 in its address phase.
  Every transfer has exactly one wait state: ahb_hreadyout is 0 in the first data-phase cycle and 1
  in the second, with ahb_hrdata valid in the second (IF-60).
- Registers are 32 bits wide at word addresses ahb_haddr[11:2]. ahb_hsize, ahb_hburst and ahb_hprot
  are not used; every access is taken as a word access.
- ahb_hresp is always OKAY. Addresses not in the map read as zero, and writes to them are ignored
  (IF-61).
- A write takes effect at the end of its data phase. A read that follows a write to the same
  register returns the written value.
- ahb_irq is a register: 1 while any sticky bit and its IRQ_ENABLE bit are both 1 (IF-62).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 0x5054_4601
   * - 0x004
     - CONTROL
     - RW
     - [0] ENABLE (1); [1] APPLY, write 1 to apply the pending set, reads 0
   * - 0x008
     - STATUS
     - RO
     - [0] APPLY_BUSY; [1] ALIGNED; [2] STARTED; [15:8] LOCKED, one bit a lane
   * - 0x00C
     - STICKY
     - W1C
     - [0] UNDERRUN; [1] OVERRUN; [2] DESKEW_FAIL; [3] LOCK_LOSS; [23:16] OVERFLOW_N; [31:24] LOCK_LOSS_N (all 0)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - Same bits as STICKY (0)
   * - 0x014
     - MARKER_PERIOD
     - RW
     - [15:0] words (1024)
   * - 0x020 + 16 N
     - PILOT_N
     - RW
     - [12:0] PILOT_PERIOD in slots, 0 for none (0)
   * - 0x024 + 16 N
     - TRAIN_N
     - RW
     - [7:0] TRAIN_PHASE, first training word (0); [20:16] TRAIN_LENGTH in words (16)
   * - 0x028 + 16 N
     - SEED_N
     - RW
     - [22:0] SEED ({20'hABCDE, N})
   * - 0x200 + offset
     - applied set
     - RO
     - The applied copy of MARKER_PERIOD, PILOT_N, TRAIN_N and SEED_N, at 0x200 plus their offsets

Bits not listed read as zero. STATUS.ALIGNED is 1 from a release until the next cause of IF-22,
ENABLE written 0 included.
STATUS.STARTED is 1 while the reader serves requests (IF-54). LOCK_LOSS is set with any
LOCK_LOSS_N, and OVERRUN with any OVERFLOW_N. Status bits from the core domain reach STATUS and
STICKY within 8 hclk cycles of the event.

Configuration sets
~~~~~~~~~~~~~~~~~~

MARKER_PERIOD, PILOT_N, TRAIN_N and SEED_N form the pending set, which software may write at any
time. Writing CONTROL.APPLY copies the pending set into the applied set and sends the applied set to
the core in one handshake, with STATUS.APPLY_BUSY set until the core has taken it (IF-40).
APPLY_BUSY is also 1 while the applied set is sent again after a core reset or hresetn, from the
reset until the core has taken it. The core takes the whole set in one cycle, so all subcarriers
change together, and realigns with it. The applied set does not change while a handshake is in
progress. APPLY_BUSY falls within 20 hclk cycles of the last APPLY, or of the end of the reset that
started the resend.

The applied set is also sent, unchanged, after a core reset alone, so that the core always runs with
the set that software last applied (IF-40). After hresetn the applied set is the default set, and it
is sent the same way (IF-41).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a pending register while APPLY_BUSY is 1
     - The pending copy changes. The handshake in progress carries the applied set; the new value
       needs another apply.
   * - APPLY written while APPLY_BUSY is 1
     - Remembered. When the handshake in progress ends, the pending set of that moment is applied and
       sent. Further applies before then merge into the one remembered (IF-42).
   * - APPLY written while the core is in reset
     - APPLY_BUSY is already 1, because the applied set waits to be sent again. The APPLY is
       remembered as above: once the core is out of reset and has taken that set, the pending set
       of that moment is applied and sent.
   * - hresetn during a configuration handshake
     - The request is dropped, and the applied set stays as it was until the resend starts after the
       reset. The core takes either the whole set being applied or nothing, never a mix, and then
       the default set (IF-41).
   * - Sticky event in the cycle of a W1C write to the same bit
     - The event wins: the bit stays 1.
   * - Sticky event in the cycle of a read of STICKY
     - The read may return the bit as 0 or 1; the bit is 1 afterwards.
   * - line_req at the last word of a half
     - The next request gets word 0 of the next frame if that frame is complete, else line_valid low
       and UNDERRUN (IF-55). Requests in consecutive cycles across the boundary are served without a
       gap when the next frame is complete.
   * - line_req while the last words of the next frame are still on their way into the transpose
     - line_valid low and UNDERRUN; a word is never read before it is written (IF-53).
   * - A lane reset, loss of lock or new set during a release
     - The release is taken back: all lanes realign, and the partly written frame is dropped.
   * - line_req during a realignment
     - line_valid low, no UNDERRUN, until the reader has started again.

Test ports (south)
------------------

test_mode and scan_en are 0 in functional use. In scan shift both are 1: every clock domain runs on
test_clk, every clock gate is transparent, and scan_in[N] shifts through its chain to scan_out[N].
Chains 0 to 39 run through the partitions, five a lane (lane L owns chains 5 L to 5 L + 4), and
the top's own chains 40 to 42 follow. ASAP7 scan flops have inverting outputs, so a chain inverts
its data when it holds an odd number of flops.

Partition ptf_lane
------------------

The lane partition is instantiated eight times (u_lane_0 to u_lane_7). Its ports, all core-domain
unless noted:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - lane_rclk, lane_rst_n, lane_valid, lane_data[127:0]
     - in
     - The host lane, as at the top (lane_rclk domain).
   * - core_clk, core_srst
     - in
     - Core clock and the top's synchronized core reset, active high, already registered.
   * - test_clk, test_mode, scan_en, scan_in[4:0]
     - in
     - Scan.
   * - scan_out[4:0]
     - out
     - Scan.
   * - cfg_lane_id[2:0]
     - in
     - Lane number, tied at the top.
   * - cfg_marker_period[15:0], cfg_pilot_period[12:0], cfg_train_phase[7:0], cfg_train_length[4:0], cfg_seed[22:0]
     - in
     - The applied set for this lane. Constant except in the cycle of cfg_update.
   * - cfg_update
     - in
     - One-cycle pulse: a new set is in place. The marker search restarts. Words still in the
       elastic buffer at the pulse are searched with the new set.
   * - sts_locked
     - out
     - Marker lock.
   * - sts_lock_lost
     - out
     - One-cycle pulse when lock is lost.
   * - sts_overflow
     - out
     - High for one cycle for each word dropped at the elastic buffer, so drops in a row give a
       run of cycles. sts_locked falls in the cycle of the first, without sts_lock_lost.
   * - dsk_restart
     - in
     - Level. While 1, the lane discards its held marker and all stored payload, and reads its
       elastic buffer without stalling. Once it is 0 and the lane is locked, the lane holds its next
       marker.
   * - dsk_marker
     - out
     - The lane holds the word at an expected marker position. From the cycle after a drop ends
       lock, the lane holds none until it has locked again.
   * - dsk_limit
     - out
     - The lane holds a marker and has stored more than DESKEW_DEPTH - 2 payload words behind it.
   * - dsk_release
     - in
     - One-cycle pulse, given to all lanes together while each holds a marker. The marker is dropped
       and a frame starts at w = 0.
   * - exp_ready
     - out
     - Register. The lane can serve an exp_advance in the next cycle, counting advances already in
       flight.
   * - exp_advance
     - in
     - Register in the top. Asserted in cycle c + 1 only if exp_ready was 1 in cycle c.
   * - exp_data[127:0]
     - out
     - In the cycle after each exp_advance, the lane's next expanded word, slot j in bits [8 j + 7 : 8 j].

The lane stores up to DESKEW_DEPTH + STORE_DEPTH payload words (8 + 44 = 52) between the marker
lock and the shifter, and a short insert queue of INSERT_DEPTH expanded words behind the shifter.
The lane sustains one exp_advance every cycle while it has payload. Its output words are those of
the frame format above. The scheduler, pattern generator and holdover restart at every release.
The pattern generator is also loaded with the seed at every w = 0, while the holdover carries payload
symbols across frame boundaries.
