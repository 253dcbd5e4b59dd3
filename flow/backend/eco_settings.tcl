# ECO
# Each round reads the database before it. Margins are in percent of the limit for slew and in
# ps for hold.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [dict get {1 5_3_swap} $eco_round]
set eco_output [dict get {1 5_3_eco} $eco_round]
# Every signal net is routed again after the repair, which moved slew on the deskew store's nets
# by up to 10% of the limit.
set eco_slew_margin [dict get {1 20} $eco_round]
# The repair buffers a net on its Steiner tree at the platform's mean signal wire values, and the
# route then takes longer wires on thinner layers. On record 022's lane a net that the slew ECO
# made (net12003, a BUFx3 driving 9 loads over 154 um) read 338.8 ps extracted at SS where the
# repair had aimed at 256 ps (the 20% margin), and the deskew net traced in record 021 extracted at
# 7.2 kohm over 153 um, 1.45 times the platform's mean resistance per micron. The repairs of the
# ECO round and of the slew ECO therefore size their buffering on 2.0 times the resistance and 1.2
# times the capacitance per micron; every other estimate keeps the platform's values.
set eco_repair_wire_res_scale 2.0
set eco_repair_wire_cap_scale 1.2
# The route after the repair wires every net again, clock nets included (eco_common.tcl), which
# moved hold at FF from the routed database to the final one by 9.1 ps at the 1st percentile and
# 18.3 at the 0.1th; the 12 paths that then missed by up to 4.2 ps had 5.4 to 10.3 ps at the routed
# database. The margin covers them.
set eco_hold_margin [dict get {1 12} $eco_round]
set eco_keep_clock_wires 0
set eco_hold_cell_ps 12    ;# one HB1xp67 at FF with a light load (11.6 to 14.8 ps)
set eco_setup_cell_ps 30   ;# the same cell at SS, with room to spare
set eco_setup_floor 10     ;# ps of setup slack that a padded endpoint keeps at SS
set eco_clock_reach 2.0    ;# um around a new or resized cell within which clock nets are routed again
set eco_route_attempts 40  ;# detailed routes started again after DRT-1231
# The route of every net after the repair came down to 2 violations by its 33rd iteration and
# stayed there, with its 43rd iteration over 13 minutes long (1,634 new or moved cells, 14
# threads); an earlier round with 182 new cells stayed at 2 violations near x = 130.5 um in the
# deskew store from its 36th. The route ends after 36 iterations, and what is left stands in the
# router's report.
set eco_route_end_iter 36
set eco_list_sessions {func SS func TT func FF shift SS shift TT shift FF}
# Threshold swaps (vt_swap.tcl): the hold margin that a swap aims at, and the setup slack at SS
# that a cell must keep to be slowed. A swap to the slower twin adds up to about 10 ps at SS on
# the cells of these paths.
set vt_swap_hold_margin 3
set vt_swap_setup_floor 25
# Setup endpoints under this slack at SS take faster twins on their worst path.
set vt_swap_setup_margin 5
