# LISTED ECO
# The round after the first repair only pads and resizes what sessions of one corner each list
# (eco_list.tcl), so that it moves few cells. Margins are in ps for hold and in percent of the
# limit for slew.
set eco_input 5_3_eco
set eco_output 5_3_eco2
set eco_hold_margin 6
set eco_slew_margin 5
set eco_slew_limit 320     ;# ps, the SDC's max_transition
set eco_hold_cell_ps 12    ;# one HB1xp67 at FF with a light load (11.6 to 14.8 ps)
set eco_setup_cell_ps 30   ;# the same cell at SS, with room to spare
set eco_setup_floor 10     ;# ps of setup slack that a padded endpoint keeps at SS
set eco_route_iterations 36
set eco_reroute_reach 2.0  ;# um on each side of a changed cell, and the rows above and below
set eco_list_sessions {func SS func TT func FF shift SS shift TT shift FF}
