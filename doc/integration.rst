Integration notes
=================

ptf_top is a hard macro with eight ptf_lane partitions and 16 fakeram_256x128 banks inside. Its
outline is a rectangle of 485.856 x 347.040 um (1.4:1). Signals use M1 to M7 and the power mesh
uses M8 and M9, so no chip-level signal may cross the block. The ports and registers are specified
in "Interface of ptf_top", and the sizes and margins in "Plan of ptf_top".

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, lane 0 at the north end
     - lane_rclk_N, lane_rst_n_N, lane_valid_N, lane_data_N[127:0] for N = 0 to 7, in lane order,
       each pin level with the partition pin that it feeds
   * - East
     - line_req, line_valid, line_data[1023:0], in the line-side pin order below
   * - South, from west to east under the SRAM field
     - scan_in and scan_out, test_clk, test_mode, scan_en, core_clk, core_rst_n, hclk, hresetn,
       the AHB-Lite slave and ahb_irq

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
     - Enters at the south edge. Insertion up to 595 ps inside the block.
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

The clocks are asynchronous to each other, and each must run while its reset is asserted.

The line port's budgets (612 ps in and out of 941 ps) count from the mean core_clk arrival at the
block's port registers. The line DSP's port registers must therefore be clocked at that mean
arrival, which the Liberty model of the block carries in its arcs. Any difference between the two
comes out of the 612 ps that the line DSP keeps for itself.

Resets
------

All resets are active low and asynchronous at the pins. They are synchronized inside, so a reset
takes effect two cycles of its clock after the pin falls and ends two cycles after it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - Resets
     - Afterwards
   * - core_rst_n
     - 64 ns
     - The core domain and the recovered-clock side of every lane. The register file keeps its
       contents.
     - The applied set is sent again and the core realigns with it. APPLY_BUSY reads 1 from the
       reset until the core has taken the set.
   * - lane_rst_n_N
     - 64 ns
     - Lane N on both sides of its elastic buffer.
     - All lanes realign.
   * - hresetn
     - 20 ns
     - The AHB slave and the register file, to the default set.
     - The default set is sent to the core, which realigns. APPLY_BUSY reads 1 until the core has
       taken the set.

At power-up, hold all three kinds of reset low with the clocks running for at least these lengths,
then release them in any order. The first AHB transfer that the block takes has its address phase
in the third hclk cycle after hresetn rises. A reset of one domain alone, at any time, is allowed
and ends in a realignment.

Line DSP
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Timing to core_clk
   * - line_req
     - in
     - 612 ps input delay
   * - line_valid
     - out
     - 612 ps output delay, register
   * - line_data[1023:0]
     - out
     - 612 ps output delay, register

A request in cycle c is answered in cycle c + 5. line_data is zero whenever line_valid is 0. Symbol
period t (0 to 15) of subcarrier s (0 to 7) is line_data[64 t + 8 s + 7 : 64 t + 8 s].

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
low and UNDERRUN is not set. The line DSP may request from the start. It starts its count of the rule
at the first request that returns line_valid = 1.

Line-side pin order
~~~~~~~~~~~~~~~~~~~

The line pins lie on the east edge, spread evenly over the part of the edge beside the transpose,
from 173.0 to 343.0 um above the south edge. From north to south:

1. line_data[0] to line_data[511],
2. line_req, then line_valid,
3. line_data[512] to line_data[1023].

The hand-off includes this order with the pin positions.

Configuration
-------------

The schedule and marker settings form a pending set (MARKER_PERIOD, PILOT_N, TRAIN_N, SEED_N),
which software may write at any time. Nothing reaches the core until APPLY. The procedure:

1. Write the pending set. Every subcarrier must insert the same number of symbols per frame, at
   most 256 (IF-33). I is 16 times TRAIN_LENGTH (at most 16), plus the pilot positions
   (k mod PILOT_PERIOD = 0 for slot k from 0 to 4095) that fall outside the training words.
2. Write CONTROL = 0x3 (ENABLE and APPLY).
3. Poll STATUS.APPLY_BUSY until it reads 0. The core has then taken the set. Leave the pending
   set alone until then (see below).
4. The core realigns with the new set. STATUS.ALIGNED rises at the release and STATUS.STARTED when
   the reader serves requests. Until then the line sees line_valid low.
5. If wanted, read the applied set back at 0x200 plus each register's offset.

After power-up and after a core reset or hresetn, APPLY_BUSY reads 1 from the reset until the core
has taken the set that is sent again (the applied set, or the default set after hresetn). Software
may run the procedure at once, because an APPLY in that time is remembered as described below.

A realignment takes at most five marker periods plus about 0.31 us, which is 6.5 us at
MARKER_PERIOD 1024. The marker search needs up to three periods to lock, holding the next marker
takes one more, and a failed first attempt adds another (a third attempt can be needed below a
marker period of 32 words). The first frame and the start margin take the 0.31 us.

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
     - Lane N dropped a word while released.
   * - LOCK_LOSS_N
     - STICKY[31:24]
     - Lane N lost lock.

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

In shift all clock domains run on test_clk and all clock gates are transparent. scan_in[N] shifts
through chain N to scan_out[N]. Lane L owns chains 4 L to 4 L + 3, and the top's own chains are 32
to 34, so scan_in and scan_out are 35 bits wide.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops a chain
   * - 0 to 31, four in each lane
     - 2,479 or 2,480
   * - 32 to 34, the top
     - 1,948 or 1,949

A full load takes 2,480 test_clk cycles, 24.8 us at 100 MHz. Where a chain changes clock domain it
passes a lockup latch, which adds no shift cycle. ASAP7 scan flops have only an inverting output,
so a chain inverts its data when it holds an odd number of flops. The length of each chain is in the
chain record that comes with the netlist.

Power
-----

The block takes VDD and VSS on its M8 and M9 mesh, fed from the bumps. It keeps its static IR drop
within 2% of the supply (0.5% in the partitions and 1.5% in the top), with each SRAM modelled at
3.5 mW. The drop of the chip's own grid up to the block's mesh is not included.

Hand-off
--------

The hand-off is made of the following views. Timing figures that rest on the typical-only SRAM
model are estimates.

.. list-table::
   :header-rows: 1

   * - View
     - Level
   * - GDS and LEF abstract
     - ptf_lane
   * - GDS, with the partitions merged
     - ptf_top
   * - Liberty timing model, SS and FF
     - ptf_top
   * - Netlist
     - ptf_top and ptf_lane
   * - SPEF
     - ptf_top and ptf_lane
   * - SDC for func and for shift
     - ptf_top
   * - Line-side pin order with pin positions
     - ptf_top
   * - Scan chain record, the order and length of each chain
     - ptf_top and ptf_lane
   * - Gray-bus skew report of all eight lane instances at SS and FF
     - ptf_top
