Integration notes
=================

ptf_top is a hard macro with eight ptf_lane partitions (u_lane_0 to u_lane_7) and 16
fakeram_256x128 banks inside. Its outline is a rectangle of 485.856 x 347.040 um (1.4:1). Signals
use M1 to M7 and the power mesh uses M8 and M9, so no chip-level signal may cross the block. The
ports and registers are specified in "Interface of ptf_top", and the sizes and margins in "Plan of
ptf_top".

Unless a table says otherwise, the figures below are from the build from an empty folder of record
014 (Build from an empty folder on the new back end, stages at commits e0879da and 763c8c7) and from
its sign-off in record 015 (Sign-off of the build from an empty folder, commit 7cb238b). That run
reads SIGNOFF PASS for ptf_lane and SIGNOFF OPEN for ptf_top, so the block is not signed off. The
open items are listed under Known limits.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, lane 0 at the north end
     - lane_rclk_N, lane_rst_n_N, lane_valid_N, lane_data_N[127:0] for N = 0 to 7, in lane order,
       each pin level with the partition pin that it feeds
   * - East
     - line_req, line_valid, line_data[1023:0], in the line-side pin order below
   * - South, from west to east under the SRAM field (x = 261.6 to 448.3 um)
     - scan_in and scan_out, test_clk, test_mode, scan_en, core_clk, core_rst_n, hclk, hresetn,
       the AHB-Lite slave and ahb_irq

Pins on the west and east edges are on M4, pins on the south edge on M5.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Notes
   * - core_clk
     - Core PLL
     - 1.0625 GHz
     - Line port, core logic, SRAMs and the core side of every lane.
   * - lane_rclk_N
     - CDR of host SerDes lane N
     - 830.08 MHz +/-100 ppm
     - All eight lanes must come from one host transmitter at one frequency (IF-1).
   * - hclk
     - SoC fabric
     - 400 MHz
     - AHB slave and register file.
   * - test_clk
     - Tester
     - 100 MHz
     - Scan shift only.

The clocks are asynchronous to each other, and each must run while its reset is asserted. Each
level muxes test_clk into its domains with ptf_clock_mux at the root of its trees.

Entry pins and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

Pin positions are the centres on the final database. The insertion runs from the block's pin to the
clock pins of the registers. core_clk and lane_rclk_N are from the flat clock report (own check
clock-report), hclk and test_clk from the top's own registers in the top's sign-off sessions.

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry pin
     - Insertion at SS
     - Insertion at FF
     - Skew at SS / FF
   * - core_clk
     - South edge, M5, x = 341.772 um
     - 431.3 to 551.2 ps (top registers 431.3 to 551.2, SRAM clock pins 440.4 to 489.1, lane
       registers 456.7 to 532.2)
     - 286.2 to 398.2 ps
     - 119.8 / 112.0 ps, against 100 ps (open)
   * - lane_rclk_N
     - West edge, M4, y = 323.868 um (lane 0) down to 23.724 um (lane 7), 42.86 um apart
     - 23.2 ps to the partition pin, then 140.8 to 175.3 ps, in every instance
     - 14.3 ps, then 92.2 to 117.1 ps
     - 34.5 / 24.9 ps, against 80 ps
   * - hclk
     - South edge, M5, x = 343.980 um
     - 177.3 to 196.1 ps, 970 registers
     - 116.1 to 132.1 ps
     - 18.8 / 16.0 ps
   * - test_clk
     - South edge, M5, x = 338.460 um
     - 573.6 to 693.5 ps at the top's registers
     - 395.6 to 508.9 ps
     - 119.8 / 113.3 ps at the top's registers

The core_clk insertion stays within its 595 ps and lane_rclk within its 350 ps. test_clk through the
partitions was not measured at the top, since no flat report of shift mode covers the clock. Each
lane reads 438.2 to 509.1 ps at SS from its own test_clk pin in its sign-off session.

What the chip holds at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget of the block but the host lanes' counts from the mean clock arrival at the block's
own registers, which the Liberty model of the block carries in its arcs. The chip's tree must
therefore clock each partner's port registers at that mean arrival after the edge at the block's
pin. Any difference between the two comes out of the partner's share of the cycle. The block's own
skew is inside the block and is not the chip's to balance.

.. list-table::
   :header-rows: 1

   * - Clock
     - Partner registers
     - Mean arrival at the block's registers, SS / TT / FF
   * - core_clk
     - Line DSP (line_req, line_valid, line_data)
     - 468.9 / 369.4 / 316.8 ps
   * - hclk
     - AHB master and interconnect
     - 186.9 / 145.2 / 123.9 ps
   * - test_clk
     - Tester scan pipeline (shift mode)
     - 608.1 / 486.9 / 423.5 ps
   * - lane_rclk_N
     - Host CDR N
     - none, the budget counts from the pin (below)

The top has no register on a lane clock. The host lanes are therefore timed from the lane_rclk_N
pin itself, through the partition's view. The lane's own insertion (164 to 199 ps at SS from the
block's pin) counts against hold there, and the block's input paths carry the delay that covers it.
lane_data_N and lane_valid_N must change no earlier than the lane_rclk_N edge at the block's pin
and must be stable 540 ps after it.

The block was signed off with every input driven by BUFx2_ASAP7_75t_R and every output loading
10 fF. A chip driver weaker than that, or a heavier load, needs the block's ports timed again with
the chip's values.

Resets
------

All resets are active low and asynchronous at the pins. They are synchronized inside, so a reset
takes effect two cycles of its clock after the pin falls and ends two cycles after it rises. Each
pin feeds only reset synchronizers, bounded at 700 ps from the pin (650 ps inside a partition), so
in func the chip needs only to meet the minimum lengths. In shift the reset pins are timed as inputs
on test_clk (Port budgets). The lengths are derived in "Plan of ptf_top", section Reset
lengths.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum low
     - A reset of this domain alone resets
     - Afterwards
   * - core_rst_n
     - South edge, x = 342.876 um
     - 64 ns
     - The core domain and, through the top's reset pipeline and each lane's synchronizer, the
       recovered-clock side of every lane. The register file keeps its contents.
     - The applied set is sent again and the core realigns with it. APPLY_BUSY reads 1 from the
       reset until the core has taken the set. The line port answers line_valid low meanwhile.
   * - lane_rst_n_N
     - West edge, 0.336 um south of lane_rclk_N
     - 64 ns
     - Lane N on both sides of its elastic buffer. The reset is carried into the core side through
       a second synchronizer, and the write side waits for the read side to leave reset.
     - Lane N loses lock, so all lanes realign. Words on lane N before the reset ends are
       discarded. The other lanes and the register file are not reset.
   * - hresetn
     - South edge, x = 345.084 um
     - 20 ns
     - The AHB slave, the hclk side of the configuration handshake and the register file, to the
       default set. The core domain is not reset, and runs meanwhile on the set that it last took.
     - The default set is sent to the core, which realigns. APPLY_BUSY reads 1 until the core has
       taken the set.

At power-up, hold all three kinds of reset low with the clocks running for at least these lengths,
then release them in any order. The first AHB transfer that the block takes has its address phase
in the cycle that ends at the third rising hclk edge after hresetn rises, or at the fourth if
hresetn rises within a flop's setup time of an edge. A reset of one domain alone, at any time, is allowed
and ends in a realignment.

Port budgets
------------

Each level's constraints set its port budgets with at_mean_arrival, which counts a budget from the
mean clock arrival at that level's registers (the values above for the top, below for the lane).
The minimum delay of every budget is 0.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Ports
     - Input, max
     - Output, max
     - Counted from
   * - ptf_top, func
     - lane_valid_N, lane_data_N
     - 540 ps
     -
     - the lane_rclk_N pin
   * - ptf_top, func
     - line_req; line_valid, line_data
     - 612 ps
     - 612 ps
     - mean core_clk arrival
   * - ptf_top, func
     - ahb_* inputs and outputs
     - 1.25 ns
     - 1.25 ns
     - mean hclk arrival
   * - ptf_top, func
     - scan_in, scan_out (half a core cycle)
     - 471 ps
     - 471 ps
     - mean core_clk arrival
   * - ptf_top, func
     - core_rst_n, hresetn, lane_rst_n_N
     - 0 on their own clock, 700 ps bound to the synchronizers
     -
     - the pin
   * - ptf_top, shift
     - every input but the clocks and test_mode, scan_en included; every output
     - 3.0 ns
     - 3.0 ns
     - mean test_clk arrival
   * - ptf_lane, func
     - lane_valid, lane_data (540 ps and 40 ps for the top's port buffer and band)
     - 580 ps
     -
     - the lane_rclk pin
   * - ptf_lane, func
     - core_srst, cfg_*, dsk_restart, dsk_release, exp_advance; sts_*, dsk_marker, dsk_limit,
       exp_ready, exp_data
     - 450 ps
     - 450 ps
     - mean core_clk arrival
   * - ptf_lane, func
     - scan_in, scan_out
     - 471 ps
     - 471 ps
     - mean core_clk arrival
   * - ptf_lane, func
     - lane_rst_n
     - 0 on lane_rclk, 650 ps bound to the synchronizer
     -
     - the pin
   * - ptf_lane, shift
     - every input but the clocks and test_mode, scan_en included; every output (3 ns and 500 ps from the
       south edge to the farthest lane)
     - 3.5 ns
     - 3.5 ns
     - mean test_clk arrival

The lane's references, from its own pins in its sign-off session of record 015, are core_clk
264.5 / 213.4 / 186.9 ps, lane_rclk 159.4 / 123.6 / 105.2 ps and test_clk 464.3 / 361.2 /
309.2 ps at SS / TT / FF.

Line DSP
--------

A request in cycle c is answered in cycle c + 5. line_data is zero whenever line_valid is 0. Symbol
period t (0 to 15) of subcarrier s (0 to 7) is line_data[64 t + 8 s + 7 : 64 t + 8 s]. Both outputs
are registers at the east edge, each with one buffer to its pin, and so is the request register
behind line_req. The port's budgets are under Port budgets. In the top's sign-off of record 015 the
1,031 core_clk port registers, the line port's among them, stand within 33.8 ps of the mean
core_clk arrival at SS (the limit is 47.1 ps), and line_req to u_frame_reader/request is the top's
worst setup path at +29.1 ps.

The line DSP's line clock must be locked to the host rate outside the block, so that on average it
asks for what the framer produces (IF-56):

    rho = 830.08 / 1062.5 x (MARKER_PERIOD - 1) / MARKER_PERIOD x 4096 / (4096 - I)

requests per core cycle, where I is the number of inserted symbols per frame. Counted from the first
request that is served, the number of requests may differ from rho times the elapsed cycles by at
most two. Requests may come in any cycles within that rule, including consecutive ones.

.. list-table::
   :header-rows: 1

   * - Setting (MARKER_PERIOD 1024)
     - I
     - rho
   * - No pilots, no training
     - 0
     - 0.7805
   * - A pilot every 32 slots, no training
     - 128
     - 0.8057
   * - Training block of 16 words (the default)
     - 256
     - 0.8325

Before the reader has started, and during each realignment, requests are answered with line_valid
low and UNDERRUN is not set. The line DSP may request from the start. Until a request after a
realignment is served, the line DSP requests at least once in every two cycles. It starts its count
of the rule at the first request that returns line_valid = 1, which is elapsed cycle 0.

Line-side pin order
~~~~~~~~~~~~~~~~~~~

The line pins lie on the east edge, spread evenly over the part of the edge beside the transpose,
from 173.1 um (line_data[1023]) to 342.9 um (line_data[0]) above the south edge. From north to
south:

1. line_data[0] to line_data[511],
2. line_req, then line_valid,
3. line_data[512] to line_data[1023].

The table below is generated from the final database by ``make handoff`` and gives each pin's
position.

.. include:: line_pin_order.rst

Configuration
-------------

The schedule and marker settings form a pending set (MARKER_PERIOD, PILOT_N, TRAIN_N, SEED_N),
which software may write at any time. Nothing reaches the core until APPLY. The procedure:

1. Write the pending set. Every subcarrier must insert the same number of symbols per frame, at
   most 256 (IF-33). I is 16 times TRAIN_LENGTH (at most 16), plus the pilot positions
   (k mod PILOT_PERIOD = 0 for slot k from 0 to 4095) that fall outside the training words.
2. Write CONTROL = 0x3 (ENABLE and APPLY).
3. Poll STATUS.APPLY_BUSY until it reads 0. The core has then taken the set. APPLY_BUSY falls
   within 20 hclk cycles of the last APPLY, or of the end of the reset that started the resend.
   Leave the pending set alone until then (see below).
4. The core realigns with the new set. STATUS.ALIGNED rises at the release and STATUS.STARTED when
   the reader serves requests. Until then the line sees line_valid low.
5. If wanted, read the applied set back at 0x200 plus each register's offset.

After power-up and after a core reset or hresetn, APPLY_BUSY reads 1 from the reset until the core
has taken the set that is sent again (the applied set, or the default set after hresetn). Software
may run the procedure at once, because an APPLY in that time is remembered as described below.

A realignment takes at most five marker periods (six below 32 words) plus 0.5 us, from the APPLY
or ENABLE write, the end of a reset or the third missed marker to the first word served, with every
lane sending a word in each cycle and no payload word equal to its marker during the search. The
marker search needs up to three periods to lock, holding the next marker takes one more, and a
failed first attempt adds another. The first frame and the start margin take the rest.

An APPLY written while APPLY_BUSY is 1, including one written during a core reset or before the
resend after a reset has ended, is remembered. When the handshake in progress ends, the pending set
of that moment is applied and sent, and APPLY_BUSY stays 1 until the core has taken it. Further
applies before then merge into the one remembered. Pending writes made between such an APPLY and
the end of the handshake in progress therefore go in with it. When no APPLY is waiting, a pending
write while APPLY_BUSY is 1 changes only the pending copy and needs an APPLY of its own.

Writing ENABLE to 0 stops the framer, and writing it back to 1 realigns.

Status and interrupts
---------------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Register
     - Meaning
   * - APPLY_BUSY
     - STATUS[0]
     - A set is on its way to the core.
   * - ALIGNED
     - STATUS[1]
     - The lanes are released, until the next realignment.
   * - STARTED
     - STATUS[2]
     - The reader serves requests.
   * - LOCKED
     - STATUS[15:8]
     - Marker lock, one bit a lane.
   * - UNDERRUN
     - STICKY[0]
     - A request after the start found no complete frame. The requests run ahead of the rule, or a
       lane has stopped.
   * - OVERRUN
     - STICKY[1]
     - A lane dropped words (any OVERFLOW_N). The requests lag the rule, or the lanes are not at
       one frequency.
   * - DESKEW_FAIL
     - STICKY[2]
     - The lane skew exceeded the tolerance at an alignment attempt.
   * - LOCK_LOSS
     - STICKY[3]
     - A lane lost lock (any LOCK_LOSS_N).
   * - OVERFLOW_N
     - STICKY[23:16]
     - Lane N dropped a word. Its lock ends, so all lanes realign.
   * - LOCK_LOSS_N
     - STICKY[31:24]
     - Lane N lost lock by three missed markers. A reset, a new set or a dropped word ends lock
       without setting it.

Sticky bits are cleared by writing 1. An event in the cycle of the clearing write keeps the bit set.
Core events reach STATUS and STICKY within 8 hclk cycles. ahb_irq is a register and is 1 while any
sticky bit and its IRQ_ENABLE bit are both 1.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk, lane_rclk_0 to lane_rclk_7, hclk
   * - shift
     - 1
     - 1
     - test_clk only, 100 MHz

In shift all clock domains run on test_clk and all clock gates are transparent through their SE
pin. scan_in[N] shifts through chain N to scan_out[N]. "Interface of ptf_top" (Test ports) and
"Plan of ptf_top" (Modes and scan) now take five chains a partition. Lane L owns chains 5 L to
5 L + 4 and the top's own chains are 40 to 42, so scan_in and scan_out are 43 bits wide. No build
has these chains yet. The build of record 014, from which every scan figure below comes, has four
chains a partition (lane L owns chains 4 L to 4 L + 3, the top's own are 32 to 34, 35 bits).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops, five a partition (planned)
     - Flops in the build of record 014
     - Clock domains in the build of record 014
   * - Partition chains
     - 1,983 or 1,984
     - 2,479 (chains 4 L and 4 L + 1, inverted) or 2,480 (4 L + 2 and 4 L + 3)
     - core_clk, with the lane_rclk flops as one block between two lockup latches in chain 4 L + 2
   * - The top's own
     - 1,948 or 1,949
     - 1,949 (chain 32, inverted) or 1,948 (33 and 34)
     - core_clk, with the hclk flops as one block between two lockup latches in chain 32

ASAP7 scan flops have only an inverting output, so a chain with an odd number of flops inverts its
data. A lockup latch adds no shift cycle. Every chain starts and ends on a core_clk flop, and the
top's chains start and end at the scan ports on the south edge. The lane chains set the shift time.
A full load takes 2,480 test_clk cycles (24.8 us at 100 MHz) in the build of record 014, and will
take 1,984 cycles (19.8 us) with five chains a partition. In that build the top's chains are 21%
shorter than the lane chains. The scan shift simulation of record 015 shifted all 35 chains with
the lanes (85,189 flops) over 2,608 cycles at 10 ns, and every chain returned its pattern.

test_clk is timed at 10 ns with 300 ps of setup uncertainty and 8 ps of hold uncertainty. Shift is
entered and left with every clock low:

1. Stop core_clk, lane_rclk_0 to lane_rclk_7 and hclk low, and hold test_clk low. The shift
   constraints hold core_clk and the lane clocks at 0, and the scan simulation holds every
   functional clock at 0.
2. Raise test_mode and scan_en.
3. Shift with test_clk, and hold the reset pins and the other functional inputs still.
4. With test_clk low, lower scan_en and test_mode, and start the functional clocks.
5. Reset every domain as at power-up before traffic, because the shifted state includes the
   synchronizers and the configuration.

ptf_clock_mux is a plain AND-OR of kit cells, not a glitch-free mux, so test_mode must only change
while both of its clocks are low. The block has no timed capture mode. test_mode at 1 with scan_en
at 0 is no sign-off mode, and no check covers it.

Power
-----

The block takes VDD and VSS on its M8 and M9 mesh, fed from the bumps. The supply pins are on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - ptf_top
     - ptf_lane
   * - M1, M2
     - Rails on every row
     - Rails on every row
   * - M5
     - 0.12 um straps every 2.7 um, also over the SRAMs' M4 rails
     - 0.12 um straps every 5.4 um, the lane's supply pins
   * - M6
     - 0.288 um straps every 5.4 um, joined to the lanes' M5 straps
     -
   * - M7
     - 0.544 um straps every 10.8 um
     -
   * - M8, M9
     - 2.0 um straps every 7.2 um, VDD at 6.08 + n x 7.2 um from the die edge
     -

The sign-off assumes the bumps of each rail on a grid of about 50 um, snapped to the M9 straps, with
VSS half a pitch off VDD. That makes 70 VDD bumps and 54 VSS bumps over the die, each feeding its
M9 strap at three points under its 16 um pad. The chip's bump map must give the block at least that.

The static drop is split into 0.5% inside the partition and 1.5% in the top, 2% of the 0.7 V supply
together, because the drops of the two levels add. The drop of the chip's own grid up to the
block's mesh is not included.

.. list-table::
   :header-rows: 1

   * - Drop (record 015)
     - Limit
     - VDD
     - VSS
   * - ptf_lane, sign-off
     - 0.5%
     - 0.40% (2.82 mV)
     - 0.37% (2.56 mV)
   * - ptf_top, sign-off (estimate)
     - 1.5%
     - 1.22% (8.57 mV, at an SRAM clock feed buffer of u_half0_bank0)
     - 1.08% (7.54 mV)
   * - Partition, own split with the workload activity
     - 0.5%
     - 0.43%
     - 0.40%
   * - Top, own split (estimate)
     - 1.5%
     - 1.14%
     - 0.97%
   * - Both together, own split (estimate)
     - 2%
     - 0.99%
     - 1.13%

Each SRAM is modelled at 3.5 mW (56 mW for the field) for the drop, so every top figure above is an
estimate. The SRAM's typical Liberty gives 3.02 to 3.12 mW a bank at the workload activity, 48.9 mW
for the field (estimate). The top's sign-off power of record 015 is 236.8 mW at TT on the workload
run (estimate). It adds the eight lanes at 12.4 mW each from their own run (99.2 mW), the top's own
cells (32.7 mW), the SRAMs' Liberty power (48.9 mW) and the 56 mW of the SRAM model, so the SRAMs
enter it twice. Without the model's 56 mW the block takes 180.8 mW.

Timing constraints
------------------

Each level has one SDC a mode, and the sign-off reads them as they are.

.. list-table::
   :header-rows: 1

   * - Level
     - func
     - shift
   * - ptf_top
     - constraints/ptf_top.func.sdc: core_clk 941.176 ps, lane_rclk_0 to lane_rclk_7 1204.58 ps,
       hclk 2500 ps
     - constraints/ptf_top.shift.sdc: test_clk 10 ns
   * - ptf_lane
     - constraints/ptf_lane.func.sdc: core_clk 941.176 ps, lane_rclk 1204.58 ps
     - constraints/ptf_lane.shift.sdc: test_clk 10 ns

Setup uncertainty is 3% of each period (28.24, 36.14, 75 and 300 ps) and hold uncertainty 8 ps.
Cells and nets take 5% of derate each way, and the SRAMs 10%, since their view is typical only.
Every path to or from an SRAM is therefore an estimate at SS and FF. No file uses
set_multicycle_path. The exceptions, with the reason that each file gives:

.. list-table::
   :header-rows: 1

   * - File
     - Exception
     - Reason
   * - ptf_top func, ptf_lane func
     - set_case_analysis 0 on test_mode and scan_en
     - The clock muxes pass the functional clocks, and every scan flop and clock gate takes its
       functional input.
   * - ptf_top shift, ptf_lane shift
     - set_case_analysis 1 on test_mode, scan_en left free
     - Every clock mux passes test_clk. scan_en is timed as a shift input rather than held at 1,
       because a case analysis that reaches a clock gate's SE pin stops OpenSTA from passing the
       rising edge through the gate: with scan_en held only the ungated registers took test_clk
       (1,982 of the lane's 9,918, record 019). The scan flops' D and SI checks stand either way.
   * - ptf_top shift
     - set_case_analysis 0 on core_clk and lane_rclk_*
     - The partitions' timing views cannot show that their own clock muxes pass test_clk, so the
       functional clocks are held still, as those muxes hold them inside.
   * - ptf_top func
     - set_max_delay 700 -ignore_clock_latency and set_false_path -hold from core_rst_n, hresetn
       and lane_rst_n_*
     - The reset pins are asynchronous and feed only reset synchronizers, here or in the partitions.
       An input delay of 0 gives the timer a launch, and the bound replaces the setup check.
   * - ptf_top func
     - set_max_delay 700 -ignore_clock_latency and set_false_path -hold from hclk to
       u_config_sync/u_request_sync and u_enable_sync
     - hclk and core_clk are asynchronous. The handshake request and the enable bit enter the core
       through synchronizers, bounded at 700 ps from the launching flop whatever the tree latency.
   * - ptf_top func
     - The same from u_config_sync/applied_* to u_config_sync/cfg_*
     - The applied set is held still from the start of a handshake to the next start, across
       hresetn too, and is taken by the core behind its request synchronizer.
   * - ptf_top func
     - The same from core_clk to the acknowledge, set-taken, status and event synchronizers in
       hclk
     - Acknowledge, set taken, status levels and stretched events return to hclk through
       synchronizers.
   * - ptf_lane func
     - set_max_delay 650 -ignore_clock_latency and set_false_path -hold from lane_rst_n
     - lane_rst_n is asynchronous and feeds only its reset synchronizer. The bound leaves 50 ps of
       the 700 ps for the top's wire to the partition edge.
   * - ptf_lane func
     - set_max_delay 700 -ignore_clock_latency and set_false_path -hold from u_elastic/write_gray*
       and read_gray* to their pointer synchronizers
     - lane_rclk and core_clk are asynchronous. Each Gray pointer enters the other domain through a
       synchronizer.
   * - ptf_lane func
     - The same from u_elastic/g_entry* to u_elastic/read_data*
     - An entry is read through the mux that the synchronized write pointer qualifies.
   * - ptf_lane func
     - The same from u_elastic/overflow_toggle* to its synchronizer
     - Each dropped word flips the toggle, which the core side synchronizes.
   * - ptf_lane func
     - The same from core_reset* to u_core_reset_sync and from u_lane_reset_sync to
       u_lane_reset_cross
     - Each side of the elastic buffer takes the other side's reset through a reset synchronizer.
   * - ptf_top func, ptf_lane func
     - set_max_delay 700 -ignore_clock_latency and set_false_path -hold from the lockup latches
     - A lockup latch drives only the SI pin of the next element, which captures nothing while
       scan_en is 0, so its path is bounded like the crossings.
   * - ptf_top func
     - set_multicycle_path 2 -setup (1 -hold) from scan_in[*] to core_clk and from core_clk to
       scan_out[*]
     - With scan_en at 0 no SI pin captures and scan_out is the output of a chain's last flop,
       which nothing reads. Sign-off's equivalence check, with scan_en held at 0, proves the final
       netlist equal to the synthesized one, which has no scan path. Shift times the scan ports in
       one test_clk cycle. The lane keeps its budgets, whose arcs its views carry into the top's
       shift mode.
   * - ptf_lane shift
     - Minimum input and output delays of -20 ps against the lane's mean test_clk arrival
     - The top's test_clk trunk brings each lane's registers to the top's mean test_clk arrival
       within 20 ps, and the top launches and captures the lane's ports on its own registers.
   * - ptf_lane back end (flow only)
     - The func hold cuts from lane_rst_n, of the six crossings and from the lockup latches,
       replaced by set_false_path -hold from the functional clocks (core_clk, lane_rclk) only
     - In shift those flops all run on test_clk, so the hold repair must see their test_clk paths.
       With the func cuts lane_rst_n missed hold by 40.5 ps at SS in shift, and the synchronizers'
       first stages by up to 18.6 ps at FF.
   * - ptf_top back end (flow only)
     - The func hold cuts from the reset pins, from applied_* to cfg_* and from the lockup latches,
       replaced by set_false_path -hold from the functional clocks only
     - The same for the top. With the func cuts the top missed hold by 54.1 ps at FF into cfg_seed
       and by 27.2 ps at SS on core_rst_n in shift.

The flow and back-end files are not part of the hand-off. The flow constraints source the func
constraints, free test_mode and scan_en, and add test_clk with the ports' shift budgets, because
the flow repairs against one SDC. test_clk is set physically exclusive with the functional clocks,
since it shares their clock muxes and never runs with them. The back-end constraints source the
flow constraints and apply from the clock tree on.

Hand-off
--------

``make handoff`` writes ``build/handoff/`` from the final databases, with a ``MANIFEST.txt`` and,
for each level, the views below. No record covers a run of it yet, so the figures in these notes
come from the build of record 014 and its sign-off in record 015.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - How it is written
   * - GDS
     - ptf_lane, ptf_top
     - From the final database. The top's has the eight partitions merged in. The platform has no
       layout of the SRAM, so its cell stays empty.
   * - Abstract LEF
     - ptf_lane, ptf_top
     - The lane's abstract has the whole outline as obstruction on M1 to M5 and the six implant
       layers, and the floorplan's pins, so it is the same for the placed and the routed lane.
   * - Liberty timing model, SS, TT and FF, each with an early view
     - ptf_lane, ptf_top
     - write_timing_model on the final database and its extraction with propagated clocks, one
       corner a session, because with several corners loaded the fast view takes the slow clock to
       output. The constraints are a copy of the func constraints without set_driving_cell, because
       write_timing_model counts the clock port's driving cell into every arc. write_timing_model
       also leaves the derates out, so the session's delays are written to SDF, scaled by the
       constraints' derates (0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the
       SRAM) and annotated back, and the model is written from them. Each output's table is then
       set to the session's own late arrival (``<level>_<corner>.lib``) or early arrival
       (``<level>_<corner>_early.lib``) at the load that the level was timed with. The chip reads
       the early view with ``read_liberty -min``.
   * - Netlist
     - ptf_lane, ptf_top
     - The final netlist, scan chains stitched.
   * - SPEF, SS, TT and FF
     - ptf_lane, ptf_top
     - The extraction of the final database. The sign-off reads the same wire capacitance at every
       corner (191.3 pF at the top, 47.4 pF in the lane).
   * - SDC, func and shift
     - ptf_lane, ptf_top
     - The mode constraints written out of a session on the final database, with every
       at_mean_arrival budget resolved to its reference pin, so that a chip session reads them
       without the sign-off command's at_mean_arrival procedures.
   * - Line-side pin order with pin positions
     - ptf_top
     - Generated from the final database, and included above.

The scan chain record of each level, written at scan stitching, and the Gray-bus skew report of the
eight lane instances at SS and FF (own check gray-skew, worst 107.2 ps between bits and 203.0 ps
from the source at SS in record 015) go with the views.

The Liberty views carry func only, since they are written from the func constraints. They hold no
shift-mode arc, so the chip cannot time the block in shift from them.

``make handoff`` times each level's views at its ports against the level's own timing at SS and FF,
every port budget set to 0 on its own clock. On the final databases of record 015 no arc of either
level was optimistic by more than 0.4 ps (tolerance 5 ps), where the views written without the
derates and with one output table were optimistic by up to 31.9 ps on the lane and 82.3 ps on the
top's output hold. The comparison holds at the load and input slew that the level was timed with
(10 fF, ideal slew). Off them, the input checks stay scalar and the output tables keep only the
library's slope: on the lane at SS, 40 fF of load makes output late up to 9.3 ps optimistic, and an
input slew of 80 ps makes input setup up to 27.4 ps optimistic. A chip that loads the block's pins
much more than that needs its own margin there.

Known limits
------------

The build of record 014, as signed off in record 015, leaves these open:

- The top's shift-mode sign-off times the lanes through views written from the func constraints,
  because a sign-off macro takes one Liberty per corner. Only flat timing sees the lanes in shift,
  and it reads hold misses of -139.1 ps at SS and -148.4 ps at FF (TNS -10,529.8 ps) into the
  lanes' reset synchronizers from the lane_rst_n pins, and of -66.4 ps at FF from lane_data_0 into
  u_lane_0/u_input. All of them end on D pins, which the scan flops do not capture while scan_en is
  1, and the shift procedure above holds those pins still.
- Flat timing in func reads setup -47.9 ps at SS (TNS -205.4 ps) from the scan_in ports into the
  lanes' SI pins. Hold in func at FF passes flat (+3.0 ps).
- Figures of the top's sign-off on paths into or out of a lane rest on the lane's Liberty and
  abstract, not on flat timing, and are estimates. Flat timing is the measure for them. The lane's
  views are optimistic against flat timing on every setup constraint, on the hold constraints of
  the pins that the top drives over short wires, and on the hold side of every output, for three
  reasons found on the build of record 014:

  - write_timing_model writes nominal arcs, without the 5% derates, so each constraint misses 5%
    of the partition's own data delay and clock insertion (15 to 32 ps at SS, 10 to 20 ps at FF).
  - The constraints are scalar and taken at an ideal input, since the views are written without
    set_driving_cell. A pin reached over a long top wire loses what its slew adds to the
    partition's first cell: up to 95 ps at SS on the cfg_* pins of u_lane_0 (628 ps of slew) and
    62 ps on scan_in, which is why flat timing read -47.9 ps from scan_in[3] where the top's
    sign-off read +38.4 ps. The views now hold every input pin to the kit's 320 ps slew limit, so
    the top's repair and sign-off see those wires.
  - Each output has one delay table, from the late analysis, so output hold is optimistic by 9 to
    39 ps. Output setup is within 2.5 ps. The 700 ps bound on lane_rst_n_N ends on an arc from
    which the partition's own lane_rclk insertion has been subtracted, so the top allows 153 ps
    (SS) and 104 ps (FF) more than the bound means.

  These are the views that the top's build and sign-off read. The hand-off views are written
  with the derates and an early view (above), and their port comparison passes.
- core_clk skew is 119.8 ps at SS and 112.0 ps at FF against 100 ps, the top's own registers
  spanning all of it at SS. A balance of the routed tree by threshold swaps met the skew on a copy
  of the build but left hold misses, and is not in the build.
- The top's sign-off is open on hold in shift at FF (-5.4 ps, 1 of 12,900 endpoints, scan_in[33]
  into u_bank_crossbar/g_capture[7].word[12], SI), on slew at SS at the port buffers of
  ahb_hwdata[24], [25], [26] and [28] (up to 385.2 ps against 320 ps) and on clock pin slew at TT
  (95.9 ps against 60 ps on 8 of 5,847 pins).
- The routed partition fills 68.1% of its core against the 58% planned.
- The build's top chains are 21% shorter than its lane chains. The five chains a partition that
  balance them have not been through a build.
- SRAM timing at SS and FF, the SRAM power and every IR and power figure of the top rest on the
  typical-only SRAM view and the 3.5 mW model, and are estimates.
- The insertion of test_clk through the partitions at the top was not measured.
- About 180 x 130 um in the south-east of the die hold no logic ("Plan of ptf_top", section
  Outline).
