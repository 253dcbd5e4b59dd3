# ECO
# The ECO reads the routed database after its threshold swaps.
set eco_input 5_3_swap
# Margins are in ps for hold, and the sessions of the lists are one mode and one corner each.
set eco_hold_margin 6
# The route after the repair wires every net again (eco_common.tcl). From the routed database to
# the final one, hold at FF moved by 34.6 ps at the 1st percentile of the SRAM pins (42.6 at
# worst) and by 3.1 at the registers, and SRAM address pins then missed by up to 10.4 ps. The
# SRAMs' pins get a margin of their own.
set eco_master_margins [dict create $sram_master 25]
set eco_list_margin 25
set eco_keep_clock_wires 0
set eco_hold_cell_ps 12    ;# one HB1xp67 at FF with a light load
set eco_setup_cell_ps 30   ;# the same cell at SS, with room to spare
set eco_setup_floor 10     ;# ps of setup slack that a padded endpoint keeps at SS
set eco_list_sessions {func SS func TT func FF shift SS shift TT shift FF}
set eco_clock_reach 2.0    ;# um around a new or resized cell within which clock nets are routed again
set eco_route_attempts 40  ;# detailed routes started again after DRT-1231
# Core clock balance by threshold swaps of clock buffers (clock_balance.tcl), in ps. The target
# skew lies under the plan's 100 ps: the lanes' sinks are taken with their view's clock tree paths,
# which spanned 447.2 to 538.0 ps at SS where flat timing read 456.7 to 532.2. The guard keeps a
# slowed branch under the latest sink: on the routed top, one threshold step of the buffer ahead of
# the register tree moved its earliest sink by 3.3 ps (SLVT to LVT) and 6.0 ps (LVT to RVT) at SS.
# The bands are the most that a slowed branch's sinks may stand over the target's threshold, in
# turn: with a band of 20 ps alone the balance stopped at 103.9 ps at FF, and with none it left
# hold at FF at -10.6 ps on SRAM inputs in the final report.
# Clock pins are held to sign-off's 60 ps at TT.
set clock_balance_skew 90
set clock_balance_guard 4
set clock_balance_bands {20 40 1e9}
set clock_balance_passes 20
set clock_balance_slew_ps 60
# Threshold swaps (vt_swap.tcl), as in the lane.
set vt_swap_hold_margin 3
set vt_swap_setup_floor 25
set vt_swap_setup_margin 5
