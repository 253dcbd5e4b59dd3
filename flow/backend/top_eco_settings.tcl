# ECO
# Margins are in ps for hold, and the sessions of the lists are one mode and one corner each.
set eco_hold_margin 6
set eco_hold_cell_ps 12    ;# one HB1xp67 at FF with a light load
set eco_setup_cell_ps 30   ;# the same cell at SS, with room to spare
set eco_setup_floor 10     ;# ps of setup slack that a padded endpoint keeps at SS
set eco_list_sessions {func SS func TT func FF shift SS shift TT shift FF}
