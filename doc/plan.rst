Plan of ptf_top
===============

The framer turns eight host lanes into the line DSP's time-domain words. Each lane carries one
subcarrier as 128-bit DP-16QAM words on its recovered clock. The lane is hardened once as the
partition ptf_lane and placed eight times (u_lane_0 to u_lane_7). A lane locks to its alignment
marker, waits for the other lanes, inserts its subcarrier's pilot and training symbols and hands out
one expanded word per advance. The top (ptf_top) writes the eight subcarriers' words into a
ping-pong transpose of 16 SRAMs (fakeram_256x128) and reads 1024-bit words for the line DSP, one
per request. Software configures the framer over AHB-Lite.

The kit is ASAP7 and the core clock runs at 1.0625 GHz (941.176 ps). What the ports do is given in
"Interface of ptf_top". This plan gives the internal design, the requirements behind it and the
derivation of its sizes and margins.

Data path
---------

The lane runs west to east, one module per file:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ptf_lane_input
     - lane_rclk
     - 128-bit data and valid register.
   * - ptf_elastic_buffer
     - lane_rclk, core_clk
     - 8 entries of 128 bits, Gray pointers through ptf_sync, one clock gate per entry. The write
       side does not stall. A word that finds the buffer full is dropped.
   * - ptf_marker_lock
     - core_clk
     - Marker search, lock and loss. Drops the word at each expected marker position.
   * - ptf_deskew_buffer
     - core_clk
     - Payload storage of DESKEW_DEPTH + STORE_DEPTH words (8 + 44). Holds the marker at its head
       until release, then feeds the shifter.
   * - ptf_insert_scheduler
     - core_clk
     - Frame position, insertion mask and inserted symbols of each expanded word, with the pilot
       PRBS.
   * - ptf_insert_shifter
     - core_clk
     - Fills the free slots of each word with payload symbols in order. Carries the holdover.
   * - ptf_insert_queue
     - core_clk
     - INSERT_DEPTH (4) expanded words behind the shifter. Drives exp_ready and exp_data.

The top:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ptf_deskew_control
     - core_clk
     - Releases all lanes on a common marker, detects deskew failure, drives dsk_restart.
   * - ptf_frame_writer
     - core_clk
     - Advances all eight lanes in the same cycle and tracks the write word index w and half.
   * - ptf_bank_crossbar
     - core_clk
     - Captures the eight lane words and rotates them onto the banks by w mod 8.
   * - ptf_transpose
     - core_clk
     - 16 ptf_sram banks in half 0 and half 1 of 8 banks each, with the half handover.
   * - ptf_frame_reader
     - core_clk
     - Answers line_req from the full half, computes the bank rows, detects underrun.
   * - ptf_read_rotation
     - core_clk
     - Rotates the eight bank words by w mod 8 into the 1024-bit output register.
   * - ptf_ahb_slave
     - hclk
     - AHB-Lite slave and register file with the pending and applied configuration sets.
   * - ptf_config_sync
     - hclk, core_clk
     - One handshake that carries the applied set to the core, and status back to hclk.

SRAMs, clock gates and synchronizers are used only through the wrappers ptf_sram, ptf_clock_gate,
ptf_sync, ptf_reset_sync and ptf_clock_mux.

All lanes write the same word index w in the same cycle, so the bank map is conflict-free. Word w of
subcarrier s goes to bank (s + w) mod 8 of the write half at row 32 s + floor(w / 8), and each bank
takes one word per advance. The reader reads row 32 ((b - w) mod 8) + floor(w / 8) from bank b
and rotates the eight bank words back by w mod 8.

Decisions
---------

An earlier version of this plan stored payload behind the shifter and applied configuration at the
writer's next w = 0. A second review of that version found six failing cases (see "Design review").
The following decisions fix them.

D1. Payload storage sits before the shifter. The deskew buffer holds DESKEW_DEPTH + STORE_DEPTH = 52
payload words, and only a short insert queue (INSERT_DEPTH 4) sits behind the shifter to cover the
advances in flight. A 256-symbol training block right after release consumes no payload for 16 core
cycles while 12.5 words arrive on a lane that already holds its skew. A queue behind the shifter
receives only training words in that time, so it cannot hold that payload.

D2. A configuration set applied during aligned traffic is taken at once and always causes a
realignment. All lanes and the transpose start a new frame at the new release. We do not wait for
w = 0 for three reasons:

- Shifters run ahead of the writer by different amounts. With a switch at the writer's w = 0 they
  would switch at different frame words and insert unequal counts in that frame, which leaves a
  permanent offset between subcarriers.
- A new marker period could never take effect while the lanes are out of lock.
- Moving a training block changes when a half completes by up to 16 cycles, which the start margin
  set at release would not cover.

The realignment sets the start margin again. The cost is that the line sees line_valid low for the
realignment, which takes several marker periods.

D3. dsk_restart is a level from the deskew control to all lanes. While it is 1, a lane discards its
held marker and stored payload and reads its elastic buffer without stalling. Once all lanes are
locked it falls, and each lane holds its next marker. Without it, a lane that locks long before the
others would hold its marker until its storage overflows, and nothing could make it drop that
marker.

D4. The register file keeps a pending set and an applied set in the hclk domain. APPLY copies the
pending set to the applied set. The handshake and the reload after a core reset carry only the
applied set, which does not change while a handshake is in progress. Otherwise a core reset during
a partly written pending set would load settings that software never applied, with unequal insert
counts between lanes.

APPLY_BUSY is 1 from a core reset or hresetn until the core has taken the resent set, and an APPLY
written in that time is remembered like any other APPLY while busy. If the resend were not shown as
busy, an APPLY written during a core reset would read APPLY_BUSY as 0 while its set could only be
copied after the resend, and pending writes made in between would go in with it.

D5. hresetn alone resets the register file and sends the default set to the core, which realigns
with it. The core then runs with the set that the register file reads back.

D6. Underrun is flagged only after the reader has started, and line_data is zero when line_valid
is 0. A low line_valid before the start is part of each realignment and must not set the sticky
bit. Zero data gives the line DSP a defined word in each cycle.

Requirements
------------

Port behaviour keeps the numbers of "Interface of ptf_top" (IF-n). Requirements of this plan are
numbered PL-n. An assumed requirement is an input that the design relies on, and an asserted one is
an output that a check must show. Each asserted requirement names the check that covers it. Bench
runs are given by their test name (workload stands for +test=workload), and their results are in
the README, section Targets and results.

Port behaviour
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ID
     - Subject
     - Kind
     - Check
   * - IF-1
     - Lane clocks at one frequency, independent phases
     - assumed
     - bench stimulus
   * - IF-2
     - No port accepts a transfer while its logic is in reset
     - asserted
     - resets, lane_reset
   * - IF-3
     - One lane word accepted in each cycle
     - asserted
     - workload
   * - IF-10 to IF-12
     - Marker lock, loss of lock, marker positions dropped, lock ended by a dropped word
     - asserted
     - deskew, lane_reset, slow_lanes, overflow
   * - IF-20, IF-21
     - Release on a common marker, deskew failure
     - asserted
     - deskew, drift, overflow
   * - IF-22
     - Events that cause a realignment
     - asserted
     - lane_reset, apply, deskew, resets
   * - IF-30, IF-32
     - Slot order and inserted symbols
     - asserted
     - workload, training
   * - IF-31
     - A lane reset makes all lanes realign
     - asserted
     - lane_reset, resets
   * - IF-33
     - Equal insert count per frame, at most 256
     - assumed
     - bench stimulus
   * - IF-40 to IF-42
     - Apply handshake and resend after a core reset, default set after hresetn, remembered applies,
       the applied set held still while the core can take it
     - asserted
     - apply, resets, and the handshake's unit bench (make unit)
   * - IF-50 to IF-53
     - Line latency, zero data, word format, order
     - asserted
     - line, and the line checker in every run
   * - IF-54, IF-55
     - Reader start and underrun
     - asserted
     - line
   * - IF-56
     - Request rule of the line DSP
     - assumed
     - bench stimulus
   * - IF-57, IF-58
     - No loss under the rule, overflow flags and the realignment after a drop
     - asserted
     - workload, slow_lanes, line, overflow
   * - IF-60 to IF-62
     - AHB wait state, response, interrupt
     - asserted
     - ahb

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - ID
     - Requirement
     - Kind
     - Check
   * - PL-1
     - The lane stores up to DESKEW_DEPTH + STORE_DEPTH = 52 payload words between the marker lock
       and the shifter. The elastic buffer's read side stalls while this storage is full.
     - asserted
     - training, slow_lanes
   * - PL-2
     - dsk_limit is 1 while the lane holds a marker with more than DESKEW_DEPTH - 2 payload words
       behind it. dsk_marker and dsk_limit leave the lane through the same number of registers.
     - asserted
     - deskew
   * - PL-3
     - The deskew control pulses dsk_release when every lane shows dsk_marker. It declares a deskew
       failure when a lane shows dsk_limit while some lane does not show dsk_marker. When both hold in
       one cycle, the release is taken.
     - asserted
     - deskew, drift
   * - PL-4
     - dsk_restart is 1 while a lane is not locked, CONTROL.ENABLE is 0 or the core holds no applied
       set. After a deskew failure it stays 1 until the dsk_marker and dsk_limit of that attempt
       have cleared the lanes' registers. While it is 1 the writer does not advance and the reader
       answers line_valid low without flagging underrun.
     - asserted
     - deskew
   * - PL-5
     - A release restarts each lane's scheduler, pattern generator, holdover and insert queue,
       and the writer at w = 0 of an empty half. The partly written half and the half being read
       are dropped.
     - asserted
     - lane_reset
   * - PL-6
     - The holdover update (count the word's inserted slots, add the carried count, modulo 16) closes
       in one core cycle. The shifter's data path behind it is pipelined and holds its words when
       the insert queue is full.
     - asserted
     - sign-off timing, workload
   * - PL-7
     - exp_ready is a register that counts the advances in flight. With INSERT_DEPTH = 4 the lane
       sustains one advance per cycle while it has payload.
     - asserted
     - workload
   * - PL-8
     - The writer raises exp_advance (a register) to all lanes in one cycle, only when all lanes
       showed exp_ready and the write half is free.
     - asserted
     - workload
   * - PL-9
     - A half becomes full when its 256th write has reached the SRAMs, and returns to the writer at
       the reader's 256th request.
     - asserted
     - line
   * - PL-10
     - The reader's start counts the words of the second frame after a release that have been
       written into the SRAMs (START_MARGIN = 10).
     - asserted
     - workload, training, line
   * - PL-11
     - The core takes an applied set in one cycle, pulses cfg_update to all lanes and realigns
       (D2). After a core reset alone it asks for the applied set and holds dsk_restart until it
       has taken it.
     - asserted
     - apply, resets
   * - PL-12
     - The register file keeps the pending and applied sets in the hclk domain (D4). The applied
       set is read back at 0x200 plus the register's offset. APPLY_BUSY is 1 from a core reset or
       hresetn until the core has taken the resent set, and an APPLY written then is remembered.
     - asserted
     - apply, resets, ahb

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ID
     - Requirement
     - Kind
     - Check
   * - PL-20
     - Line duty of at least 83.0% (FIGURE line_duty_pct) and no lost or duplicated words
       (FIGURE lost_words = 0) at 1/16 overhead, skew at tolerance and +100 ppm.
     - asserted
     - workload
   * - PL-21
     - The writer sustains one advance per cycle and the reader one request per cycle.
     - asserted
     - line
   * - PL-22
     - Zero loss with blocks half a frame apart and the lanes at -100 ppm.
     - asserted
     - slow_lanes

Clocks, modes and resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ID
     - Requirement
     - Kind
     - Check
   * - PL-30
     - core_clk 941.176 ps from the core PLL. lane_rclk_N 830.08 MHz +/-100 ppm from host CDR N,
       timed at 1204.58 ps. hclk 2500 ps. test_clk 10 ns in scan shift only.
     - assumed
     - SDC, bench stimulus
   * - PL-31
     - Two modes. In func, test_mode and scan_en are 0. In shift both are 1, all domains run on
       test_clk through ptf_clock_mux, all clock gates are transparent through its SE pin, and
       test_clk is the only clock that the SDC defines.
     - asserted
     - scan shift check, sign-off timing
   * - PL-32
     - All registers reset synchronously behind ptf_reset_sync. core_srst passes through at most
       three registers in the top and two in the partition.
     - asserted
     - four-state reset simulation
   * - PL-32a
     - In func each reset pin is asynchronous: a bound from a launch on its clock, hold cut. In
       shift every reset pin is a shift input like the others, timed for setup and hold at both
       levels, since sign-off holds every shift input to the shift budget and no bound may exceed
       700 ps. Its hold is repaired at each level, and the lanes' test_clk trunk keeps the two
       levels' references within 20 ps.
     - asserted
     - sign-off timing, flat timing in shift
   * - PL-33
     - A reset of either side of an elastic buffer resets both sides, carried through
       ptf_reset_sync into the partner domain. The write side discards words until the read side
       is out of reset.
     - asserted
     - resets

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - ID
     - Requirement
     - Kind
     - Check
   * - PL-40
     - Setup at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and 10% on the SRAMs, whose
       view is typical only. Setup uncertainty 3% of each period, hold uncertainty 8 ps.
     - asserted
     - sign-off timing
   * - PL-41
     - Port delays counted from the mean clock arrival at the port registers: lane data and valid
       540 ps in, line_req 612 ps in, line_data and line_valid 612 ps out, AHB 1.25 ns in and out.
     - asserted
     - sign-off timing
   * - PL-42
     - Each bit of an elastic-buffer Gray pointer arrives within 700 ps of its source flop and
       within 150 ps of the other bits, in all eight instances at SS and FF.
     - asserted
     - Gray-bus skew report
   * - PL-43
     - core_clk insertion at most 595 ps from the top pin to every register, partitions included,
       with 100 ps skew. lane_rclk insertion at most 350 ps from the partition pin, with 80 ps skew.
     - asserted
     - sign-off timing
   * - PL-44
     - SLVT cells at most 32% of the cells.
     - asserted
     - cell report of the routed design
   * - PL-45
     - The first placed run is within 5% of the period at SS before the RTL is frozen.
     - asserted
     - placed run

Floorplan, clocking and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ID
     - Requirement
     - Kind
     - Check
   * - PL-50
     - Partitions placed at 58% utilization, and at most 65% once routed, fill left out. Top
       outline rectangular at 1.4:1. Top channels at most 12 um wide.
     - asserted
     - floorplan check (utilization, outline, channel width), on the final database too
   * - PL-51
     - Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry power only.
     - asserted
     - floorplan check (layers)
   * - PL-52
     - Host lanes on the west edge in lane order, lane 0 at the north end. Line port on the east
       edge in the published pin order. AHB, clocks, resets and test on the south edge.
     - asserted
     - floorplan check (pin sides, pin order)
   * - PL-53
     - Bank b in column b, half 0 north and half 1 south. Even columns MY, odd columns R0.
     - asserted
     - floorplan check (SRAM field, orientation, pin channels)
   * - PL-54
     - The request register and the output registers sit at the east edge, each with one buffer to
       its pin.
     - asserted
     - sign-off timing
   * - PL-55
     - Each SRAM dissipates 3.5 mW for the IR analysis.
     - assumed
     - sign-off IR drop
   * - PL-56
     - Static IR drop at most 0.5% inside the partition and 1.5% in the top.
     - asserted
     - sign-off IR drop

Sizes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ID
     - Requirement
     - Kind
     - Check
   * - PL-60
     - DESKEW_DEPTH = 8 (8 to 15 accepted), STORE_DEPTH = 44, INSERT_DEPTH = 4, START_MARGIN = 10.
     - asserted
     - workload, training, slow_lanes
   * - PL-61
     - ptf_lane at most 46,000 cells and ptf_top at most 38,000 cells of its own, counted after
       synthesis.
     - asserted
     - sign-off cell count
   * - PL-62
     - Five scan chains in each partition. The top's chain count is set from synthesis so that
       all chains are within 10% of each other.
     - asserted
     - floorplan check (chain count, chain balance, chains across levels)

Derivations
-----------

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core_clk period
     - 941.176 ps
   * - lane_rclk period at +100 ppm
     - 1204.58 ps (1204.70 ps nominal, 1204.82 ps at -100 ppm)
   * - Lane words per core cycle
     - 830.08 / 1062.5 = 0.78125
   * - Expanded words per core cycle at 1/16 overhead
     - 0.78125 x 16 / 15 = 0.8333
   * - Same, with a marker every 1024 words
     - 0.8333 x 1023 / 1024 = 0.8325
   * - Line duty at 1/16 overhead
     - 83.3%, or 83.25% with 1024-word markers
   * - Read-out of one frame at that rate
     - 256 / 0.8325 = 307.5 cycles (289.4 ns)

The read side itself can serve a request in each cycle, so the duty is set by the lanes.

Elastic buffer
~~~~~~~~~~~~~~

We follow one entry around the pointer loop at +100 ppm with each Gray bus at its 700 ps bound:

1. The word and the write pointer are registered on a lane_rclk edge.
2. The pointer crosses in up to 700 ps and is taken by the next core_clk edge, up to 941 ps later.
3. The second core flop makes the word visible to the read side (941 ps).
4. The read side pops it and registers the read pointer on the next edge (941 ps).
5. The read pointer crosses back in up to 700 ps and is taken by the next lane_rclk edge, up to
   1205 ps later.
6. The second lane flop makes the free entry visible to the write side (1205 ps).

Counted over 40 phase offsets of the two clocks, the entry is free again 4.8 to 6.0 ns after it was
written, so each word ties up 5 entries at the best phase and 6 at the worst. The other 2 to 3 of
the 8 entries are margin for jitter. The buffer cannot absorb stalls of its read side, so all
stalls are taken by the lane storage.

Deskew depth and skew tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew tolerance is DESKEW_DEPTH - 2 words, 6 words at DESKEW_DEPTH = 8, which is
6 x 1204.70 ps = 7.23 ns at the nominal lane rate.

At that tolerance no payload word may be lost or repeated with the lanes at either end of their
+/-100 ppm range. The bench runs both ends with the earliest and the latest lane 5.98 words apart.
workload runs the lanes at +100 ppm and slow_lanes at -100 ppm. Each reports FIGURE lost_words
(lost, repeated and corrupt words together, 0 in both) and fails on the first lost or repeated
word.

DESKEW_DEPTH was first planned at 12. The first mapped synthesis gave 26,800 cells a lane at that
depth, about 250 cells for each word of lane storage. We took 8, the smallest accepted depth,
because it comes nearest the planned lane size (see Lane and top sizes). A larger skew ends in a
deskew failure (IF-21).

The two words cover the release exchange. The last lane's marker reaches the head of its storage in
cycle e. dsk_marker is registered in the lane, the top sees all eight and registers dsk_release,
and the lanes drop their markers at the next edge, 3 to 4 cycles after e. The earliest lane takes
0.78125 x 3 = 2.3 to 0.78125 x 4 = 3.1 more words in that time. Two of them fit in the deskew part,
and a third goes to the store, which counts it.

dsk_limit counts whole words, so a lane that passes the check can be ahead by just under 7 word
periods. The storage budget below uses 7.

Lane storage
~~~~~~~~~~~~

The writer advances all lanes together, so the lane with the least payload paces it and the others
store the difference. The worst case combines three things:

- lane 0 is ahead by the full skew (just under 7 words),
- lane 0 has its 16-word training block at phase 0 and the other lanes at phase 240, so in each
  frame the other lanes consume 16 words of payload before lane 0 does,
- the writer stalls at each half boundary, and the requests lag by the allowed two words, which
  makes the stall longest.

The stall follows from the reader's start, which counts START_MARGIN = 10 words at the SRAMs. The
other lanes store 12.5 words during their block at the end of each frame, so the writer writes the
first 10 words of the next frame at one advance a cycle, and the reader starts about 14 cycles after
the first frame is complete (10 words, then the 3-cycle write pipeline and one cycle for the
reader's start). From then on the frames complete one read-out period (307.5 cycles) apart and the
reader takes the same period per frame. At each later half boundary the writer therefore waits
about 14 cycles, plus 2 / 0.8325 = 2.4 cycles for the lagging requests. That is about 17 cycles, in
which 0.78125 x 17 = 13.3 words arrive.

Lane 0 over one half boundary:

.. list-table::
   :header-rows: 1

   * - Step
     - Lane 0 holds (words)
   * - Writer at w = 240, other lanes empty, lane 0 ahead by skew and schedule
     - 7 + 16 = 23
   * - w = 240 to 255, the other lanes' block, 16 advances in 16 cycles
     - 23 - 16 + 12.5 = 19.5
   * - Writer stalls for the start margin and the write pipeline (about 17 cycles)
     - 19.5 + 13.3 = 32.8
   * - w = 0 to 15, lane 0's own block, 16 advances in 16 cycles (the other lanes hold
       12.5 + 13.3 words)
     - 32.8 + 12.5 = 45.3

The lane needs 46 of its 52 words, which leaves 6 words. The 2 to 3 spare entries of the elastic
buffer are not counted.

Adding the terms one by one (skew 6, release exchange 3, schedule difference 16, a stall of
START_MARGIN 10 plus the 4-cycle write pipeline, which is 14 x 0.78125 = 10.9 words, and wander 2)
gives about 38 words and understates the case. The other lanes' block just before the boundary and
lane 0's block just after it both let the writer run at one advance a cycle. Lane 0 gives back only
3.5 words during the other lanes' block and gains 12.5 during its own.

Because the start margin is counted at the SRAMs (PL-10), the write pipeline adds 3.1 words to
every stall. Each word of START_MARGIN costs 0.78 words of storage in this case.

The release itself is a smaller case. Right after a release lane 0 holds at most 7 + 3 = 10 words.
A block at phase 0 in lane 0 then takes 16 advances paced by the other lanes' payload (20.5 cycles),
in which lane 0 takes 16 words, 26 in all. This is the case of D1.

Insert queue
~~~~~~~~~~~~

exp_ready is registered in the lane and exp_advance in the top. When the lane loads exp_ready for
cycle c + 1, an advance may already come in cycle c + 1 (from the exp_ready it showed in cycle c),
and the new exp_ready grants one more in cycle c + 2. With the word leaving for the advance of cycle
c, the queue must hold 3 words to keep exp_ready at 1. A fourth entry lets the shifter write in the
cycle in which the head is read, without a path from exp_advance to the shifter's stall. That gives
INSERT_DEPTH = 4. The shifter's pipeline holds its words while the queue is full, so it needs no
entries of its own.

Start margin
~~~~~~~~~~~~

The reader starts once the first frame after a release is complete and START_MARGIN words of the
second frame have been written into the SRAMs. From then on each frame must be complete before the
reader's first request of it.

Within one alignment every frame has the same schedule, so the frames complete exactly one read-out
period apart, whatever the position of the training blocks. When a half completes, the writer
continues at one word a cycle while the lanes hold payload (for example the 12.5 words that arrive
during a training block at the end of the frame), so the START_MARGIN words of the next frame are
written within START_MARGIN cycles, and the reader then trails the writer by that many cycles for
the rest of the alignment. The margin must cover:

- the request wander, two words ahead of the nominal count (2.4 cycles);
- the pipeline difference. The 256th write is taken by the SRAMs at the end of the third cycle after
  its advance, and the full flag is seen from the fourth. A request is checked against the flag in
  the cycle after it is made, two cycles before its SRAM access. We count 3 cycles.

That is 5.4 cycles. START_MARGIN = 10 leaves 4.6 cycles.

A moved training block changes when a half completes by up to 16 cycles (12.5 words), which this
margin would not cover. D2 makes every applied set a realignment, which sets the margin again, so
that case does not arise in traffic.

Line latency
~~~~~~~~~~~~

A request in cycle c is answered in cycle c + 5:

.. list-table::
   :header-rows: 1

   * - Register loaded at the end of cycle
     - Stage
     - Place
   * - c
     - Request register
     - East edge
   * - c + 1
     - Bank address register, one row per bank from w
     - SRAM pair channels
   * - c + 2
     - SRAM access
     - SRAM field
   * - c + 3
     - Read capture with the half select
     - SRAM pair channels
   * - c + 4
     - Rotation by w mod 8 into the output register
     - East band, at the edge

The fakeram read takes 218 ps from clock to output in its typical view, 240 ps with the 10% derate.
The capture stage keeps the rest of the cycle for the route to the pair channel and the half select.
The rotation stage has a full cycle for an 8:1 selection and the route across the SRAM field to the
east band.

Line-side budget
~~~~~~~~~~~~~~~~

Both ends of the line port leave 941.2 - 612 = 329.2 ps inside the block, minus 28.2 ps of setup
uncertainty, so 301 ps. On the input side that covers the port buffer, the route and the setup of
the request register. On the output side it covers clock to output of the output register, the
route and the port buffer. Both budgets count from the mean clock arrival at the port registers, and
both are spent on a short route, so the request register and the 1025 output registers sit at the
east edge with one buffer to the pin (PL-54). Their clock arrivals are held close to their mean, so
they hang on one balanced branch of the tree.

Reset lengths
~~~~~~~~~~~~~

A reset pin must stay low longer than the slowest chain from that pin to the last register it
resets. Then all affected domains are in reset together before the first one leaves it. Each chain
is counted at the slowest clock it crosses (lane_rclk at -100 ppm, 1204.82 ps). A synchronizer takes
up to three cycles of its clock, one to the sampling edge and two flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Longest chain
     - Time
     - Minimum
   * - core_rst_n
     - Core synchronizer (3 x 0.941 ns), core_srst pipeline of up to 5 registers (5 x 0.941 ns),
       lane synchronizer in each partition (3 x 1.205 ns)
     - 2.82 + 4.71 + 3.61 = 11.1 ns
     - 64 ns
   * - lane_rst_n_N
     - Lane synchronizer (3 x 1.205 ns), core synchronizer for lane N's read side
       (3 x 0.941 ns)
     - 3.61 + 2.82 = 6.4 ns
     - 64 ns
   * - hresetn
     - hclk synchronizer (3 x 2.5 ns) and one cycle in reset
     - 7.5 + 2.5 = 10 ns
     - 20 ns

Going the other way, the write side of a lane waits for the read side to leave reset, which takes
one more lane synchronizer (3.6 ns). The core and lane lengths keep more than 50 ns of margin and
the hresetn length keeps 10 ns. A core reset pulse, rounded to core_clk cycles, also lasts far
longer than the 1.2 ns that a lane synchronizer needs to see it.

Lane and top sizes
~~~~~~~~~~~~~~~~~~

The first estimate was 23,000 cells a lane and 19,000 cells of the top's own, about 203,000 in all,
with 40 words of lane storage. The lane as built stores 64 words: 8 in the elastic buffer, 52 before
the shifter and 4 behind it. The 52 words are what the training blocks, the skew and the stall at
each half boundary need (Lane storage), and they set the size of the lane. We therefore plan the
lane at about 26,000 cells after synthesis. The README's results table tracks the measured counts.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Placed
   * - ptf_lane
     - 23,000
     - 26,065
     - 26,601
   * - ptf_top, own cells
     - 19,000
     - 33,710 (5,846 flops)
     - 50,997
   * - All levels
     - 203,000
     - 8 x 26,065 + 33,710 = 242,230
     - 8 x 26,601 + 50,997 = 263,805

The 58% of PL-50 sizes the partition's core from its placed netlist. The back end then adds the
clock tree, hold cells and repair buffers, so the routed partition has its own bound of 65%, fill
left out. On record 014's build the lane grew from 57.5% placed to 68.1% routed, 656 um² of the
971 um² added being hold cells on scan paths between two clock gates. With each clock gate's flops
kept together in 24 um windows of the chain the lane's clock tree stage came to 61.7% (5,644.5 um²
of cells, taps aside, in a 9,146 um² core) and in 12 um windows to 62.5%, against 64.7% (record
016), but those orders crowded the lane's global route. The flow keeps them together within one
3 um column, whose effect on the back end has not been measured. The lane routed clean at 68.1%,
so the bound also keeps M2 to M5 routable.

The lane figures are those of synthesis at DESKEW_DEPTH 8 and of the placement run "ptf_lane, chains
end at the east edge". The top figures are those of its synthesis and of the placement run "ptf_top,
scan ports at the west end of the south edge". The top is 77% over its estimate and within its limit
of 38,000 synthesized cells (PL-61). In the placed top most cells sit in the read rotation (13,302),
the bank crossbar (10,918) and the configuration synchronizer (6,000).

Floorplan
~~~~~~~~~

The lane is sized first. Its core area A is its synthesized cell area, with every flop counted as
its scan flop, divided by 0.58. The core height h is then chosen so that the stack of eight lanes
sets the die height and 1.4:1 sets the die width:

- die height 8 (h + 1.08) + 2 x 4 + 7 x 4 = 8 h + 44.64 um, with a 0.54 um margin around the lane
  core, 4 um at each end of the stack and 4 um between lanes,
- die width 1.4 (8 h + 44.64) um,
- lane core width equal to the die width less the west band (6), the channel (12), the SRAM field
  (8 x 16.72 + 4 x 12 + 3 x 2 = 187.76), the east band (29) and the lane margins (1.08), which is
  11.2 h - 173.344 um.

So

    A = (11.2 h - 173.344) h

For the lane at DESKEW_DEPTH 8, A = 9,147 um² (5,305 um² of cells at 0.58). That gives
h = 37.35 um, rounded up to 140 rows (37.800 um), and a core width of A / h = 241.974 um on the
site grid. The lane is 243.054 x 38.880 um, and placement fills 57.5% of its core (same placement
run). The top die is 8 x 38.880 + 36 = 347.040 um tall and 1.4 x 347.040 = 485.856 um wide, which
the floorplan check reads as 1.40000:1. Rounding h up widens the east band to
485.856 - 6 - 243.054 - 12 - 187.760 = 37.042 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - West port band
     - 6 wide
     - Port buffers of the host lanes
   * - Partitions
     - 243.054 x 38.880 each, 4 apart, 8 stacked north to south in lane order (339.04 tall, 4 from
       the north and south edges), placed 6.0 from the west edge
     - u_lane_0 to u_lane_7, routed on M1 to M5, with the top's M6 and M7 over them
   * - Crossbar channel
     - 12 wide, east of the partitions
     - Lane capture registers, crossbar rotation, deskew control, frame writer
   * - SRAM field
     - 187.76 x 170, 4 from the north edge
     - 4 column pairs of 2 x 16.72 + 12 um, 2 um between pairs, 2 x 84 + 2 um tall
   * - East band
     - 37.042 wide
     - Read rotation and output registers at the die edge
   * - South region
     - 224.8 x 173.0, under the SRAM field and the east band
     - AHB slave, register file, configuration and status synchronizers, part of the crossbar

fakeram_256x128 is 16.72 x 84.0 um with all its pins on its left edge on M4. Bank b sits in column b
with half 0 north and half 1 south. Even columns are mirrored (MY) and odd ones are R0, so the pins
of each pair face one common 12 um channel. That channel holds the pair's write data, address and
read-capture registers. No channel of the top is wider than 12.000 um.

The pins are placed as follows:

- The host-lane pins are on the west edge, each level with the lane pin that it feeds, lane 0 at
  the north end.
- The line pins are on the east edge in the published order, spread over the part of the edge
  beside the SRAM field (173.0 to 343.0 um from the south edge).
- The scan ports take the west end of the south edge, nearest the lanes. The test controls, core_clk
  and core_rst_n, hclk, hresetn and the AHB port follow to the east, all under the SRAM field.

Outline
~~~~~~~

The lane sets the outline on its own:

- height, from the lane stack: 8 x 38.880 + 2 x 4 + 7 x 4 = 347.040 um,
- width, from the 1.4:1 aspect: 1.4 x 347.040 = 485.856 um,
- west to east: 6 + 243.054 + 12 + 187.760 + 37.042 = 485.856 um (band, lanes, channel, SRAM field,
  east band).

The SRAM field needs only 170 um of the height. South of it and of the east band the die keeps
224.8 x 173.0 um (38,900 um², 23% of the die). We measured what that region holds on the final top
of the build of record 014, which record 015 (Sign-off of the build from an empty folder) signed
off, both on the routed picture in "Runs" and on the final database:

.. list-table::
   :header-rows: 1

   * - Measure
     - Area without logic
     - Share of the die
   * - Routed picture, 10-pixel blocks that show the bare M2 rails
     - 22,200 um²
     - 13.2%
   * - Final database, 5 um bins without any cell
     - 24,050 um²
     - 14.3%
   * - Final database, 5 um bins under 2% cell area
     - 29,450 um²
     - 17.5%

The empty part is about the rectangle from x = 306 um to the east edge and from the south edge to
y = 130 um (180 x 130 um). It holds 77 um² of cells, 0.3% of its area, mostly the buffers of the
south-edge ports and hold and route buffers. The rest of the south region holds 2,840 um² of
cells, 47% of the top's own: the bank crossbar (1,354 um²), the configuration synchronizer
(868 um²), part of the read rotation (272 um²) and the AHB slave (208 um²). They sit west of
x = 306 um and in a band under the SRAM field (y = 140 to 173 um).

Nothing in this plan needs that space. The top's drop is 1.22% of its 1.5%, the channels and the
bumps lie elsewhere, and the pending port buffers are a matter of placement, not of area. A smaller
outline is therefore the first follow-on of the block. It shrinks only if the lane stack and the
SRAM field are brought to about the same height, either by the field's shape or by the lane's
aspect:

.. list-table::
   :header-rows: 1

   * - Figure
     - As built
     - Field of 2 column pairs, 4 SRAMs high
     - Lane of 62 rows
   * - Lane (um)
     - 243.054 x 38.880
     - 243.054 x 38.880, as signed off
     - 547.506 x 17.820 (30.7:1)
   * - SRAM field (um)
     - 187.760 x 170.0
     - 92.880 x 342.0
     - 187.760 x 170.0
   * - Die (um)
     - 485.856 x 347.040
     - 390.976 x 350.000
     - 790.308 x 178.560
   * - Die area
     - 168,611 um²
     - 136,842 um² (-18.8%)
     - 141,117 um² (-16.3%)
   * - Aspect
     - 1.40:1
     - 1.12:1
     - 4.43:1

Both keep the port band, the 12 um channel and an east band of 37.042 um, and both give up the
1.4:1 of PL-50. Both must also place the 2,840 um² now south of the field in the channel and the
east band. With the field reshaped the east band runs 342 um beside it instead of 170, which
doubles its room. The reshaped field changes PL-53 (four SRAMs a column), spreads the line pins over
342 um and moves the south-edge pins under the channel and the east band. It keeps the signed-off
lane, and needs the top's floorplan, placement and every later stage again, which the port buffers
held on their ports need as well. The lane of 62 rows needs the partition built and signed off
again, with a data path 547 um long.

Power grid
~~~~~~~~~~

- M8 and M9 carry the mesh, fed from the bumps.
- M7 and M6 straps reach down to the partitions' M5 straps.
- M5 straps run over each SRAM's M4 rails.

The first grid has straps of 1.6 um at a 21.6 um pitch on M8 and M9, at 10.8 um on M7 and at
5.4 um on M6 and M5. The partitions route and take their supply on M1 to M5, and the top routes
on M1 to M7.

The 2% static drop is split into 0.5% inside the partition and 1.5% in the top, because the drops
of the two levels add. Each SRAM is modelled at 3.5 mW, 56 mW for the field, and each rail's bumps
sit on a 50 um grid. The first IR run confirms or changes the mesh pitch. The IR figures are in the
README's results table.

Clock trees
~~~~~~~~~~~

- core_clk enters at the south edge. The top's tree drives each partition's core_clk pin early by
  that partition's insertion delay, measured on its abstract, so that the insertion stays
  within 595 ps from the top pin to each register and the skew within 100 ps.
- The SRAM clock pins hang on the register tree.
- The port registers of the line side sit on one balanced branch (Line-side budget).
- lane_rclk_N passes one port buffer in the west band and has its tree inside the partition, at most
  350 ps from the partition pin with 80 ps skew.
- hclk has a separate tree in the south region.
- Each level muxes test_clk into its domains with ptf_clock_mux at the root of the tree. In shift a
  lane's registers must follow its pins by the same insertion as in func, so that the top's
  test_clk trunk, built like its core_clk trunk, brings both levels together at every corner and
  the func hold repair covers the paths between them. The lane's core mux therefore takes test_clk
  straight from its pin, as it takes core_clk, and the lane mux takes it over a trunk of
  repeaters. The trunk brings the lane_rclk registers 44.1 ps after the core registers at SS and
  26.9 ps at FF, so the shift clock step, which only delays an early lane side, adds nothing
  (fifth review, V3). Left to the tree
  builder, test_clk was rooted midway between the pin at the east edge and the lane mux at the
  west edge, and the lane's core_clk registers took it 134.3 ps after core_clk at SS and 106.2 ps
  at FF (record 018's lane), while the top balances its own test_clk registers on the lanes'
  core_clk insertion. The top's registers then stand 87.5 ps further ahead of the lanes' in shift
  than in func at SS and 75.5 ps at FF (record 018's top at its tree stage, on estimates), and the
  top's line_data outputs missed hold at FF in flat timing of shift mode (record 017). The lane
  with the test clock entry was built and run through sign-off in record 020.
- A clock gate of the lane whose registers spread more than 40 um along the longer side of their
  box gets twins on the same clock, enable and test inputs at the tree stage: the registers are cut
  into runs of equal count along that side, and each twin serves one run from its middle. The
  lane's tree is built without a cap on a branch's share of the sinks (record 018). The top's
  gates are not cloned: on the top's probes clones moved the skew by -4.3 ps at SS and +3.4 ps at
  FF.
- The core clock is balanced again on the global routes, ahead of the hold repair, by threshold
  swaps of clock buffers (a slower twin delays every sink below the buffer and leaves the wiring
  as it is), so that the repair rounds' delay cells pay for the hold that it costs before the
  detailed route. The lanes stay out of that balance, since the global routes overstate the top's
  own clock wiring by four times as much as the lanes' trunk (40 to 56 ps against 8 to 10 ps on
  record 014's build). Routing the top's clocks on M6 and M7 alone, the layers of least
  resistance, overflowed the global route and was dropped. A second balance on the routed database is kept as an option: it leaves hold
  misses that only new delay cells mend, and the detailed router does not route a few new cells
  cleanly among wires that it has not laid itself, so no ECO route follows it.

Until the routed lane exists, the top is placed against lane timing views written in a session that
builds a clock tree on the placed lane and then drops it. The lane's insertion in those views is an
estimate. Views of the lane without any tree count its unbuffered core_clk net as 4.5 ns of
insertion and must not be used.

The insertion delays and skews of the routed design are in the README's results table.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks in the SDC
   * - func
     - 0
     - 0
     - core_clk, lane_rclk_0 to lane_rclk_7, hclk
   * - shift
     - 1
     - 1
     - test_clk only

Each partition has five chains, 40 in all. A lane chain holds 1,983 or 1,984 flops (9,918 flops a
lane). Every chain starts and ends on a core_clk flop at the lane's east edge, and the lane_rclk
flops sit as a block in the middle of one chain, the one whose band along the edge lies nearest
them, with a lockup latch where the chain changes domain.

The chain counts are set together so that every chain, at either level, is within 10% of every
other. With F_top flops in the top, F_lane in a partition, c chains a partition and k of the top's
own, a top chain holds F_top / k and a lane chain F_lane / c flops. The plan first had c = 4, which
gives lane chains of 2,480 flops and allows k between F_top / (1.1 x 2,480) = 2.14 and
1.1 F_top / 2,480 = 2.59 (F_top = 5,846). No whole k lies in that range: 3 chains of 1,949 were 21%
shorter than a lane chain, and 2 chains of 2,923 would be 18% longer. That build kept c = 4 and
k = 3 and left the miss open. We now take c = 5 and k = 3:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops a chain
     - Against the longest
   * - 40 in the partitions (5 a lane)
     - 1,983 or 1,984
     - 0%
   * - 3 of the top's own
     - 1,948 or 1,949
     - 1.8% shorter

The scan ports are scan_in[42:0] and scan_out[42:0] at the top: bits 5n to 5n+4 pass through
partition n, and bits 40 to 42 are the top's own chains. A partition has scan_in[4:0] and
scan_out[4:0]. A full load takes 1,984 test_clk cycles (19.8 us at 100 MHz), 20% less than with four
chains a partition, for eight more scan pins at the top. Splitting the top's flops into 32 short
segments ahead of the 32 lane chains would also balance the chains (2,663 flops each) without new
pins, but the partitions' scan_in pins would then be driven by top flops in the layout and by the
ports in the RTL, which the equivalence of the final netlist with the synthesized one cannot accept.

The top's chains also carry a lockup latch at each change of domain, and they start and end at the
scan ports on the south edge. The chain lengths come from the placement runs and are tracked in the
README's results table.

RTL freeze
----------

The RTL is frozen at commit b3ee3e0. The runs to GDS at both levels and their sign-off runs
called for no RTL change: every failure they found was in constraints, clock trees, repair or
the grid. From here on an RTL change needs a reason from a report, a review or a failing test,
and CI runs coverage with the bench and mutants.

One change followed, to the scan ports alone (Modes and scan): the partitions went from four
chains to five and the top's scan_in and scan_out from 35 bits to 43, because no whole number of
top chains came within 10% of four lane chains a partition, the miss that the sign-off pending
list carried as scan_chain_balance. Keeping four chains and the miss was set aside, since the rule
holds for every chain and five chains also cut the shift time by a fifth. The change moves the
south edge's pins and the partition's east edge, so both levels are built again from synthesis,
and the lane is signed off again before the top is placed on its views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ptf_lane
     - ptf_top
   * - Die (um)
     - 243.054 x 38.880
     - 485.856 x 347.040 (1.4:1)
   * - Core utilization
     - 58% target, 57.5% placed
     - 62.2% placed, macros included
   * - Cells after synthesis
     - 26,065 (9,918 flops)
     - 33,724 (5,846 flops)
   * - Cells after placement
     - 26,601
     - 50,954, taps included
   * - Cells after routing, taps and fill aside
     - 38,189
     - 42,669

The outline follows from the lane's synthesized area at 58% and the 1.4:1 outline, as derived in
Floorplan. The routed counts are those of the first whole sign-off run of each level
(runs/005-lane-eco.rst and runs/006-top-route.rst), and the README tracks later runs.
