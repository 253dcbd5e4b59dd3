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
# Threshold swaps (vt_swap.tcl), as in the lane.
set vt_swap_hold_margin 3
set vt_swap_setup_floor 25
set vt_swap_setup_margin 5
