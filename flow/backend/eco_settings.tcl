# ECO
# Each round reads the database before it. Margins are in percent of the limit for slew and in
# ps for hold.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [dict get {1 5_2_route} $eco_round]
set eco_output [dict get {1 5_3_eco} $eco_round]
set eco_slew_margin [dict get {1 10} $eco_round]
set eco_hold_margin [dict get {1 5} $eco_round]
set eco_hold_cell_ps 12  ;# one HB1xp67 at FF with a light load (11.6 to 14.8 ps)
set eco_reroute_reach 2.0  ;# um on each side of a changed cell, and the rows above and below
