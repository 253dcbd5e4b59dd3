# ibar-ptf

ibar-ptf is the pilot and training framer of an 800G digital-subcarrier coherent transmitter, in
the ASAP7 kit at a 1.0625 GHz core clock. Eight host lanes of 128-bit DP-16QAM words, one a
subcarrier, are aligned on their markers, each subcarrier's pilot and training symbols are
inserted, and the expanded words pass through a ping-pong transpose of 16 SRAMs to the line DSP
as 1024-bit time-domain words. The lane logic is hardened once as the partition `ptf_lane` and
placed eight times in the top `ptf_top`, which holds the transpose, the line reader and an
AHB-Lite register file.

![ptf_top after routing, record 020 (the top on the lane with the test clock entry, later stages at commit eb161a4)](runs/ptf_top_routed.png)

The design is **not signed off**: on the current RTL the partition is signed off and the top is
not. The RTL of commit 91ef7d8 mends two defects: a lane that drops words in its elastic buffer
now ends its marker lock, so that a later realignment starts every subcarrier after a true marker,
and hresetn no longer changes the core's applied set while the core can still take it.

The partition ptf_lane on that RTL is signed off. Record 024
(runs/024-lane-tree-root-buffer.rst) built it with the flow of commit 0efeb5a, whose clock tree
builder puts BUFx8 in place of BUFx16f at every level of each clock net's tree and whose global
route repairs slew at a 30% margin, and `signoff run --record` at commit 0efeb5a, with the locked
limits beside it, read **SIGNOFF PASS ptf_lane**, 27 checks passed, both modes at SS, TT and FF:
setup +13.1 ps, hold +4.5 ps, worst slew 291.3 ps against 320 ps, clock pin slew 33.3 ps, core_clk
port skew 33.8 ps against 47.1 ps, static drop 0.241% VDD and 0.275% VSS, DRC deck, LVS and
mutants passing. Neither ECO stage changed this lane: the threshold swaps left no hold, slew or
setup miss, so the ECO round and the slew ECO passed the database on unchanged (they last changed
a lane at commit abe4be1, record 023). Its cells fill 65.2% of the core (5,959.7 um2; 65.5% in the
floorplan check, which counts the taps) against 65%, an own check that stays open, down from 69.5%
on record 023's lane and 67.4% on record 020's.

The top has not been built to the end on that RTL. Record 024's top on the signed-off lane
reached its global route (setup +12.8 ps at SS and hold +10.0 ps at FF on the routes' estimate,
no overflow, no slew violation, core_clk insertion 545.8 ps and skew 93.2 ps at SS, 52.3 ps at FF)
and has not been routed, swapped, finished or signed off. Its global route stage (commit f87dc06)
routes resistance-aware: on record 023's top the routes without that option had added 40 to 128
ps to the capture branches of u_read_rotation and u_bank_crossbar/g_write[5], whose upper nets
cross the SRAM columns (176.2 ps of skew at SS, traced with scripts/top_clock_paths.tcl), and on
a top built on record 023's lane flow with the option (record 024's build A) the skew read 87.6 ps
at SS after the repair rounds; on record 024's top the lane's own registers (452.6 to 535.7 ps)
set it. The skew after a detailed route and extraction of such a top is not yet read in flat
timing. The last top routed and signed off is
record 020's, with its stages at commit eb161a4, on the RTL before commit 91ef7d8, so it holds
neither mend: SIGNOFF FAIL ptf_top, 26 checks passed, with hold at FF 1.6 ps short in func and
5.1 ps in shift on line_req into u_frame_reader/request, flat timing passing in both modes, and
own checks failing on core_clk skew (133.5 ps at SS against 100 ps) and on the lane's routed
utilization (67.4% against 65%). The last whole `make signoff` of both levels from an empty folder
is still that of records 014 and 015 (commit 7cb238b, four chains a partition): SIGNOFF PASS
ptf_lane and SIGNOFF OPEN ptf_top.

Since record 015 the closure work changed the RTL's scan ports (five chains a partition, record
016), the constraints (two core cycles for the top's scan ports in func, where no SI pin captures,
the lane's shift budgets counted from the top's test_clk trunk, and shift constraints that time
every register, commit d008ac0) and the back end: port buffers held beside their pins through
global placement, the core clock balanced again on the global routes over the top's own sinks, a
test_clk trunk to the lanes, scan chains kept by clock gate, input slew limits in the lanes' views
(record 016); the lane's clock gates cloned every 40 um and its tree built without a cap on a
branch's share of the sinks (record 018); tie cells split at the top; threshold swaps that read no
enumerated setup path (record 017); the lane's test_clk taken into its clock muxes from its pin
(commit 5f9a899, records 019 and 020); and, in record 021, each synchronizer's first stage placed
on its last stage (commit 2427b40), a further repair round on the global routes while setup is
negative (commit ca05ec4), and the lane's die held to the specification's area goal (commit
639a7ad); in record 022, far clock sinks moved to the nearest leaf of their root, the lane's M5
straps shared between both ends and a slew ECO after the lane's ECO round; and in record 023 the
lane's repairs sized on scaled wire values, with the slew ECO in passes (commit abe4be1); and in
record 024 the top's global routes made resistance-aware (commit f87dc06), the lane's tree levels
on BUFx8 (commit 9015b95) and the lane's route slew margin back at 30% (commit 0efeb5a). The RTL is that of commit 91ef7d8. The specification is doc/interface.rst (ports,
registers, behaviour) and doc/plan.rst (numbered requirements and the derivation of every size and
margin).

## Targets and results

Each figure names the run that made it. The runs are recorded in runs/ (runs/README.rst holds
the table); the sign-off figures are also kept in runs/signoff.csv, whose lane rows the sign-off
run of record 024 wrote (commit 0efeb5a) and whose top rows the second sign-off run of record 015
wrote. Unless a row says otherwise, the figures are from record 015's run: `make signoff` at
commit 7cb238b on the build from an empty folder of record 014 (both levels' stages at commits
e0879da and 763c8c7, runs/014-clean-build-new-backend.rst and runs/015-clean-build-signoff.rst),
its two sign-off runs and the own checks that it ran after them on the final databases. Figures
marked (014), (017), (018), (019) or (020) are from those records: (017) is the build of
runs/017-five-chain-build.rst (commit ce5188e, its top's swap stage with the fixes of commits
40ae48f and 5c550f0), (018) the cloned-gate lane of runs/018-lane-clock-gate-clones.rst
(commit 11f6650), and (019) the top of runs/019-top-on-cloned-gate-lane.rst, built on (018)'s
lane (its stages' inputs the same at commit c1b0d4d), with its sign-off run in the timing and
layout groups and the own checks on both final levels, and (020) the lane with the test clock
entry of runs/020-test-clock-entry-build.rst (its stages' inputs the same at commit eb161a4).
(021) names the lanes of runs/021-synchronizer-placement-build.rst, on the RTL of commit 91ef7d8,
each by the commit of its stages, (022) those of runs/022-far-sinks-straps-slew-eco.rst, and (023)
the lane of runs/023-eco-wire-scale-lane-signoff.rst (stages of commit abe4be1, signed off at
commit 45a507c) and the top on it, and (024) the lane of runs/024-lane-tree-root-buffer.rst
(stages of commit 0efeb5a, signed off at that commit) and the tops of that record.

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period, setup | 941.176 ps, no violation at SS | on the RTL of commit 91ef7d8: (024) lane +13.1 ps (sign-off, SIGNOFF PASS); (023) lane +6.3 ps (sign-off, SIGNOFF PASS); (022) lane after the slew ECO (commit 113630a) +10.5 ps (sign-off); lane with the swaps alone (commit c03a164) +8.6 ps (sign-off); (021): lane of commit ca05ec4 +44.7 ps (sign-off), lane of commit 639a7ad +10.3 ps (final report); lane +23.6 ps (015), cloned-gate lane +5.6 ps (018), lane with the test clock entry +13.2 ps (020); top +29.1 ps (015), +25.1 ps on record 017's top (final report), +24.1 ps (019), +30.2 ps on record 020's top (final report) | sign-off, slack |
| Hold, every mode and corner | no violation | (024) lane no violation in either mode at any corner (sign-off slack 30 of 30, worst +4.5 ps at FF); (023) lane no violation in either mode at any corner (sign-off slack 30 of 30, worst +7.8 ps at FF); (022) lane after the slew ECO (commit 113630a) no violation in either mode at any corner (sign-off slack 30 of 30, worst +2.5 ps at FF); lane with the swaps alone (commit c03a164) 30 of 30, +1.6 ps at FF; (021) lane of commit ca05ec4 no violation in either mode at any corner (sign-off slack 30 of 30, worst +3.7 ps at FF); lane of commit 639a7ad none in its swap sessions, +2.9 ps at FF in its final report; first lane of record 021 (commit a3d45c7) -4.1 ps at FF in func and -23.9 ps in shift; lane with the test clock entry (020) no violation in either mode at any corner with every register timed in shift, worst +3.1 ps at FF; the top on it (020) -1.6 ps at FF in func and -5.1 ps in shift on 1 endpoint (line_req into u_frame_reader/request, D), every other endpoint of both modes at SS, TT and FF met; cloned-gate lane (018) no violation in either mode at any corner, worst +4.4 ps at FF (shift, as in every run before record 020, timed over the ungated registers only); its top (019) no violation in either mode at any corner, worst +0.08 ps at FF, +8.6 ps at SS and +10.5 ps at TT; five-chain lane (017) -1.45 ps at FF in func and shift on 5 endpoints; record 017's top -9.3 ps at FF in func and shift on 7 endpoints (u_bank_crossbar/g_write[4].data[112] into g_write[1].data[26], SI) and -0.08 ps at TT on 1; lane (015) no violation in either mode at SS, TT or FF, worst +3.0 ps at FF; top no violation in func at any corner nor in shift at SS and TT, and -5.4 ps in shift at FF on 1 of 12,900 endpoints (scan_in[33] into u_bank_crossbar/g_capture[7].word[12], SI) | sign-off, slack |
| Line duty at 1/16 overhead, +100 ppm | at least 83.0% | 83.252% | bench, test=workload |
| Lost or duplicated words at the skew tolerance | 0 at +100 ppm and at -100 ppm | 0 at +100 ppm (workload) and 0 at -100 ppm (slow_lanes, FIGURE lost_words since record 016); no run loses or repeats a word | bench (record 016 for -100 ppm) |
| Line latency | 5 core cycles | 5 cycles, checked on every request | bench |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 19 of 20; lane 28 of 30, 18 of 20; (024) and (023) lanes 93.3% of all and 85.0% in control | sign-off, mutants (runs/bench_mutants.rst) |
| Coverage | 90% of lines and branches | top 99.36% and 99.18%; lane 100% and 100% | sign-off, coverage |
| ptf_lane cells | 46,000 after synthesis (limit), 23,000 planned | 26,065 synthesized, 26,601 placed, 38,083 routed; five-chain lane (017) 26,066 synthesized, 37,168 routed; cloned-gate lane (018) 34,677 routed | synthesis, placement, final report (014, 017, 018) |
| ptf_top cells of its own | 38,000 after synthesis (limit), 19,000 planned | 33,700 synthesized, 44,858 routed (taps and macros aside); 43,396 routed (019, vt-share) | synthesis, vt-share |
| Cells, all levels | about 203,000 planned | 263,762 placed; 349,522 routed (8 x 38,083 + 44,858) | placement, vt-share |
| Partition utilization | 58% placed, at most 65% routed | (024) lane 5,959.7 um² of cells in the 9,146.6 um² core at sign-off (65.2%), 65.5% in the floorplan check on its final database (taps counted), over the limit; (023) lane 6,360.9 um² of cells in the 9,146.6 um² core at sign-off (69.5%), over the limit; (022) lane after its ECO round and slew ECO 6,363.9 um² (69.6%), with the swaps alone 6,304.9 um² (68.9%); 57.5% placed; 68.1% routed, fill left out; five-chain lane with the chains kept by clock gate in one 3 um column (017): 6,164 um² of cells in a 9,146.6 um² core at sign-off (67.4%); cloned-gate lane (018): 6,172.7 um² (67.5%), 67.8% in floorplan-final (019); lane with the test clock entry 67.4% in floorplan-final (020) | floorplan check on 3_4_place; floorplan-final |
| Top outline | rectangular, 1.4:1 | 485.856 x 347.040 um, 1.40000:1 | floorplan check |
| Top channels | at most 12 um | widest 12.000 um | floorplan check |
| Routing layers | partition M1 to M5, top M1 to M7, M8/M9 power | met | floorplan check, routing |
| core_clk insertion and skew | 595 ps and 100 ps, partitions included | (024) global-route estimates, not flat: top on record 024's lane 545.8 ps and 93.2 ps at SS, 360.5 ps and 52.3 ps at FF, after the repair rounds (lane registers 452.6 to 535.7 ps, top registers 474.0 to 545.8 ps); build A's top, on record 023's lane flow with the resistance-aware global route, 521.2 ps and 87.6 ps at SS (record 023's top without it: 633.2 ps and 174.4 ps); (020): 541.9 ps and 133.5 ps at SS (top registers 432.3 to 520.4 ps, SRAM pins 408.4 to 466.6, lanes 455.2 to 541.9), 390.1 ps and 113.4 ps at FF; (019): 552.5 ps and 111.4 ps at SS (top registers 461.2 to 543.5 ps, SRAM pins 461.6 to 516.9, lanes 441.0 to 552.5), 398.4 ps and 104.2 ps at FF (top registers 294.6 to 393.0); (015): 551.2 ps and 119.8 ps at SS, 398.2 ps and 112.0 ps at FF (top registers 431.3 to 551.2 ps at SS, SRAM pins 440.4 to 489.1, lanes 456.7 to 532.2); the five-chain lane alone 305.1 ps and 81.3 ps at SS (017, final report), the cloned-gate lane alone 313.3 ps and 77.9 ps at SS, 58.7 ps at FF (018, final report); record 017's top with its first lane 556.7 ps and 123.1 ps at SS (top registers 465.3 to 556.7, SRAM pins 467.2 to 553.6, lanes 433.6 to 527.8), 396.9 ps and 98.5 ps at FF (017, clock-report) | clock-report, flat on the final levels |
| lane_rclk insertion and skew | 350 ps and 80 ps | (024) lane 188.6 ps and 26.3 ps at SS (final report); (023) lane 170.0 ps and 27.3 ps at SS (final report); (022) lane after the slew ECO 171.1 ps and 28.2 ps at SS (final report); (021) lane alone 171.9 ps and 28.4 ps at SS (commit ca05ec4), 170.0 and 26.7 ps (commit 639a7ad), against 302.0 and 134.2 ps on the first lane of record 021, final reports; 175.3 ps and 34.5 ps at SS, 117.1 ps and 24.9 ps at FF, in every instance; the cloned-gate lane alone 167.2 ps and 25.2 ps at SS (018, final report) | clock-report |
| Clock pin slew | 60 ps at TT | (024) lane 33.3 ps (sign-off clocks passes); (023) lane 37.7 ps (sign-off clocks passes); (022) lane after the slew ECO 41.7 ps (final report; sign-off clocks passes), lane with the swaps alone 37.2 ps; (021) lane of commit ca05ec4 48.6 ps (sign-off clocks passes); lane of commit 639a7ad 77.2 ps, over the limit (final report); lane 47.4 ps (014, final report; sign-off passes), five-chain lane 39.0 ps (017), cloned-gate lane 40.0 ps (018, sign-off passes), lane with the test clock entry 48.2 ps (020, sign-off passes); top 95.9 ps on 8 of 5,847 pins (u_bank_crossbar/g_write[4].address[6], 015); record 017's top passes the clocks check; (019) 46.4 ps at TT, passing | sign-off, clocks |
| Gray-bus skew, eight instances | 150 ps between bits, 700 ps from source | worst 107.2 ps between bits and 203.0 ps from source, at SS (runs/gray_skew_report.txt); record 017: 112.8 ps and 213.4 ps at SS, passing; (019) passing | gray-skew |
| Flat timing across the levels | no violation | record 020: no violation, every register of both levels timed in shift (func SS setup +9.0 ps and hold +14.8 ps, func FF hold +3.1 ps, shift SS hold +6.2 ps, shift FF hold +0.9 ps); record 019: shift FF hold -59.4 ps (TNS -47,569.6 ps) on the top's ahb_hrdata and line_data output ports and -2.2 ps inside u_lane_5, func SS setup +9.0 ps and hold +1.1 ps, func FF hold +0.1 ps, shift SS hold +19.1 ps; record 017: func SS setup +4.9 ps, func SS hold -1.6 ps, func FF hold -9.3 ps (the top's crossbar scan paths; -1.5 ps inside the first lane), shift SS hold +20.1 ps, shift FF hold -38.3 ps on the top's line_data output ports; record 015: func SS setup -47.9 ps (scan_in ports into the lanes), shift hold -148.4 ps at FF (the lanes' reset synchronizers) | flat-timing (020, 019, 017) |
| SLVT share | at most 32% of cells | (024) lane 5.02% of 33,772 cells (final report; vt-share not run); lane 3.69% of 38,083 cells, top 1.96% of 44,858, all levels 3.47% of 349,522; record 017: lane 3.82% of 37,168, top 1.29% of 44,480, all levels 3.49% of 341,824; cloned-gate lane (018) 4.73% of 34,677; its top (019) 1.54% of 43,396, all levels 4.30% of 320,812; (020) lane 4.81% of 34,081, top 1.93% of 43,110, all levels 4.42% of 315,758 | vt-share on the final databases |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | (024) lane 0.241% VDD and 0.275% VSS (sign-off); (023) lane 0.287% VDD and 0.307% VSS (sign-off); (022) lane with the swaps alone (commit c03a164, straps shared between both ends) 0.308% (2.16 mV), and after the slew ECO 0.307% (sign-off); (021) lane of commit ca05ec4 VSS 0.536%, over the limit, at the east edge (sign-off); sign-off: cloned-gate lane (018) 0.456% VDD and 0.393% VSS; its top (019) 1.02% VDD and 1.00% VSS; lane (015) 0.40% VDD and 0.37% VSS, top 1.22% and 1.08% (8.57 mV). Own split with the workload activity: partition 0.43% and 0.40%, top 1.14% and 0.97%, together 0.99% and 1.13% | sign-off, ir; ir-split |
| DRC and LVS | clean | (024) lane: 0 router violations, DRC deck (36 of 100 windows) and LVS pass (sign-off); (023) lane: 0 router violations, DRC deck (36 of 100 windows) and LVS pass (sign-off); (022) lane after the slew ECO: 0 router violations, DRC deck and LVS pass (sign-off); lane: 0 router violations, DRC deck clean on 36 of 100 windows, LVS clean; top: 0 router violations, DRC deck clean on 343 of 1,715 windows, LVS clean | sign-off, drc and lvs |
| Scan chains | 5 a partition (4 until commit 7216b04), every chain within 10% | record 015: lane 4 of 2,479 to 2,480, top 3 of 1,948 to 1,949 (21% short), every chain shifts (lane 4 of 4, top 35 of 35 with the lanes, 85,189 flops); five chains (017): lane 5 of 1,983 to 1,984 and top 3 of 1,948 to 1,949 on the final databases (floorplan-final), the lane's 5 of 5 shifting alone and the top's 43 of 43 with its lanes (85,189 flops, scan-shift-top; again 43 of 43 on the tops of records 019 and 020) | floorplan check, scan shift check |

## What is closed and what is open

Closed:

- Specification, design review (doc/design_review.rst) and integration notes.
- The whole RTL at full size (8 lanes, 16 SRAMs, 1024-bit line word), as of commit 91ef7d8 (a
  dropped word ends a lane's marker lock; the applied set held through hresetn while a take can
  happen), and a Python reference model checked against the bench's own model on every case in tests/cases.
- The self-checking top-level testbench (eleven runs, among them an overflow followed by ENABLE 0
  and 1 with each subcarrier's first payload word checked), a bench of the partition alone (six
  runs) and a unit bench of the configuration crossing (`make unit`, hresetn swept over the first
  hclk cycles of an apply handshake, with an assertion that the applied set holds from the rise of
  the request until the acknowledge returns), with mutants and coverage above their bars at both levels. The surviving mutants and
  the reason each stands are in runs/bench_mutants.rst. A four-state reset check in Icarus
  (`make xcheck`) passes.
- Constraints of both levels in modes func and shift.
- Floorplan, pins, SRAM field, power grid, scan stitching, placement, clock trees, global and
  detailed routing, fill and GDS of both levels; hand-off views of the lane written one corner a
  session from a constraint file without set_driving_cell.
- A scripted ECO stage on each routed level: extraction, hold lists from sessions of one
  sign-off mode and one corner with the parasitics read first, slew repair, delay cells for the
  listed endpoints with a setup floor, legalization of the new cells only, and rerouting with a
  restart on pins without an access point (runs/005-lane-eco.rst, runs/009-top-rebuild.rst,
  runs/010-clean-build.rst). It now passes a database with no listed hold miss and no slew or
  capacitance violation on unchanged. The top's shift-mode test_clk balance is built at global
  routing.
- Threshold swaps on each routed level (stage 5_3_swap, flow/backend/vt_swap.tcl): one session a
  sign-off mode and corner, cells of missing hold paths to their slower twin with a setup floor,
  drivers over the slew limit to their faster twin, and a setup recheck at SS. The twins differ
  only in implant layers, so the wiring stands. In record 014's build the lane's swaps (87 cells)
  took it from 10 pins over the slew limit and -12.8 ps of setup at SS to none and +23.6 ps, with
  every hold path at or above 0.
- The partition ptf_lane, built from an empty folder through every stage to GDS on the current
  back end and signed off: SIGNOFF PASS ptf_lane, 26 checks passed, both modes at SS, TT and FF
  (record 014, commit e0879da; again in record 015), with the four scan chains of that RTL. Its
  utilization after routing (68.1% against 58%) stays pending as an own check.
- The five-chain lane of the current design, with its clock gates cloned every 40 um and its tree
  built without a cap on a branch's share of the sinks (record 018): SIGNOFF PASS ptf_lane, 27
  checks passed, both modes at SS, TT and FF, no hold miss and no threshold swap needed, built from
  record 017's placement (commit 11f6650). The spread of one gate's registers on the routes fell
  from 20 to 74 ps to 5.2 ps on average, and the lane's own core_clk arrivals spread 77.9 ps at SS
  (81.3 ps in record 017), most of it now between the ungated registers and the gated ones.
- The partition ptf_lane on the RTL of commit 91ef7d8, built through every stage to GDS with the
  flow of commit 0efeb5a (synthesis and placement those of a build from an empty folder at commit
  f87dc06, whose stamps matched) and signed off with `--record` at commit 0efeb5a: SIGNOFF PASS
  ptf_lane, 27 checks passed, both modes at SS, TT and FF, every register timed in shift (record
  024). Its scan chains shift (5 of 5) on the final database. Its utilization after routing (65.2%,
  65.5% with the taps, against 65%) stays pending as an own check.
- `make signoff` to its end on a build from an empty folder on the current back end (records 014
  and 015, commit 7cb238b): both levels routed to GDS and signed off in both modes at SS, TT and
  FF, SIGNOFF PASS ptf_lane and SIGNOFF OPEN ptf_top, with every miss in signoff/pending (see
  Open). Records 011 and 012 had done the same on the earlier back end with the ECO stages left
  out.
- The scan shift simulation passes every chain of the final lane (4 of 4) and of the final top
  with the lanes (35 of 35, 85,189 flops), in record 015's run.
- The top's static drop (1.22% VDD and 1.08% VSS against 1.5%, record 015) on its rebuilt grid, and a lane abstract
  that is the same for the placed and the routed lane, both passing in the top's sign-off run.
- The top's scan stitching: no chain ends on a synchronizer's first stage, and the top's
  crossings check passes on it (records 011 and 015).
- `make handoff` writes every view of both levels into build/handoff with a manifest, reads each
  back with its consumer and times the top's Liberty at its ports against the top's own timing.
  On record 015's build every read-back and the line pin order pass. The Liberty views are written
  from SDF-annotated delays scaled by the modes' derates, with an early view a corner for hold, and
  on record 015's final databases the port comparison passes at SS and FF on both levels, the
  worst arc 0.4 ps optimistic against a 5 ps tolerance (record 017; 31.9 ps on the lane and 82.3 ps
  on the top's output hold before). `make handoff` has not yet run as one make call.
- Scan chain balance: five chains a partition (commit 7216b04) put every chain within 2% on record
  017's final databases, 1,983 to 1,984 flops a lane chain and 1,948 to 1,949 a top chain
  (floorplan-final: the top 24 of 24; record 015's top chains had been 21% short).
- Own checks with make targets that fail when over: flat timing, clock insertion and skew and
  the Gray-bus report in sta (`make flat-timing clock-report gray-skew`), the IR split and the
  SLVT share (`make ir-split vt-share`), and the floorplan check on the final databases
  (`make floorplan-final`). Each was seen to fail once on a bad input (runs/flat_timing.rst,
  runs/ir_split.rst, runs/floorplan_check_fault.rst). clock-report also reads the shift sessions:
  it fails on any register that takes no test_clk and on a lane whose mean test_clk arrival lies
  over 20 ps from the top's own registers' mean, the band that the lane's shift budgets assume
  (record 019, where it fails on the old lane tree; record 020 reads -1.3 to +4.8 ps at SS and
  +14.4 to +19.4 ps at FF).

Open (each sign-off miss is listed in signoff/pending with its figure):

- Sign-off of the top on the RTL of commit 91ef7d8, on record 024's signed-off lane: the detailed
  route, threshold swaps, final stage, sign-off and own checks (flat timing, clock report, Gray-bus
  report, scan shift of the top, floorplan check, SLVT share, IR split) of record 024's top, which
  stands at its global route (core_clk skew 93.2 ps at SS on the routes' estimate), and with them
  the top's pending rows, which still give record 020's figures. `LANE_ECO=slew` adds the slew ECO
  after the lane's ECO round; the default (`LANE_ECO=1`) ends with the ECO round. On the lanes of
  records 023 and 024 the slew ECO's first pass found nothing to repair, so its repair passes
  (eco_slew.sh) have not run on a lane yet. Open points of the fifth review: the top balances its test_clk registers on the lane
  view's core_clk figure (V2), the lane_rclk side's shift offset is not bounded (V3), the
  Integration notes' test_clk figures are those of record 015 (V4), and the test clock entry's
  edit has no check of its result (V6, acted on in commit abf71df).
- Two builds of the lane at commit abe4be1 at the same thread counts did not come out the same
  from the threshold swaps on (record 023): the first, whose build folder was lost, read 6,363.1
  um2 of cells and 19 swapped cells, the second 6,360.9 um2 and 12. Where they part was not traced.
- The whole `make signoff` of both levels at one commit is still to run on the current design.
- The lane's own core_clk arrivals spread 70.6 ps at SS on record 024's lane, whose tree levels are
  BUFx8, against 57.6 ps on record 023's (BUFx16f), with 28.8 ps more insertion (331.1 ps), and
  its port registers' skew rose from 13.4 to 33.8 ps against 47.1 ps; how much of the top's flat
  skew this takes is read only on a routed top. On record 018's lane they spread 77.9 ps at SS
  (91.7 to 93.0 ps in flat timing on record 019), which left the top little of the 100: the gated groups come at
  235 to 274 ps, the ungated registers at 259 to 298 ps (one at 313 ps), whose tree reaches the
  lane's two ends about 30 ps after the leaves near x = 180 um. A balance of the early gates
  ahead of their clock pins (as the top's tree stage does) took the spread on a probe's global
  routes from 58.4 to 50.7 ps, all of it then within the ungated registers (record 018); neither
  is in the flow yet.
- Record 019's top, routed on record 018's lane, passes every item of the sign-off's timing and
  layout groups; its drc, lvs and function and logic groups were not run. The misses of records
  015 and 017's tops (crossbar scan hold at FF, port-buffer and tie-cell slew, clock-pin slew)
  are gone on it.
- core_clk skew across the top and the lanes: 133.5 ps at SS and 113.4 ps at FF in flat timing
  against 100 ps on record 020's final levels (111.4 and 104.2 ps in record 019, 119.8 and 112.0
  ps in record 015). On record 020's top the SRAM pins come first (408.4 ps at SS, 23.9 ps before
  the top's earliest register), while the balance on the global routes, whose parasitics read the
  SRAM feeds about 70 ps later than extraction, had them at 479.6 to 522.7 ps. Each lane's own
  registers span 86.4 ps at SS flat. The balance of the routed tree by threshold swaps of its clock
  buffers (flow/backend/clock_balance.tcl, TOP_CLOCK_BALANCE = 1, off by default) met the skew on a
  copy of record 015's build (96.1 ps at SS and 97.2 ps at FF, flat), but left hold misses that
  need delay cells (record 015). Not signed off.
- Flat timing across the levels passes on record 020's final levels, every register of both
  levels timed in shift: the lane's test clock entry removed record 019's shift hold misses at FF
  (-59.4 ps on the top's outputs), whose budgets counted from a mean test_clk arrival that the
  lanes' late registers pulled. It is not yet closed at one commit from an empty folder.
- Both ECO stages, where the threshold swaps leave a miss. Each routes every net again after its
  repair, because
  `global_route -end_incremental` takes every net's wire off after a change. On the lane that
  takes about two hours and stops at a few violations: 2 after 36 iterations with 1,634 new
  cells (record 010), 17 after 20 with 640 (record 011). It also moves hold by up to 40 ps, so
  its margins are wide. Four routes that kept the other nets' wiring did not converge (records
  010, 011, 016 and 017, the last with 12 delay cells on the lane and 18,520 violations after its
  first iteration), so the flow meets the clock balance's hold before the detailed route instead,
  on the global routes, where record 017's top ended at -0.7 ps at FF.
- The lanes' timing views that the top's build and sign-off read are optimistic against flat
  timing (record 016): write_timing_model drops the derates, takes its constraints at an ideal
  input slew and gives each output one late table. The top's sign-off across the lane boundary is
  therefore an estimate, and flat timing is its measure. The hand-off views no longer share the
  first and last cause (record 017), but a sign-off macro takes one Liberty a corner, so the top's
  own timing does not read an early view. The lane's views for the top read the SPEF after the
  constraints until commit c6dd0a9, which gave output tables 23 to 30 ps lower than with the SPEF
  read first on record 015's lane (record 017); record 018's lane views read it first, and record 019's top was
  built and signed off in the timing and layout groups on them.
- The partition is 65.2% full after routing against 65% on record 024's signed-off lane (5,959.7
  um2 of cells, 14.4 um2 over; 65.5% in the floorplan check with the taps), against 69.5% on record
  023's lane, 67.4% on record 020's and 67.8% in record 019; and the cell count of all levels is
  well over the 203,000 planned, mostly hold and repair buffers and the top's read rotation and
  crossbar.

## Running it

The project needs these tools on the path: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, OpenROAD-flow-scripts (`FLOW_HOME`,
platform asap7), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci`, which `.ci/run` calls on a clean checkout as
`make -k -j3 --output-sync=target ci NUM_CORES=4`. It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels (one target a level, so that
the two benches run beside synthesis and placement), the model cross-check,
the unit bench, synthesis of both levels, the partition through placement, the top floorplan, `signoff run
--early` on both levels and the floorplan and scan check.

`make -j2 signoff NUM_CORES=8` builds every level to GDS, runs `signoff run` on each (with -j2
the top's synthesis and placement run beside the lane's back end, and the top's clock tree and
routing, on timing views of the lane's routed database, beside the lane's ECO), then the own checks
(scan shift, four-state reset, floorplan on the placed and final databases, flat timing, clock
report, Gray-bus report, SLVT share and IR split), and fails if any of them fails. A stage
reruns only when the content of its inputs changes, and each stage's thread count is pinned
(NUM_CORES; LANE_ECO_CORES for the lane's ECO and TOP_BACKEND_CORES for the top's back end,
both NUM_CORES unless given; the top's `signoff run` takes TOP_SIGNOFF_JOBS, TOP_BACKEND_CORES
unless given), so that a rebuild repeats it. `SIGNOFF_RECORD=--record` renews runs/signoff.csv.
`LANE_ECO=0` and `TOP_ECO=0` leave a level's threshold swaps and ECO stage out, so that fill
reads the routed database, `LANE_ECO=swap` and `TOP_ECO=swap` keep the swaps and leave the ECO
out, and `LANE_ECO=slew` adds the lane's slew ECO (flow/backend/eco_slew.tcl, record 022) after its
ECO round, in at most SLEW_PASSES (3) repair passes, each on the extraction of the route before
it (flow/backend/eco_slew.sh). Record 023's lane was built with `make -j2 lane-final
lane-views-final build/ptf_top/pnr/5_1_grt.odb LANE_ECO=slew NUM_CORES=7 TOP_BACKEND_CORES=7
LANE_ECO_CORES=8`; the passes of records 011
and 012 ran with both at 0, as
`make -j2 signoff NUM_CORES=8 LANE_ECO=0 TOP_ECO=0 SIGNOFF_RECORD=--record`, and the run of
record 015 as `make -j2 signoff NUM_CORES=8 TOP_BACKEND_CORES=12 LANE_ECO=swap TOP_ECO=swap
SIGNOFF_RECORD=--record`. `TOP_CLOCK_BALANCE=1` puts the core clock balance by threshold swaps of
the top's clock buffers (flow/backend/clock_balance.tcl) ahead of the top's threshold swaps; it is
off by default (record 015).

`make handoff`, after a complete build, writes the views that chip integration takes into
build/handoff (see the integration notes, section Hand-off).

Other targets: `make synth`, `make lane-place`, `make top-place`, `make lane-final`,
`make lane-views-final`, `make top-final`, `make check-floorplan`, `make model-check`,
`make xcheck`, `make scan-shift-lane`, `make scan-shift-top` and `make routed-images`.
scripts/clock_groups.tcl, run by hand in openroad (its header gives the command), reports the
lane's register clock arrivals by clock gate on a stage's database (records 017 and 018).
scripts/top_clock_paths.tcl, also run by hand (its header gives the command), times the top's
core_clk registers on the clock tree database's placement estimate and again on a global route,
and prints the latest paths stage by stage with each net's route by layer (record 023).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | the testbenches, the bench's model package and the SRAM simulation model |
| model/ | the Python reference model |
| tests/cases/ | test inputs written for this project, with generated expected outputs |
| constraints/ | SDC per level and mode, and the flow's own |
| flow/ | synthesis settings, the OpenROAD stage scripts and the make fragments |
| signoff/ | sign-off configuration, locked limits and the pending list |
| scripts/ | the project's own checks, and the clock analyses of records 017, 018 and 023 |
| doc/ | specification, plan, design review and integration notes |
| runs/ | run table, run records, recorded sign-off figures and layout pictures |
