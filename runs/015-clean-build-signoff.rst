Sign-off of the build from an empty folder
==========================================

``make -j2 signoff NUM_CORES=8 TOP_BACKEND_CORES=12 LANE_ECO=swap TOP_ECO=swap SIGNOFF_RECORD=--record``
carried on in the build folder of record 014, in a clean clone, twice: first at commit 12fe6c5,
then at commit 7cb238b, which changes only signoff/pending. Every stage stamp of both levels
matched, so neither run rebuilt a stage: the lane's final report reran once (its script changed
in 01e3731, and its figures are record 014's), and both runs consist of the two sign-off runs and
the own checks on record 014's final databases.

First run, at 12fe6c5
---------------------

- ``signoff run signoff/ptf_lane.toml`` (8 jobs): SIGNOFF PASS ptf_lane, 26 checks passed, as in
  record 014.
- ``signoff run signoff/ptf_top.toml`` (12 jobs, 7,116 s; the routing check last): SIGNOFF FAIL
  ptf_top, 26 passed, failed: slack, open: clocks and electrical. It failed on the pending row
  for hold in func at FF, which had nothing under it (every hold endpoint in func meets at every
  corner), and read, against rows that still carried record 011's figures:

  - hold in shift at FF: -5.4 ps, 1 of 12,900 endpoints, scan_in[33] into
    u_bank_crossbar/g_capture[7].word[12] (SI). The port's input delay is set by a register
    (u_bank_crossbar/g_capture[2].word[79]) whose clock arrives 72.3 ps before the capture
    flop's; the data path is the port, two HB1xp67 hold buffers, the chain's input buffer and
    a third hold buffer, all RVT. Shift at SS and TT passes. In shift at FF the flow's threshold swaps read
    u_ahb_reset_sync/stage[0] at -2.4 ps instead; sign-off reads that endpoint as passing.
  - slew at SS, in both modes: 4 pins over 320 ps, input28/A 385.2 ps, input24/A 372.0 ps and
    input26/A and input25/A: see the port buffers below.
  - clock pin slew at TT, in both modes: 95.9 ps against 60 ps on 8 of 5,847 pins, worst
    u_bank_crossbar/g_write[4].address[6] (CLK).
  - setup +29.1 ps at SS; 30,612 timed endpoints; power 236.84 mW; wire length 1,062,300 um;
    DRC clean on 343 of 1,715 windows; LVS, IR, routing, equivalence, crossings, gate-level
    simulation, coverage and mutants pass.

- Own checks, on the final databases:

  - scan shift: lane 4 of 4 chains, top 35 of 35 with the lanes (85,189 flops, 2,608 shift cycles
    at 10 ns, 203 s): pass;
  - four-state reset check: pass;
  - floorplan check on the placed databases: lane 13 of 13; top 23 of 24, failing only "chains
    across levels" (pending, scan_chain_balance);
  - floorplan check on the final databases: lane utilization 68.1% against 58% (pending,
    partition_utilization) and the chains across levels;
  - flat timing (func and shift at SS and FF, 670 s a func session and 333 s a shift session):
    func SS setup -47.9 ps (TNS -205.4 ps) on scan_in ports into the lanes' scan inputs; func
    FF hold +3.0 ps; shift hold -139.1 ps at SS and -148.4 ps at FF (TNS -10,529.8 ps) into the
    lanes' reset synchronizers from the lane_rst_n ports, and -66.4 ps at FF on lane_data ports
    into u_lane_0/u_input (pending, flat_timing);
  - clock report: core_clk skew 119.8 ps at SS (top registers 431.3 to 551.2 ps, SRAM pins 440.4 to
    489.1, lanes' registers 456.7 to 532.2) and 112.0 ps at FF against 100 ps (pending,
    clock_skew_core); insertion 551.2 ps at SS; lane_rclk insertion 175.3 ps and skew 34.5 ps at SS
    in every instance: the core_clk skew fails;
  - Gray-bus report: worst 107.2 ps between bits and 203.0 ps from the source at SS: pass;
  - SLVT share: top 1.96% of 44,858 cells, all levels 3.47% of 349,522: pass;
  - IR split with the workload activity: partition 0.434% VDD and 0.401% VSS, top 1.141% and
    0.974%, together 0.991% and 1.130%: pass (lane 604 s, top 756 s).

  ``make signoff`` ended "failed: levels check-floorplan floorplan-final flat-timing
  clock-report".

The pending rows were then written from these figures (commit 7cb238b): the func FF hold row
removed, the shift hold row narrowed to FF, and the slew, clock pin slew, core_clk skew and flat
timing rows given this build's figures.

Second run, at 7cb238b
----------------------

The same command at 7cb238b; the stamps matched again, so it consists of the sign-off runs and the
own checks on the same databases, and every figure came out as in the first run:

- ``signoff run signoff/ptf_lane.toml``: SIGNOFF PASS ptf_lane, 26 passed (setup +23.6 ps at SS,
  hold +3.0 ps, IR 0.40% VDD and 0.37% VSS, DRC deck clean on 36 of 100 windows, mutants 28 of
  30 and 18 of 20, coverage 100% and 100%).
- ``signoff run signoff/ptf_top.toml`` (12 jobs, 6,708 s; the routing check last):

      SIGNOFF OPEN ptf_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

  Slack, clocks and electrical are open on the three pending rows above; nothing failed. Setup
  +29.1 ps at SS; IR 1.22% VDD (8.57 mV) and 1.08% VSS; DRC deck clean on 343 of 1,715 windows;
  LVS clean; mutants 29 of 30 and 19 of 20; coverage 99.36% of lines and 99.18% of branches;
  power 236.84 mW; cell area 6,008.9 um² of standard cells.
- Own checks: the same figures as in the first run (IR split: top 807 s). ``make signoff`` ended
  "failed: check-floorplan floorplan-final flat-timing clock-report": both sign-off runs ended
  without a failed check, and each failing own check is a pending row (scan_chain_balance,
  partition_utilization, flat_timing, clock_skew_core).

runs/signoff.csv holds both levels' figures from this run.

The top's port buffers
----------------------

The four pins over the slew limit are the inputs of the port buffers of ahb_hwdata[24], [25],
[26] and [28] (ahb_hwdata[23] and [27] come close). Read on the final database, those buffers
stand about 140 um from their ports (input24 at x = 297.6 um, its port at x = 438.4 um), so the
routed port wire, driven by the port's BUFx2 driver, is long; the other ahb_hwdata bits have a
repair buffer within 4 um of their port, or one 30 to 103 um in. Global placement draws a port
buffer toward its loads like any other cell. A probe on the build's scan-stitched placement
(3_3_chains) moved every port buffer (2,180) onto its port before repair and legalization: the
estimated setup and the placement's slew violators came out as before (worst setup -77.3 ps
against the flow constraints, which leave scan_en free, and the same u_config_sync pins over the
limit), and the estimate shows none of the four port nets over the limit either way, so the miss
only shows on the routes. Not in the flow; it needs the top's placement and every later stage
again.

Core clock balance on the routed top
------------------------------------

On the build's final top the core_clk skew misses (119.8 ps at SS, 112.0 ps at FF). Its clock
buffers are all SLVT (284 BUFx12 and 449 BUFx16f), and a buffer's LVT and RVT twins differ from it
only in implant layers, so slowing the buffers above the early sinks balances the tree without
touching the wiring. flow/backend/clock_balance.tcl does that ahead of the threshold swaps of the
routed top (stage 5_3_swap, with TOP_CLOCK_BALANCE = 1): each pass reads the arrivals of the
top's register clock pins, the SRAM clock pins and the lanes' core_clk pins (plus the lane view's
earliest and latest clock tree path) at SS and FF, and gives the highest clock buffer above the
sinks earlier than the latest less 90 ps its next slower twin, while the branch's latest sink stays
4 ps under the latest of all; a session at TT then takes back the swaps of buffers that drive a
clock pin over 60 ps; the usual threshold swaps follow, whose hold steps mend what the clock swaps
cost where a data-path cell may be slowed.

It ran on a copy of the build's routed databases from the threshold swaps on (2 or 4 threads; the
lane's swap stage ran again with 8 threads and wrote the same database as the build's), then fill,
final, GDS and the flat clock report of func at SS and FF. Variants A and B ran from earlier
states of the script than the one committed; C is the committed script and settings, with
TOP_CLOCK_BALANCE = 1. Figures at SS / FF; "view" is the stage's own measure
with the lane view's clock tree paths, "flat" the clock report:

.. list-table::
   :header-rows: 1

   * - Variant
     - Clock swaps
     - core_clk skew, view
     - core_clk skew, flat
     - Final report after all swaps: setup SS; hold SS / TT / FF
   * - none (the build)
     - 0
     - 119.8 / 112.0 ps
     - 119.8 / 112.0 ps
     - +28.0 ps; +22.8 / +12.0 / +3.1 ps
   * - A: no band; the TT session took back 3 swaps, judging every load pin of a swapped buffer,
       buffer inputs included (65.2 to 83.9 ps)
     - 71, 3 taken back
     - 94.8 / 97.2 ps before the TT session
     - 96.1 / 97.2 ps
     - +14.7 ps; +0.5 / +3.2 / -10.6 ps (SRAM write data of u_transpose/u_half1_bank5 from
       u_bank_crossbar/g_write[5]), 26 endpoints that the swaps left under 0 at FF
   * - B: a band of 20 ps over the threshold for every sink of a slowed branch
     - 315
     - 97.3 / 103.9 ps
     - not run
     - not run (stopped after its clock step: FF stayed over 100 ps)
   * - C (commit of this record): bands of 20 ps, then 40 ps, then none; the TT session judges
       register, clock gate, SRAM and lane pins only and took nothing back
     - 340
     - 94.7 / 97.2 ps
     - 92.4 / 97.2 ps
     - +16.1 ps; -12.2 / -4.0 / -4.1 ps (scan inputs of u_bank_crossbar/capture_select and
       u_read_rotation/g_capture[2] at SS, SRAM write data of u_half1_bank1 at FF)

A reads the SRAM pins at 481.3 to 548.3 ps at SS after its swaps, against 440.4 to 489.1 ps in the
build: the buffers above the register tree, which the SRAM feeds hang on, took RVT, and the SRAMs'
write-data hold at FF, already the nearest to 0, went under it. The band of B and C was meant to
keep branches that are in time from being delayed with the early ones. C's SRAM pins come to
488.8 to 527.6 ps at SS and its FF misses are smaller, but it misses hold at SS on the scan inputs
of u_bank_crossbar/capture_select and u_read_rotation/g_capture[2] (-12.2 ps), endpoints of short
scan paths with no cell that a threshold swap may slow; that its wider bands slowed the leaves of
these captures and not those of the flops before them on the chains is a reading of the endpoints,
not traced. A and C meet the skew and miss hold, B stopped short of the skew; the misses need
delay cells, that is the ECO stage and a route, or a balance made before the repair rounds on the
global routes. The balance is
therefore left out of ``make signoff`` (TOP_CLOCK_BALANCE = 0 by default), and no sign-off ran on
these databases.

Tool note
---------

The lane's threshold-swap setup step stopped with a segmentation fault in OpenSTA
(PathExpanded::expand, from get_property on a path) when it ran with 4 threads on the build's
routed lane; with 8 threads, as in the build, it ran through and wrote the same database as the
build's.

Left open by this record
------------------------

- The top's three open sign-off checks and the four own checks above, each in signoff/pending.
- Port buffers held on their ports (the probe above) need the top's placement and every later
  stage again; not run.
- The clock balance's hold misses need delay cells. The ECO stage routes every net again after a
  change (records 010 and 011), which on the top takes longer than a working session here; a route that
  keeps the unchanged nets' wiring and routes only the nets of new cells was not tried on the top.
