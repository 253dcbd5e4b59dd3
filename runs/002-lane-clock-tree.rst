Lane clock tree
===============

The lane has two trees. lane_rclk enters on the west edge and clocks the input register and
the write side of the elastic buffer (1,173 flops, 8 of 62 clock gates). core_clk enters on
the east edge and clocks the rest (8,745 flops behind 54 gates and directly). Each pin feeds a
ptf_clock_mux (one AO22) that also takes test_clk. The deskew buffer's 50 gated entries are
placed bit-sliced, so the 128 flops of every entry spread over the same 140 x 37 um. These
runs started from the placed lane (26,614 cells) and were judged at SS and FF with placement
parasitics and the flow constraints.

Stock tree
----------

The first tree used BUFx16f (LVT) and the platform's settings. Mean insertion at SS was about
410 ps for core_clk and 235 ps for lane_rclk::

    core_clk (in)                              55.92   port driving 15 fF
    u_core_clock_mux/u_mux/Y (AO22x1_..._R)    82.59
    ...
    u_deskew/read_select[49]/CLK              484.32

- The tree builder moved both muxes to the middle of their sinks (core mux from x = 247.5 to
  167.7 um), so the pin drove 80 um of wire alone and the slow RVT AO22x1 saw a 121 ps slew.
- A buffer placed at the mux output before the tree stops the builder's search for clock nets
  (no tree was built below it).
- The synthesized ICGx1 (RVT) took 45 ps at SS into a single buffer.

Changes, in order:

- Each mux is sized to AO22x2 (SLVT), placed beside its pin and held there while the tree is
  built. A BUFx16f root buffer is added at its output once the tree stands.
- Every clock gate becomes ICGx2 (SLVT) before the tree, so the balancing sees its delay.
- The tree uses BUFx4 and BUFx8 (SLVT) with BUFx8 leaves and BUFx16f only at the roots that
  the builder picks, which cut clock buffer area from 387 to 268 um² at the same insertion.
- The tree is built without the double-spaced rule. With it, global routing ran more than two
  rounds of 50 extra iterations without clearing its overflow, and the routed tree read -189 ps
  setup (SS) and -205 ps hold (FF), because the entry trees' root nets detoured to two or three
  times their length. Without it the same database routed in 39 s and read -11.8 ps and
  -39.5 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk mean at SS (ps)
     - core_clk spread at SS (ps)
     - lane_rclk mean at SS (ps)
   * - stock, BUFx16f LVT
     - 410
     - 68
     - 235
   * - mux held at the pin, AO22x2
     - 345
     - 70
     - 190
   * - root buffer after the tree
     - 265
     - 47
     - 180
   * - ICGx2 SLVT gates
     - 240
     - 40
     - 160
   * - BUFx4 and BUFx8 list, BUFx8 leaves
     - 240
     - 35
     - 162

Hold
----

Two kinds of path need hold delay once the tree is built.

- The host lane inputs are timed from the lane_rclk pin with a minimum input delay of 0, so
  each needs about the insertion to the input register (123 ps at FF, 167 ps at SS). Chains
  of HB1 broke setup on these inputs (-71 ps at SS), because HB1 is three times slower at SS
  than at FF. The stage now puts HB4 cells on any input that misses hold by more than 25 ps,
  three rounds for the lane data, and leaves the rest to the repair.
- The scan chains follow placement, so in the deskew buffer most neighbours belong to
  different entries and therefore to different gated trees. At FF the entries' arrivals
  differ by up to 40 ps, while a flop's clock-to-output is 31 ps. About 3,600 SI pins missed
  hold at FF after the tree. With the platform's HB cells freed, the repair picked HB4 for all
  7,069 cells (721 um²). With HB1 alone it uses more cells but 40% less area.

Results
-------

After the tree stage (4_1_cts), with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup slack (ps)
     - +11.2
     - +208.1
   * - Hold slack (ps)
     - +16.5
     - +5.9

Global routing of that database had no overflow. Its repair added 2,500 more HB1 cells for
shift hold on the routed clock, and ended at +5.3 ps setup (SS) and +1.7 ps hold (FF).

Open
----

- The stitching orders each domain by location. Ordering the gated entries' flops by clock
  gate, or restitching after the tree, would remove most of the 9,200 HB1 cells.
- The core_clk insertion at SS is about 240 ps on estimated parasitics. The routed figure is
  in the sign-off record.
